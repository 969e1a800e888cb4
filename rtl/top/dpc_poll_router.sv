// Poll router: pin registers, hold registers and read-port scheduling for the partitions.
module dpc_poll_router
  import dpc_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              poll0_valid,
  output logic                              poll0_ready,
  input  logic [PORT_W-1:0]                 poll0_port,
  input  logic                              poll1_valid,
  output logic                              poll1_ready,
  input  logic [PORT_W-1:0]                 poll1_port,
  input  logic [PARTS-1:0]                  rb_req,
  output logic [PARTS-1:0]                  part_valid,
  output logic [PARTS-1:0][PART_PORT_W-1:0] part_port,
  output logic [PARTS-1:0]                  part_lane
);

  localparam int LANES = 2;

  logic                              ready;
  logic [LANES-1:0]                  in_valid;
  logic [LANES-1:0][PORT_W-1:0]      in_port;
  logic [LANES-1:0][PART_W-1:0]      in_part;
  logic [LANES-1:0]                  pin_valid;
  logic [LANES-1:0][PORT_W-1:0]      pin_port;
  logic [LANES-1:0]                  hold_valid;
  logic [LANES-1:0][PORT_W-1:0]      hold_port;
  logic [LANES-1:0]                  cand_valid;
  logic [LANES-1:0][PORT_W-1:0]      cand_port;
  logic [LANES-1:0][PART_W-1:0]      cand_part;
  logic [LANES-1:0]                  issue;
  logic [LANES-1:0]                  hold_valid_next;
  logic [PARTS-1:0]                  issued;
  logic [PARTS-1:0]                  rb_waited;
  logic [PARTS-1:0]                  rb_waited_next;
  logic                              second_lane;

  assign in_valid = {poll1_valid, poll0_valid} & {LANES{ready}};
  assign in_port = {poll1_port, poll0_port};

  // PIN REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pin_port <= in_port;
  end

  // CANDIDATES
  // Ready guarantees that pin and hold registers are never occupied together, so one
  // candidate per lane is enough, the held one being the older.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_cand
    assign cand_valid[lane] = hold_valid[lane] | pin_valid[lane];
    assign cand_port[lane] = hold_valid[lane] ? hold_port[lane] : pin_port[lane];
    assign cand_part[lane] = cand_port[lane][PART_PORT_W +: PART_W];
    assign in_part[lane] = in_port[lane][PART_PORT_W +: PART_W];
  end

  // ISSUE
  // rb_waited already means that the partition asked for the port in the previous cycle. Its
  // present request is not looked at, so that rb_req crosses the strip only once per cycle.
  assign issue[0] = cand_valid[0] & ~rb_waited[cand_part[0]];
  assign issue[1] = cand_valid[1] & ~rb_waited[cand_part[1]]
                  & ~(cand_valid[0] & (cand_part[0] == cand_part[1]));
  assign second_lane = issue[0];

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic take0;
    logic take1;

    assign take0 = issue[0] & (cand_part[0] == PART_W'(part));
    assign take1 = issue[1] & (cand_part[1] == PART_W'(part));
    assign issued[part] = take0 | take1;

    assign part_valid[part] = issued[part];
    assign part_port[part] = take0 ? cand_port[0][PART_PORT_W-1:0] : cand_port[1][PART_PORT_W-1:0];
    assign part_lane[part] = take0 ? 1'b0 : second_lane;
  end

  // HOLD REGISTERS
  assign hold_valid_next = cand_valid & ~issue;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    hold_port <= cand_port;
  end

  // ROLLBACK TURN
  assign rb_waited_next = rb_req & issued;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rb_waited <= '0;
    end else begin
      rb_waited <= rb_waited_next;
    end
  end

  // READY
  // Low unless every poll now entering the pin registers will issue in its first cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~|hold_valid_next
             & ~(in_valid[0] & in_valid[1] & (in_part[0] == in_part[1]))
             & ~(in_valid[0] & rb_waited_next[in_part[0]])
             & ~(in_valid[1] & rb_waited_next[in_part[1]]);
    end
  end

  assign poll0_ready = ready;
  assign poll1_ready = ready;

endmodule
