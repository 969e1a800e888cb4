// March C- engine for both descriptor SRAMs.
module dpc_mbist
  import dpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bist_mode,
  input  logic                   bist_start,
  input  logic [HALF_W-1:0]      rdata_lo,
  input  logic [HALF_W-1:0]      rdata_hi,
  output logic                   ren,
  output logic [SRAM_ADDR_W-1:0] raddr,
  output logic                   wen,
  output logic [SRAM_ADDR_W-1:0] waddr,
  output logic [HALF_W-1:0]      wdata,
  output logic                   bist_done,
  output logic                   bist_fail
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] RUN   = 2'd1;
  localparam logic [1:0] FLUSH = 2'd2;
  localparam logic [1:0] DONE  = 2'd3;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [1:0]             state;
  logic [2:0]             element;
  logic [SRAM_ADDR_W-1:0] count;
  logic                   phase;     // 0 read, 1 write, in read-write elements

  // ELEMENT DECODE
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic                   running;
  logic                   write_only;
  logic                   read_only;
  logic                   down;
  logic                   read_op;
  logic                   write_op;
  logic                   expect_one;
  logic                   write_one;
  logic                   step;
  logic [SRAM_ADDR_W-1:0] addr;

  assign running    = state == RUN;
  assign write_only = element == 3'd0;
  assign read_only  = element == LAST_ELEMENT;
  assign down       = element == 3'd3 || element == 3'd4;
  assign read_op    = running && (read_only || (!write_only && !phase));
  assign write_op   = running && (write_only || (!read_only && phase));
  assign expect_one = element == 3'd2 || element == 3'd4;
  assign write_one  = element == 3'd1 || element == 3'd3;
  assign step       = write_only || read_only || phase;
  assign addr       = down ? SRAM_ADDR_W'(SRAM_DEPTH - 1) - count : count;

  assign ren   = read_op;
  assign raddr = addr;
  assign wen   = write_op;
  assign waddr = addr;
  assign wdata = {HALF_W{write_one}};

  // SEQUENCER
  logic last_address;

  assign last_address = count == SRAM_ADDR_W'(SRAM_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      state   <= IDLE;
      element <= '0;
      count   <= '0;
      phase   <= 1'b0;
    end else if (bist_start && (state == IDLE || state == DONE)) begin
      state   <= RUN;
      element <= '0;
      count   <= '0;
      phase   <= 1'b0;
    end else if (state == RUN) begin
      phase <= !step;
      if (step) begin
        count <= count + 1'b1;
        if (last_address) begin
          element <= element + 1'b1;
          if (read_only) begin
            state <= FLUSH;
          end
        end
      end
    end else if (state == FLUSH) begin
      state <= DONE;
    end
  end

  // COMPARE
  // Read data leaves the macro one edge after its address, so the expected
  // value is delayed by one register to meet it.
  logic compare_q;
  logic expect_q;
  logic mismatch;

  assign mismatch = (rdata_lo != {HALF_W{expect_q}}) || (rdata_hi != {HALF_W{expect_q}});

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      compare_q <= 1'b0;
      expect_q  <= 1'b0;
      bist_fail <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      compare_q <= read_op;
      expect_q  <= expect_one;
      bist_done <= state == FLUSH || (state == DONE && !bist_start);
      if (bist_start && (state == IDLE || state == DONE)) begin
        bist_fail <= 1'b0;
      end else if (compare_q && mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
