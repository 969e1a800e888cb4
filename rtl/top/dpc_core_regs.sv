// Core register file and the core_clk side of the register crossing.
module dpc_core_regs
  import dpc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      apb_rst_n,      // apb reset after its pipeline, apb_clk
  input  logic                      req,            // apb_clk
  input  logic [9:0]                req_addr,       // apb_clk, held while req is high
  input  logic [31:0]               req_wdata,
  input  logic                      req_write,
  output logic                      ack,
  output logic [31:0]               ack_rdata,
  output logic                      ack_err,
  output logic [PORTS-1:0]          port_en,
  output logic [PORTS*WMARK_W-1:0]  wmark,          // port p at [4p+3:4p]
  output logic                      bist_request,
  input  logic                      bist_reply,
  input  logic                      bist_refused,
  input  logic [2:0]                bist_status,    // {fail, done, busy}
  input  logic                      bist_idle,      // BIST_STATUS bit 3: the BIST start check's condition
  input  logic [PARTS-1:0]          bist_fail
);

  localparam logic [9:0] ADDR_PORT_EN0 = 10'h000;
  localparam logic [9:0] ADDR_PORT_EN1 = 10'h001;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h002;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h003;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h004;
  localparam logic [3:0] ADDR_WMARK_PAGE = 4'h1;   // 0x100..0x1FC

  typedef enum logic [1:0] {
    IDLE,
    BIST_WAIT,
    DONE
  } state_t;

  state_t               state;
  logic                 apb_rst_sync_n;
  logic                 side_rst_n;
  logic                 req_sync;
  logic                 access;
  logic                 wmark_hit;
  logic [5:0]           wmark_port;
  logic [WMARK_W-1:0]   wmark_read;
  logic                 wmark_fits;
  logic [31:0]          read_data;
  logic                 error;
  logic                 bist_write;

  // RESETS
  dpc_sync u_apb_rst_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (apb_rst_n),
    .q     (apb_rst_sync_n)
  );

  // The handshake returns to idle on either reset; the registers only on the core reset.
  assign side_rst_n = rst_n & apb_rst_sync_n;

  // REQUEST SYNCHRONIZER
  dpc_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (side_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // DECODE
  assign access = (state == IDLE) & req_sync;
  assign wmark_hit = req_addr[9:6] == ADDR_WMARK_PAGE;
  assign wmark_port = req_addr[5:0];
  assign wmark_read = wmark[wmark_port*WMARK_W +: WMARK_W];
  assign wmark_fits = req_wdata <= 32'(ENTRIES);
  assign bist_write = (req_addr == ADDR_BIST_CTRL) & req_write & req_wdata[0];

  always_comb begin
    read_data = '0;
    error = 1'b0;
    if (wmark_hit) begin
      read_data = 32'(wmark_read);
      error = req_write & ~wmark_fits;
    end else begin
      case (req_addr)
        ADDR_PORT_EN0: read_data = port_en[31:0];
        ADDR_PORT_EN1: read_data = port_en[63:32];
        ADDR_BIST_CTRL: read_data = 32'({bist_idle, bist_status});
        ADDR_BIST_STATUS: begin
          read_data = 32'({bist_idle, bist_status});
          error = req_write;
        end
        ADDR_BIST_FAIL: begin
          read_data = 32'(bist_fail);
          error = req_write;
        end
        default: error = 1'b1;
      endcase
    end
  end

  // REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_en <= '0;
    end else if (access && req_write) begin
      if (req_addr == ADDR_PORT_EN0) begin
        port_en[31:0] <= req_wdata;
      end
      if (req_addr == ADDR_PORT_EN1) begin
        port_en[63:32] <= req_wdata;
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_wmark
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        wmark[port*WMARK_W +: WMARK_W] <= WMARK_W'(ENTRIES);
      end else if (access && req_write && wmark_hit && wmark_fits && (wmark_port == 6'(port))) begin
        wmark[port*WMARK_W +: WMARK_W] <= req_wdata[WMARK_W-1:0];
      end
    end
  end

  // HANDSHAKE
  always_ff @(posedge core_clk) begin
    if (!side_rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      bist_request <= 1'b0;
      case (state)
        IDLE: begin
          if (req_sync) begin
            if (bist_write) begin
              bist_request <= 1'b1;
              state <= BIST_WAIT;
            end else begin
              ack <= 1'b1;
              state <= DONE;
            end
          end
        end
        BIST_WAIT: begin
          if (bist_reply) begin
            ack <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REPLY
  // Outside the reset: a reset drops ack, but the APB side can still take the reply for two more apb_clk edges, so
  // the word must hold until a new access or BIST reply loads it.
  always_ff @(posedge core_clk) begin
    if (side_rst_n && access) begin
      ack_rdata <= read_data;
      ack_err <= error;
    end else if (side_rst_n && (state == BIST_WAIT) && bist_reply) begin
      ack_err <= bist_refused;
    end
  end

endmodule
