// Two-input rollback merge node that forwards the older sequence number first.
module dpc_rb_node
  import dpc_pkg::*;
#(
  parameter int CREDITS = LINK_CREDITS   // input FIFO depth of the next stage
) (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            a_valid,     // input a wins a tie
  input  logic [RB_W-1:0] a_data,
  input  logic            a_done,
  output logic            a_credit,
  input  logic            b_valid,
  input  logic [RB_W-1:0] b_data,
  input  logic            b_done,
  output logic            b_credit,
  output logic            out_valid,
  output logic [RB_W-1:0] out_data,
  output logic            out_done,
  input  logic            out_credit,
  output logic            idle
);

  localparam int DEPTH = LINK_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int SEQ_LO = DESC_W + TAG_SEQ_LO;

  logic [1:0]                        in_valid;
  logic [1:0][RB_W-1:0]              in_data;
  logic [1:0]                        in_done;
  logic [1:0][DEPTH-1:0][RB_W-1:0]   store;
  logic [1:0][PTR_W-1:0]             write_ptr;
  logic [1:0][PTR_W-1:0]             read_ptr;
  logic [1:0][FILL_W-1:0]            fill;
  logic [1:0]                        head;
  logic [1:0][RB_W-1:0]              head_data;
  logic [1:0]                        finished;
  logic [1:0]                        take;
  logic [1:0]                        pop;
  logic [SEQ_W-1:0]                  distance;
  logic                              b_first;
  logic                              send;
  logic [CREDIT_W-1:0]               credit;

  assign in_valid = {b_valid, a_valid};
  assign in_data = {b_data, a_data};
  assign in_done = {b_done, a_done};

  // INPUT FIFOS
  for (genvar side = 0; side < 2; side++) begin : g_fifo
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        write_ptr[side] <= '0;
        read_ptr[side] <= '0;
        fill[side] <= '0;
      end else begin
        if (in_valid[side]) begin
          write_ptr[side] <= write_ptr[side] + PTR_W'(1);
        end
        if (pop[side]) begin
          read_ptr[side] <= read_ptr[side] + PTR_W'(1);
        end
        fill[side] <= fill[side] + FILL_W'(in_valid[side]) - FILL_W'(pop[side]);
      end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic            entry_clk;
      logic [RB_W-1:0] word;

      dpc_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (in_valid[side] & (write_ptr[side] == PTR_W'(entry))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= in_data[side];
      end

      assign store[side][entry] = word;
    end

    assign head[side] = fill[side] != '0;
    assign head_data[side] = store[side][read_ptr[side]];
    assign finished[side] = in_done[side] & ~head[side];
  end

  // SELECT
  // Sequence order is modulo 1024: b goes first when a - b lies in 1..511.
  assign distance = head_data[0][SEQ_LO +: SEQ_W] - head_data[1][SEQ_LO +: SEQ_W];
  assign b_first = (distance != '0) & ~distance[SEQ_W-1];

  assign take[1] = head[1] & (head[0] ? b_first : finished[0]);
  assign take[0] = head[0] & (head[1] ? ~b_first : finished[1]);
  assign send = |take & (credit != '0);
  assign pop = take & {2{send}};

  // OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_done <= 1'b0;
      a_credit <= 1'b0;
      b_credit <= 1'b0;
      credit <= CREDIT_W'(CREDITS);
    end else begin
      out_valid <= send;
      out_done <= &finished;
      a_credit <= pop[0];
      b_credit <= pop[1];
      credit <= credit + CREDIT_W'(out_credit) - CREDIT_W'(send);
    end
  end

  // The word is held between sends, so the pin reads the last word sent.
  always_ff @(posedge core_clk) begin
    if (send) begin
      out_data <= take[1] ? head_data[1] : head_data[0];
    end
  end

  assign idle = ~|head & ~out_valid;

endmodule
