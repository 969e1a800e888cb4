// One descriptor half: BIST multiplexers in front of a two-port register file.
module dpc_sram
  import dpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   bist_mode,
  input  logic                   func_ren,
  input  logic [SRAM_ADDR_W-1:0] func_raddr,
  input  logic                   func_wen,
  input  logic [SRAM_ADDR_W-1:0] func_waddr,
  input  logic [HALF_W-1:0]      func_wdata,
  input  logic                   bist_ren,
  input  logic [SRAM_ADDR_W-1:0] bist_raddr,
  input  logic                   bist_wen,
  input  logic [SRAM_ADDR_W-1:0] bist_waddr,
  input  logic [HALF_W-1:0]      bist_wdata,
  output logic [HALF_W-1:0]      rdata
);

  logic                   ren;
  logic [SRAM_ADDR_W-1:0] raddr;
  logic                   wen;
  logic [SRAM_ADDR_W-1:0] waddr;
  logic [HALF_W-1:0]      wdata;

  // BIST MULTIPLEXERS
  assign ren   = bist_mode ? bist_ren : func_ren;
  assign raddr = bist_mode ? bist_raddr : func_raddr;
  assign wen   = bist_mode ? bist_wen : func_wen;
  assign waddr = bist_mode ? bist_waddr : func_waddr;
  assign wdata = bist_mode ? bist_wdata : func_wdata;

  // MACRO
  // Depths other than the two macros stop elaboration at the missing module
  // below instead of building a wrong memory.
  generate
    if (SRAM_DEPTH == 64 && HALF_W == 64) begin : g_64x64
      fakeregfile_64x64 u_mem (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({HALF_W{1'b1}})
      );
    end else if (SRAM_DEPTH == 128 && HALF_W == 64) begin : g_128x64
      fakeregfile_128x64 u_mem (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({HALF_W{1'b1}})
      );
    end else begin : g_unsupported
      dpc_sram_depth_unsupported u_mem (
        .rdata (rdata)
      );
    end
  endgenerate

endmodule
