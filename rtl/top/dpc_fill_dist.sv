// Fill distributor: pin registers, lane skids and the per-partition taps.
module dpc_fill_dist
  import dpc_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 fill0_valid,
  output logic                                 fill0_ready,
  input  logic [PORT_W-1:0]                    fill0_port,
  input  logic [TAG_W-1:0]                     fill0_tag,
  input  logic [DESC_W-1:0]                    fill0_data,
  input  logic                                 fill1_valid,
  output logic                                 fill1_ready,
  input  logic [PORT_W-1:0]                    fill1_port,
  input  logic [TAG_W-1:0]                     fill1_tag,
  input  logic [DESC_W-1:0]                    fill1_data,
  input  logic                                 epoch,        // current invalidate epoch
  input  logic                                 hold,         // BIST hold
  output logic [PARTS-1:0]                     part_valid,
  output logic [PARTS-1:0][PART_PORT_W-1:0]    part_port,
  output logic [PARTS-1:0][TAG_W-1:0]          part_tag,
  output logic [PARTS-1:0][DESC_W-1:0]         part_data,
  output logic [PARTS-1:0]                     part_epoch,
  output logic                                 idle
);

  localparam int LANES = 2;
  localparam int WORD_W = 1 + PORT_W + TAG_W + DESC_W;  // {epoch, port, tag, data}
  localparam int PART_LO = PART_PORT_W;

  logic                               ready;
  logic [LANES-1:0]                   in_valid;
  logic [LANES-1:0][WORD_W-1:0]       in_word;
  logic [LANES-1:0]                   pin_valid;
  logic [LANES-1:0][WORD_W-1:0]       pin_word;
  logic [LANES-1:0]                   skid_valid;
  logic [LANES-1:0][WORD_W-1:0]       skid_word;
  logic [LANES-1:0][PART_W-1:0]       pin_part;
  logic [LANES-1:0][PART_W-1:0]       skid_part;
  logic [LANES-1:0]                   skid_send;
  logic [LANES-1:0]                   pin_send;
  logic [LANES-1:0]                   skid_load;
  logic [LANES-1:0]                   skid_valid_next;
  logic [LANES-1:0]                   skid_clk;
  logic [LANES-1:0]                   bus_valid;
  logic [LANES-1:0][WORD_W-1:0]       bus_word;
  logic [LANES-1:0][PART_W-1:0]       bus_part;

  assign in_valid = {fill1_valid, fill0_valid};
  assign in_word[0] = {epoch, fill0_port, fill0_tag, fill0_data};
  assign in_word[1] = {epoch, fill1_port, fill1_tag, fill1_data};

  // PIN REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= in_valid & {LANES{ready}};
    end
  end

  always_ff @(posedge core_clk) begin
    pin_word <= in_word;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_part
    assign pin_part[lane] = pin_word[lane][TAG_W+DESC_W+PART_LO +: PART_W];
    assign skid_part[lane] = skid_word[lane][TAG_W+DESC_W+PART_LO +: PART_W];
  end

  // SERVICE ORDER
  // Skid entries are older than pin entries and lane 0 goes first at equal age. Ready is low while a
  // skid holds an entry, so a pin entry only meets skid 1, and skid 1 is then the oldest and always leaves.
  assign skid_send[0] = skid_valid[0];
  assign skid_send[1] = skid_valid[1] & ~(skid_valid[0] & (skid_part[0] == skid_part[1]));
  assign pin_send[0] = pin_valid[0] & ~skid_valid[0] & ~(skid_valid[1] & (skid_part[1] == pin_part[0]));
  assign pin_send[1] = pin_valid[1] & ~skid_valid[1] & ~(pin_valid[0] & (pin_part[0] == pin_part[1]));

  // SKIDS
  assign skid_load = pin_valid & ~pin_send;
  assign skid_valid_next = skid_load | (skid_valid & ~skid_send);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_skid
    logic [WORD_W-1:0] word;

    dpc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (skid_load[lane]),
      .test_enable (scan_en),
      .gclk        (skid_clk[lane])
    );

    always_ff @(posedge skid_clk[lane]) begin
      word <= pin_word[lane];
    end

    assign skid_word[lane] = word;
  end

  // READY
  // One register drives both lanes so that they accept or stall together.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~|skid_valid_next & ~hold;
    end
  end

  assign fill0_ready = ready;
  assign fill1_ready = ready;

  // LANE BUSES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bus
    assign bus_valid[lane] = skid_valid[lane] ? skid_send[lane] : pin_send[lane];
    assign bus_word[lane] = skid_valid[lane] ? skid_word[lane] : pin_word[lane];
    assign bus_part[lane] = skid_valid[lane] ? skid_part[lane] : pin_part[lane];
  end

  // TAPS
  for (genvar part = 0; part < PARTS; part++) begin : g_tap
    logic take0;
    logic take1;
    logic [WORD_W-1:0] word;

    assign take0 = bus_valid[0] & (bus_part[0] == PART_W'(part));
    assign take1 = bus_valid[1] & (bus_part[1] == PART_W'(part));
    assign word = take0 ? bus_word[0] : bus_word[1];

    assign part_valid[part] = take0 | take1;
    assign part_epoch[part] = word[WORD_W-1];
    assign part_port[part] = word[TAG_W+DESC_W +: PART_PORT_W];
    assign part_tag[part] = word[DESC_W +: TAG_W];
    assign part_data[part] = word[DESC_W-1:0];
  end

  // STATUS
  assign idle = ~|pin_valid & ~|skid_valid;

endmodule
