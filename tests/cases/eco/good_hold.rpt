Startpoint: u_a.q_reg$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: u_b.q_reg$_DFF_P_
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: min

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock core_clk (rise edge)
                    0.0154    0.0006    0.2814 ^ u_a.q_reg$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    2.1612    0.0188    0.0324    0.3138 v u_a.q_reg$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0110    0.0000    0.3427 v u_b.q_reg$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        0.3427   data arrival time

                              0.0000    0.0000   clock core_clk (rise edge)
                    0.0126    0.0016    0.3331 ^ u_b.q_reg$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.3439   data required time
-------------------------------------------------------------------------------------
                                       -0.0012   slack (VIOLATED)
