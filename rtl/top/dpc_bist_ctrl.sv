// Memory BIST control: settle, idle check, start or refuse, and status.
module dpc_bist_ctrl
  import dpc_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             request,       // BIST_CTRL start write
  output logic             reply,
  output logic             refused,       // valid with reply
  output logic             hold,          // fill and invalidate readies low
  input  logic [PARTS-1:0] part_idle,
  input  logic             dist_idle,
  input  logic             merge_idle,
  input  logic             inv_busy,
  output logic             bist_mode,
  output logic             bist_start,
  input  logic [PARTS-1:0] part_done,
  input  logic [PARTS-1:0] part_fail,
  output logic [2:0]       status,        // {fail, done, busy}
  output logic             idle,          // the start check's condition, as registered here
  output logic [PARTS-1:0] fail_bits
);

  localparam int SETTLE = 16;
  localparam int SETTLE_W = $clog2(SETTLE);

  typedef enum logic [1:0] {
    IDLE,
    SETTLING,
    RUNNING
  } state_t;

  state_t             state;
  logic [SETTLE_W-1:0] count;
  logic               all_idle;
  logic               all_done;
  logic [PARTS-1:0]   fail_seen;
  logic               done_flag;
  logic               fail_flag;

  // INPUT REGISTERS
  // These signals come from the far ends of the strips, so each is registered once here.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      all_idle <= 1'b0;
      all_done <= 1'b0;
      fail_seen <= '0;
    end else begin
      all_idle <= &part_idle & dist_idle & merge_idle & ~inv_busy;
      all_done <= &part_done;
      fail_seen <= part_fail;
    end
  end

  // SEQUENCE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      hold <= 1'b0;
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
      reply <= 1'b0;
      refused <= 1'b0;
      done_flag <= 1'b0;
      fail_flag <= 1'b0;
      fail_bits <= '0;
    end else begin
      bist_start <= 1'b0;
      reply <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            hold <= 1'b1;
            count <= '0;
            state <= SETTLING;
          end
        end
        SETTLING: begin
          count <= count + SETTLE_W'(1);
          if (count == SETTLE_W'(SETTLE - 1)) begin
            reply <= 1'b1;
            refused <= ~all_idle;
            if (all_idle) begin
              bist_mode <= 1'b1;
              bist_start <= 1'b1;
              state <= RUNNING;
            end else begin
              hold <= 1'b0;
              state <= IDLE;
            end
          end
        end
        default: begin
          if (request) begin
            reply <= 1'b1;
            refused <= 1'b1;
          end
          if (all_done) begin
            done_flag <= 1'b1;
            fail_flag <= |fail_seen;
            fail_bits <= fail_seen;
            bist_mode <= 1'b0;
            hold <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign status = {fail_flag, done_flag, bist_mode};
  assign idle = all_idle;

endmodule
