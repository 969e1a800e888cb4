// Thrasher-DPC top level: eight partitions with fill, poll, rollback and register logic.
module thrasher_dpc
  import dpc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   fill0_valid,
  output logic                   fill0_ready,
  input  logic [PORT_W-1:0]      fill0_port,
  input  logic [TAG_W-1:0]       fill0_tag,
  input  logic [DESC_W-1:0]      fill0_data,
  input  logic                   fill1_valid,
  output logic                   fill1_ready,
  input  logic [PORT_W-1:0]      fill1_port,
  input  logic [TAG_W-1:0]       fill1_tag,
  input  logic [DESC_W-1:0]      fill1_data,
  output logic [PORTS-1:0]       fill_credit,
  input  logic                   inv_valid,
  output logic                   inv_ready,
  input  logic [FLOW_W-1:0]      inv_flow,
  input  logic [QUEUE_W-1:0]     inv_queue,
  input  logic [PRIO_W-1:0]      inv_prio,
  output logic                   rb_valid,
  output logic [RB_W-1:0]        rb_data,
  input  logic                   rb_credit,
  input  logic                   poll0_valid,
  output logic                   poll0_ready,
  input  logic [PORT_W-1:0]      poll0_port,
  input  logic                   poll1_valid,
  output logic                   poll1_ready,
  input  logic [PORT_W-1:0]      poll1_port,
  output logic                   rsp0_valid,
  output logic                   rsp0_empty,
  output logic [RSP_W-1:0]       rsp0_data,
  output logic                   rsp1_valid,
  output logic                   rsp1_empty,
  output logic [RSP_W-1:0]       rsp1_data,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   scan_en,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

  // RESETS
  logic                                part_rst_n;
  logic                                rst_n;

  // FILL AND INVALIDATE
  logic [PARTS-1:0]                    fill_valid;
  logic [PARTS-1:0][PART_PORT_W-1:0]   fill_port;
  logic [PARTS-1:0][TAG_W-1:0]         fill_tag;
  logic [PARTS-1:0][DESC_W-1:0]        fill_data;
  logic [PARTS-1:0]                    fill_epoch;
  logic                                fill_idle;
  logic [PARTS-1:0][PART_PORTS-1:0]    part_credit;
  logic                                epoch;
  logic                                inv_part_valid;
  logic [FLOW_W-1:0]                   inv_part_flow;
  logic [QUEUE_W-1:0]                  inv_part_queue;
  logic [PRIO_W-1:0]                   inv_part_prio;
  logic                                inv_busy;

  // ROLLBACK
  logic [PARTS-1:0]                    part_rb_valid;
  logic [PARTS-1:0][RB_W-1:0]          part_rb_data;
  logic [PARTS-1:0]                    part_rb_done;
  logic [PARTS-1:0]                    part_rb_accept;
  logic                                rb_drained;
  logic                                merge_idle;

  // POLL AND RESPONSE
  logic [PARTS-1:0]                    poll_valid;
  logic [PARTS-1:0][PART_PORT_W-1:0]   poll_port;
  logic [PARTS-1:0]                    poll_lane;
  logic [PARTS-1:0]                    rb_req;
  logic [PARTS-1:0]                    rsp_valid;
  logic [PARTS-1:0]                    rsp_lane;
  logic [PARTS-1:0]                    rsp_empty;
  logic [PARTS-1:0][PART_PORT_W-1:0]   rsp_port;
  logic [PARTS-1:0][DESC_W-1:0]        rsp_data;

  // REGISTERS AND BIST
  logic                                apb_local_rst_n;
  logic                                reg_req;
  logic [9:0]                          reg_addr;
  logic [31:0]                         reg_wdata;
  logic                                reg_write;
  logic                                reg_ack;
  logic [31:0]                         reg_rdata;
  logic                                reg_err;
  logic [PORTS-1:0]                    port_en;
  logic [PORTS*WMARK_W-1:0]            wmark;
  logic                                bist_request;
  logic                                bist_reply;
  logic                                bist_refused;
  logic [2:0]                          bist_status;
  logic                                bist_idle;
  logic [PARTS-1:0]                    bist_fail_bits;
  logic                                bist_hold;
  logic                                bist_mode;
  logic                                bist_start;
  logic [PARTS-1:0]                    part_idle;
  logic [PARTS-1:0]                    part_bist_done;
  logic [PARTS-1:0]                    part_bist_fail;

  // RESET PIPELINE
  dpc_reset u_reset (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .part_rst_n (part_rst_n),
    .top_rst_n  (rst_n)
  );

  // FILL DISTRIBUTOR
  dpc_fill_dist u_fill_dist (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fill0_valid (fill0_valid),
    .fill0_ready (fill0_ready),
    .fill0_port  (fill0_port),
    .fill0_tag   (fill0_tag),
    .fill0_data  (fill0_data),
    .fill1_valid (fill1_valid),
    .fill1_ready (fill1_ready),
    .fill1_port  (fill1_port),
    .fill1_tag   (fill1_tag),
    .fill1_data  (fill1_data),
    .epoch       (epoch),
    .hold        (bist_hold),
    .part_valid  (fill_valid),
    .part_port   (fill_port),
    .part_tag    (fill_tag),
    .part_data   (fill_data),
    .part_epoch  (fill_epoch),
    .idle        (fill_idle)
  );

  // CREDIT COLLECTOR
  dpc_credit_col u_credit_col (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .part_credit (part_credit),
    .fill_credit (fill_credit)
  );

  // INVALIDATE BROADCAST
  dpc_inv_bcast u_inv_bcast (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .inv_valid  (inv_valid),
    .inv_ready  (inv_ready),
    .inv_flow   (inv_flow),
    .inv_queue  (inv_queue),
    .inv_prio   (inv_prio),
    .hold       (bist_hold),
    .drained    (rb_drained),
    .part_valid (inv_part_valid),
    .part_flow  (inv_part_flow),
    .part_queue (inv_part_queue),
    .part_prio  (inv_part_prio),
    .epoch      (epoch),
    .busy       (inv_busy)
  );

  // ROLLBACK MERGE
  dpc_rb_merge u_rb_merge (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .part_valid  (part_rb_valid),
    .part_data   (part_rb_data),
    .part_done   (part_rb_done),
    .part_accept (part_rb_accept),
    .rb_valid    (rb_valid),
    .rb_data     (rb_data),
    .rb_credit   (rb_credit),
    .drained     (rb_drained),
    .idle        (merge_idle)
  );

  // POLL ROUTER
  dpc_poll_router u_poll_router (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .poll0_valid (poll0_valid),
    .poll0_ready (poll0_ready),
    .poll0_port  (poll0_port),
    .poll1_valid (poll1_valid),
    .poll1_ready (poll1_ready),
    .poll1_port  (poll1_port),
    .rb_req      (rb_req),
    .part_valid  (poll_valid),
    .part_port   (poll_port),
    .part_lane   (poll_lane)
  );

  // RESPONSE MERGE
  dpc_rsp_merge u_rsp_merge (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .part_valid (rsp_valid),
    .part_lane  (rsp_lane),
    .part_empty (rsp_empty),
    .part_port  (rsp_port),
    .part_data  (rsp_data),
    .rsp0_valid (rsp0_valid),
    .rsp0_empty (rsp0_empty),
    .rsp0_data  (rsp0_data),
    .rsp1_valid (rsp1_valid),
    .rsp1_empty (rsp1_empty),
    .rsp1_data  (rsp1_data)
  );

  // APB REGISTERS
  dpc_apb_regs u_apb_regs (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_rst_n    (rst_n),
    .apb_rst_out_n (apb_local_rst_n),
    .req           (reg_req),
    .req_addr      (reg_addr),
    .req_wdata     (reg_wdata),
    .req_write     (reg_write),
    .ack           (reg_ack),
    .ack_rdata     (reg_rdata),
    .ack_err       (reg_err)
  );

  dpc_core_regs u_core_regs (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .apb_rst_n    (apb_local_rst_n),
    .req          (reg_req),
    .req_addr     (reg_addr),
    .req_wdata    (reg_wdata),
    .req_write    (reg_write),
    .ack          (reg_ack),
    .ack_rdata    (reg_rdata),
    .ack_err      (reg_err),
    .port_en      (port_en),
    .wmark        (wmark),
    .bist_request (bist_request),
    .bist_reply   (bist_reply),
    .bist_refused (bist_refused),
    .bist_status  (bist_status),
    .bist_idle    (bist_idle),
    .bist_fail    (bist_fail_bits)
  );

  // BIST CONTROL
  dpc_bist_ctrl u_bist_ctrl (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .request    (bist_request),
    .reply      (bist_reply),
    .refused    (bist_refused),
    .hold       (bist_hold),
    .part_idle  (part_idle),
    .dist_idle  (fill_idle),
    .merge_idle (merge_idle),
    .inv_busy   (inv_busy),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .part_done  (part_bist_done),
    .part_fail  (part_bist_fail),
    .status     (bist_status),
    .idle       (bist_idle),
    .fail_bits  (bist_fail_bits)
  );

  // PARTITIONS
  dpc_part u_part0 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n),
    .cfg_port_en (port_en[0*PART_PORTS +: PART_PORTS]),
    .cfg_wmark   (wmark[0*PART_PORTS*WMARK_W +: PART_PORTS*WMARK_W]),
    .fill_valid  (fill_valid[0]),
    .fill_port   (fill_port[0]),
    .fill_tag    (fill_tag[0]),
    .fill_data   (fill_data[0]),
    .fill_epoch  (fill_epoch[0]),
    .fill_credit (part_credit[0]),
    .inv_valid   (inv_part_valid),
    .inv_flow    (inv_part_flow),
    .inv_queue   (inv_part_queue),
    .inv_prio    (inv_part_prio),
    .inv_epoch   (epoch),
    .rb_valid    (part_rb_valid[0]),
    .rb_data     (part_rb_data[0]),
    .rb_done     (part_rb_done[0]),
    .rb_accept   (part_rb_accept[0]),
    .idle        (part_idle[0]),
    .poll_valid  (poll_valid[0]),
    .poll_port   (poll_port[0]),
    .poll_lane   (poll_lane[0]),
    .rb_req      (rb_req[0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_lane    (rsp_lane[0]),
    .rsp_empty   (rsp_empty[0]),
    .rsp_port    (rsp_port[0]),
    .rsp_data    (rsp_data[0]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[0]),
    .bist_fail   (part_bist_fail[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[0*PART_CHAINS +: PART_CHAINS])
  );

  dpc_part u_part1 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n),
    .cfg_port_en (port_en[1*PART_PORTS +: PART_PORTS]),
    .cfg_wmark   (wmark[1*PART_PORTS*WMARK_W +: PART_PORTS*WMARK_W]),
    .fill_valid  (fill_valid[1]),
    .fill_port   (fill_port[1]),
    .fill_tag    (fill_tag[1]),
    .fill_data   (fill_data[1]),
    .fill_epoch  (fill_epoch[1]),
    .fill_credit (part_credit[1]),
    .inv_valid   (inv_part_valid),
    .inv_flow    (inv_part_flow),
    .inv_queue   (inv_part_queue),
    .inv_prio    (inv_part_prio),
    .inv_epoch   (epoch),
    .rb_valid    (part_rb_valid[1]),
    .rb_data     (part_rb_data[1]),
    .rb_done     (part_rb_done[1]),
    .rb_accept   (part_rb_accept[1]),
    .idle        (part_idle[1]),
    .poll_valid  (poll_valid[1]),
    .poll_port   (poll_port[1]),
    .poll_lane   (poll_lane[1]),
    .rb_req      (rb_req[1]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_lane    (rsp_lane[1]),
    .rsp_empty   (rsp_empty[1]),
    .rsp_port    (rsp_port[1]),
    .rsp_data    (rsp_data[1]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[1]),
    .bist_fail   (part_bist_fail[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[1*PART_CHAINS +: PART_CHAINS])
  );

  dpc_part u_part2 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n),
    .cfg_port_en (port_en[2*PART_PORTS +: PART_PORTS]),
    .cfg_wmark   (wmark[2*PART_PORTS*WMARK_W +: PART_PORTS*WMARK_W]),
    .fill_valid  (fill_valid[2]),
    .fill_port   (fill_port[2]),
    .fill_tag    (fill_tag[2]),
    .fill_data   (fill_data[2]),
    .fill_epoch  (fill_epoch[2]),
    .fill_credit (part_credit[2]),
    .inv_valid   (inv_part_valid),
    .inv_flow    (inv_part_flow),
    .inv_queue   (inv_part_queue),
    .inv_prio    (inv_part_prio),
    .inv_epoch   (epoch),
    .rb_valid    (part_rb_valid[2]),
    .rb_data     (part_rb_data[2]),
    .rb_done     (part_rb_done[2]),
    .rb_accept   (part_rb_accept[2]),
    .idle        (part_idle[2]),
    .poll_valid  (poll_valid[2]),
    .poll_port   (poll_port[2]),
    .poll_lane   (poll_lane[2]),
    .rb_req      (rb_req[2]),
    .rsp_valid   (rsp_valid[2]),
    .rsp_lane    (rsp_lane[2]),
    .rsp_empty   (rsp_empty[2]),
    .rsp_port    (rsp_port[2]),
    .rsp_data    (rsp_data[2]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[2]),
    .bist_fail   (part_bist_fail[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[2*PART_CHAINS +: PART_CHAINS])
  );

  dpc_part u_part3 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n),
    .cfg_port_en (port_en[3*PART_PORTS +: PART_PORTS]),
    .cfg_wmark   (wmark[3*PART_PORTS*WMARK_W +: PART_PORTS*WMARK_W]),
    .fill_valid  (fill_valid[3]),
    .fill_port   (fill_port[3]),
    .fill_tag    (fill_tag[3]),
    .fill_data   (fill_data[3]),
    .fill_epoch  (fill_epoch[3]),
    .fill_credit (part_credit[3]),
    .inv_valid   (inv_part_valid),
    .inv_flow    (inv_part_flow),
    .inv_queue   (inv_part_queue),
    .inv_prio    (inv_part_prio),
    .inv_epoch   (epoch),
    .rb_valid    (part_rb_valid[3]),
    .rb_data     (part_rb_data[3]),
    .rb_done     (part_rb_done[3]),
    .rb_accept   (part_rb_accept[3]),
    .idle        (part_idle[3]),
    .poll_valid  (poll_valid[3]),
    .poll_port   (poll_port[3]),
    .poll_lane   (poll_lane[3]),
    .rb_req      (rb_req[3]),
    .rsp_valid   (rsp_valid[3]),
    .rsp_lane    (rsp_lane[3]),
    .rsp_empty   (rsp_empty[3]),
    .rsp_port    (rsp_port[3]),
    .rsp_data    (rsp_data[3]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[3]),
    .bist_fail   (part_bist_fail[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[3*PART_CHAINS +: PART_CHAINS])
  );

  dpc_part u_part4 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n),
    .cfg_port_en (port_en[4*PART_PORTS +: PART_PORTS]),
    .cfg_wmark   (wmark[4*PART_PORTS*WMARK_W +: PART_PORTS*WMARK_W]),
    .fill_valid  (fill_valid[4]),
    .fill_port   (fill_port[4]),
    .fill_tag    (fill_tag[4]),
    .fill_data   (fill_data[4]),
    .fill_epoch  (fill_epoch[4]),
    .fill_credit (part_credit[4]),
    .inv_valid   (inv_part_valid),
    .inv_flow    (inv_part_flow),
    .inv_queue   (inv_part_queue),
    .inv_prio    (inv_part_prio),
    .inv_epoch   (epoch),
    .rb_valid    (part_rb_valid[4]),
    .rb_data     (part_rb_data[4]),
    .rb_done     (part_rb_done[4]),
    .rb_accept   (part_rb_accept[4]),
    .idle        (part_idle[4]),
    .poll_valid  (poll_valid[4]),
    .poll_port   (poll_port[4]),
    .poll_lane   (poll_lane[4]),
    .rb_req      (rb_req[4]),
    .rsp_valid   (rsp_valid[4]),
    .rsp_lane    (rsp_lane[4]),
    .rsp_empty   (rsp_empty[4]),
    .rsp_port    (rsp_port[4]),
    .rsp_data    (rsp_data[4]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[4]),
    .bist_fail   (part_bist_fail[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[4*PART_CHAINS +: PART_CHAINS])
  );

  dpc_part u_part5 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n),
    .cfg_port_en (port_en[5*PART_PORTS +: PART_PORTS]),
    .cfg_wmark   (wmark[5*PART_PORTS*WMARK_W +: PART_PORTS*WMARK_W]),
    .fill_valid  (fill_valid[5]),
    .fill_port   (fill_port[5]),
    .fill_tag    (fill_tag[5]),
    .fill_data   (fill_data[5]),
    .fill_epoch  (fill_epoch[5]),
    .fill_credit (part_credit[5]),
    .inv_valid   (inv_part_valid),
    .inv_flow    (inv_part_flow),
    .inv_queue   (inv_part_queue),
    .inv_prio    (inv_part_prio),
    .inv_epoch   (epoch),
    .rb_valid    (part_rb_valid[5]),
    .rb_data     (part_rb_data[5]),
    .rb_done     (part_rb_done[5]),
    .rb_accept   (part_rb_accept[5]),
    .idle        (part_idle[5]),
    .poll_valid  (poll_valid[5]),
    .poll_port   (poll_port[5]),
    .poll_lane   (poll_lane[5]),
    .rb_req      (rb_req[5]),
    .rsp_valid   (rsp_valid[5]),
    .rsp_lane    (rsp_lane[5]),
    .rsp_empty   (rsp_empty[5]),
    .rsp_port    (rsp_port[5]),
    .rsp_data    (rsp_data[5]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[5]),
    .bist_fail   (part_bist_fail[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[5*PART_CHAINS +: PART_CHAINS])
  );

  dpc_part u_part6 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n),
    .cfg_port_en (port_en[6*PART_PORTS +: PART_PORTS]),
    .cfg_wmark   (wmark[6*PART_PORTS*WMARK_W +: PART_PORTS*WMARK_W]),
    .fill_valid  (fill_valid[6]),
    .fill_port   (fill_port[6]),
    .fill_tag    (fill_tag[6]),
    .fill_data   (fill_data[6]),
    .fill_epoch  (fill_epoch[6]),
    .fill_credit (part_credit[6]),
    .inv_valid   (inv_part_valid),
    .inv_flow    (inv_part_flow),
    .inv_queue   (inv_part_queue),
    .inv_prio    (inv_part_prio),
    .inv_epoch   (epoch),
    .rb_valid    (part_rb_valid[6]),
    .rb_data     (part_rb_data[6]),
    .rb_done     (part_rb_done[6]),
    .rb_accept   (part_rb_accept[6]),
    .idle        (part_idle[6]),
    .poll_valid  (poll_valid[6]),
    .poll_port   (poll_port[6]),
    .poll_lane   (poll_lane[6]),
    .rb_req      (rb_req[6]),
    .rsp_valid   (rsp_valid[6]),
    .rsp_lane    (rsp_lane[6]),
    .rsp_empty   (rsp_empty[6]),
    .rsp_port    (rsp_port[6]),
    .rsp_data    (rsp_data[6]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[6]),
    .bist_fail   (part_bist_fail[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[6*PART_CHAINS +: PART_CHAINS])
  );

  dpc_part u_part7 (
    .core_clk    (core_clk),
    .rst_n       (part_rst_n),
    .cfg_port_en (port_en[7*PART_PORTS +: PART_PORTS]),
    .cfg_wmark   (wmark[7*PART_PORTS*WMARK_W +: PART_PORTS*WMARK_W]),
    .fill_valid  (fill_valid[7]),
    .fill_port   (fill_port[7]),
    .fill_tag    (fill_tag[7]),
    .fill_data   (fill_data[7]),
    .fill_epoch  (fill_epoch[7]),
    .fill_credit (part_credit[7]),
    .inv_valid   (inv_part_valid),
    .inv_flow    (inv_part_flow),
    .inv_queue   (inv_part_queue),
    .inv_prio    (inv_part_prio),
    .inv_epoch   (epoch),
    .rb_valid    (part_rb_valid[7]),
    .rb_data     (part_rb_data[7]),
    .rb_done     (part_rb_done[7]),
    .rb_accept   (part_rb_accept[7]),
    .idle        (part_idle[7]),
    .poll_valid  (poll_valid[7]),
    .poll_port   (poll_port[7]),
    .poll_lane   (poll_lane[7]),
    .rb_req      (rb_req[7]),
    .rsp_valid   (rsp_valid[7]),
    .rsp_lane    (rsp_lane[7]),
    .rsp_empty   (rsp_empty[7]),
    .rsp_port    (rsp_port[7]),
    .rsp_data    (rsp_data[7]),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[7]),
    .bist_fail   (part_bist_fail[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[7*PART_CHAINS +: PART_CHAINS])
  );

  // TOP SCAN CHAINS
  // The core_clk and apb_clk chains of the top are stitched after placement.
  assign scan_out[TOP_CHAINS-1:PARTS*PART_CHAINS] = '0;

endmodule
