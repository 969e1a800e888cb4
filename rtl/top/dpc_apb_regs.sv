// APB slave interface and the apb_clk side of the register crossing.
module dpc_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_rst_n,     // core reset after its pipeline, core_clk
  output logic        apb_rst_out_n,  // apb reset after its pipeline, to the core side
  output logic        req,
  output logic [9:0]  req_addr,       // word address
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,            // core_clk
  input  logic [31:0] ack_rdata,      // core_clk, held while ack is high
  input  logic        ack_err
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND,
    RELEASE
  } state_t;

  state_t state;
  logic   pin_rst_n;
  logic   local_rst_n;
  logic   core_rst_sync_n;
  logic   side_rst_n;
  logic   ack_sync;

  // RESETS
  always_ff @(posedge apb_clk) begin
    pin_rst_n <= apb_rst_n;
    local_rst_n <= pin_rst_n;
  end

  assign apb_rst_out_n = local_rst_n;

  dpc_sync u_core_rst_sync (
    .clk   (apb_clk),
    .rst_n (local_rst_n),
    .d     (core_rst_n),
    .q     (core_rst_sync_n)
  );

  // The handshake also restarts while the core is in reset, so an access waits for the
  // core and is then carried out from the start.
  assign side_rst_n = local_rst_n & core_rst_sync_n;

  // ACKNOWLEDGE SYNCHRONIZER
  dpc_sync u_ack_sync (
    .clk   (apb_clk),
    .rst_n (side_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // HANDSHAKE
  always_ff @(posedge apb_clk) begin
    if (!side_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (apb_psel && apb_penable) begin
            req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= ack_err;
            apb_prdata <= ack_rdata;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          state <= RELEASE;
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST HOLDING REGISTERS
  always_ff @(posedge apb_clk) begin
    if ((state == IDLE) && apb_psel && apb_penable) begin
      req_addr <= apb_paddr[11:2];
      req_wdata <= apb_pwdata;
      req_write <= apb_pwrite;
    end
  end

endmodule
