// Two-input rollback merge node that forwards the older sequence number first.
module dpc_rb_node
  import dpc_pkg::*;
#(
  parameter bit PINS    = 1'b0,
  parameter int CREDITS = RB_CREDITS   // rollback credits after reset (PINS = 1)
) (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            a_valid,     // input a wins a tie
  input  logic [RB_W-1:0] a_data,
  input  logic            a_done,
  output logic            a_accept,
  input  logic            b_valid,
  input  logic [RB_W-1:0] b_data,
  input  logic            b_done,
  output logic            b_accept,
  output logic            out_valid,
  output logic [RB_W-1:0] out_data,
  output logic            out_done,
  input  logic            out_accept,  // PINS = 0: the next node accepts the main register's word
  input  logic            out_credit,  // PINS = 1: one rollback credit back (registered at the pins)
  output logic            idle
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int SEQ_LO = DESC_W + TAG_SEQ_LO;

  logic [1:0]            finished;
  logic [SEQ_W-1:0]      distance;
  logic                  b_first;
  logic [1:0]            take;
  logic                  room;
  logic                  send;
  logic [RB_W-1:0]       word;

  // SELECT
  // Each input is the register of the stage before, a partition's FIFO head or a node's main register, held until
  // this node accepts its word in the same cycle. The node keeps no input storage of its own.
  // An input is finished when its stage will send no more words: its done flag with its register empty.
  assign finished = {b_done & ~b_valid, a_done & ~a_valid};

  // Sequence order is modulo 1024: b goes first when a - b lies in 1..511.
  assign distance = a_data[SEQ_LO +: SEQ_W] - b_data[SEQ_LO +: SEQ_W];
  assign b_first = (distance != '0) & ~distance[SEQ_W-1];

  assign take[1] = b_valid & (a_valid ? b_first : finished[0]);
  assign take[0] = a_valid & (b_valid ? ~b_first : finished[1]);
  assign send = |take & room;
  assign a_accept = take[0] & room;
  assign b_accept = take[1] & room;
  assign word = take[1] ? b_data : a_data;

  // The done flag follows the node's last word by one cycle, as a partition's rb_done follows its last word.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_done <= 1'b0;
    end else begin
      out_done <= &finished;
    end
  end

  if (PINS) begin : g_pins
    // CREDITED PIN REGISTER
    logic [CREDIT_W-1:0] credit;

    assign room = credit != '0;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        credit <= CREDIT_W'(CREDITS);
      end else begin
        out_valid <= send;
        credit <= credit + CREDIT_W'(out_credit) - CREDIT_W'(send);
      end
    end

    // The word is held between sends, so the pins read the last word sent. The word registers of every node are
    // clock-gated, as they take a new word in few cycles.
    logic out_clk;

    dpc_clock_gate u_out_gate (
      .clk         (core_clk),
      .enable      (send),
      .test_enable (scan_en),
      .gclk        (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= word;
    end

    assign idle = ~out_valid;
  end else begin : g_skid
    // SKID REGISTER PAIR
    // The next node reads the main register. A word sent while the main register is full and not accepted waits in
    // the skid register, and the node sends only while that is empty, so no accept path crosses two nodes.
    logic            skid_valid;
    logic [RB_W-1:0] skid_data;
    logic            main_free;

    assign room = ~skid_valid;
    assign main_free = ~out_valid | out_accept;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        if (main_free) begin
          out_valid <= skid_valid | send;
        end
        skid_valid <= (skid_valid | send) & ~main_free;
      end
    end

    logic main_clk;
    logic skid_clk;

    dpc_clock_gate u_main_gate (
      .clk         (core_clk),
      .enable      (main_free & (skid_valid | send)),
      .test_enable (scan_en),
      .gclk        (main_clk)
    );

    dpc_clock_gate u_skid_gate (
      .clk         (core_clk),
      .enable      (send & ~main_free),
      .test_enable (scan_en),
      .gclk        (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      out_data <= skid_valid ? skid_data : word;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= word;
    end

    assign idle = ~out_valid;
  end

endmodule
