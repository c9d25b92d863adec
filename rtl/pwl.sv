// Pixel warp launcher: quad packing, plane-equation setup, warp allocation and launch for four shader cores.
module pwl #(
  parameter int SETUP_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         ras_valid,
  output logic         ras_ready,
  input  logic [63:0]  ras_quad,

  input  logic         stp_valid,
  output logic         stp_ready,
  input  logic         stp_header,
  input  logic         stp_last,
  input  logic [127:0] stp_data,

  output logic [3:0]   lch_valid,
  input  logic [3:0]   lch_ready,
  output logic [127:0] lch_data,

  input  logic [3:0]   rd_req_valid,
  output logic [3:0]   rd_req_ready,
  input  logic [63:0]  rd_req_addr,
  output logic [3:0]   rd_rsp_valid,
  output logic [383:0] rd_rsp_data,

  input  logic [3:0]   rel_valid,
  input  logic [15:0]  rel_slot,

  input  logic [255:0] exp_in_data,
  input  logic [15:0]  exp_in_ctl,
  output logic [255:0] exp_out_data,
  output logic [15:0]  exp_out_ctl,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  logic rst;
  logic prst;

  pwl_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  pwl_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_pin_n (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // The scan chains are stitched after placement, which connects scan_in and drives scan_out.
  assign scan_out = 9'd0;

  // INTAKE
  logic [6:0]  hdr_count;
  logic        q_valid;
  logic [63:0] q_data;
  logic        q_ready;
  logic        quad_event;

  pwl_intake u_intake (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ras_valid  (ras_valid),
    .ras_quad   (ras_quad),
    .ras_ready  (ras_ready),
    .hdr_count  (hdr_count),
    .q_valid    (q_valid),
    .q_data     (q_data),
    .q_ready    (q_ready),
    .quad_event (quad_event)
  );

  // SETUP
  logic [10:0] ring_tail;
  logic [6:0]  retire_count;
  logic        prim_open_valid;
  logic [5:0]  prim_open_slot;
  logic [9:0]  prim_open_base;
  logic        prim_open_empty;
  logic        pe_wr_valid;
  logic [9:0]  pe_wr_addr;
  logic [95:0] pe_wr_data;
  logic        pe_wr_last;
  logic [5:0]  pe_wr_slot;
  logic [5:0]  pe_wr_count;
  logic        fmt_error;
  logic        comp_event;

  pwl_setup #(
    .SETUP_LANES (SETUP_LANES)
  ) u_setup (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stp_valid       (stp_valid),
    .stp_header      (stp_header),
    .stp_last        (stp_last),
    .stp_data        (stp_data),
    .stp_ready       (stp_ready),
    .ring_tail       (ring_tail),
    .retire_count    (retire_count),
    .hdr_count       (hdr_count),
    .prim_open_valid (prim_open_valid),
    .prim_open_slot  (prim_open_slot),
    .prim_open_base  (prim_open_base),
    .prim_open_empty (prim_open_empty),
    .pe_wr_valid     (pe_wr_valid),
    .pe_wr_addr      (pe_wr_addr),
    .pe_wr_data      (pe_wr_data),
    .pe_wr_last      (pe_wr_last),
    .pe_wr_slot      (pe_wr_slot),
    .pe_wr_count     (pe_wr_count),
    .fmt_error       (fmt_error),
    .comp_event      (comp_event)
  );

  // ATTRIBUTE STORE
  logic [3:0]   bank_wr_busy;
  logic         warp_close_valid;
  logic [5:0]   warp_close_prim;
  logic         prim_packed_valid;
  logic [5:0]   prim_packed_slot;
  logic [5:0]   prim_q_slot;
  logic         prim_q_done;
  logic [9:0]   prim_q_base;
  logic [5:0]   prim_q_count;
  logic [3:0]   rel_dec_valid;
  logic [23:0]  rel_dec_slot;
  logic [3:0]   bank_rd_en;
  logic [31:0]  bank_rd_row;
  logic [383:0] rd_return;

  pwl_attr_store u_attr_store (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .prim_open_valid   (prim_open_valid),
    .prim_open_slot    (prim_open_slot),
    .prim_open_base    (prim_open_base),
    .prim_open_empty   (prim_open_empty),
    .pe_wr_valid       (pe_wr_valid),
    .pe_wr_addr        (pe_wr_addr),
    .pe_wr_data        (pe_wr_data),
    .pe_wr_last        (pe_wr_last),
    .pe_wr_slot        (pe_wr_slot),
    .pe_wr_count       (pe_wr_count),
    .ring_tail         (ring_tail),
    .retire_count      (retire_count),
    .bank_wr_busy      (bank_wr_busy),
    .warp_close_valid  (warp_close_valid),
    .warp_close_prim   (warp_close_prim),
    .prim_packed_valid (prim_packed_valid),
    .prim_packed_slot  (prim_packed_slot),
    .prim_q_slot       (prim_q_slot),
    .prim_q_done       (prim_q_done),
    .prim_q_base       (prim_q_base),
    .prim_q_count      (prim_q_count),
    .rel_dec_valid     (rel_dec_valid),
    .rel_dec_slot      (rel_dec_slot),
    .bank_rd_en        (bank_rd_en),
    .bank_rd_row       (bank_rd_row),
    .rd_return         (rd_return)
  );

  // READ CROSSBAR
  logic [3:0] range_err;
  logic [3:0] read_event;

  pwl_read_xbar u_read_xbar (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rd_req_valid (rd_req_valid),
    .rd_req_addr  (rd_req_addr),
    .rd_req_ready (rd_req_ready),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_data  (rd_rsp_data),
    .bank_wr_busy (bank_wr_busy),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_row  (bank_rd_row),
    .rd_return    (rd_return),
    .range_err    (range_err),
    .read_event   (read_event)
  );

  // PACKER AND QUAD BUFFER
  logic        qb_wr_en;
  logic        qb_wr_odd;
  logic [6:0]  qb_wr_row;
  logic [63:0] qb_wr_data;
  logic        qb_rd_en;
  logic [6:0]  qb_rd_row;
  logic [63:0] qb_rd_even;
  logic [63:0] qb_rd_odd;
  logic        ws_free_valid;
  logic [4:0]  ws_free_slot;
  logic        tk_issue_valid;
  logic [5:0]  tk_issue_tile;
  logic [5:0]  tk_issue_ticket;
  logic        cw_valid;
  logic [4:0]  cw_slot;
  logic [5:0]  cw_prim;
  logic        cw_ready;
  logic        wt_close_valid;
  logic [4:0]  wt_close_slot;
  logic [5:0]  wt_close_prim;
  logic [5:0]  wt_close_tile;
  logic [5:0]  wt_close_ticket;
  logic [3:0]  wt_close_quads;
  logic [4:0]  wt_prim_slot;
  logic [5:0]  wt_prim;

  pwl_packer u_packer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .q_valid           (q_valid),
    .q_data            (q_data),
    .q_ready           (q_ready),
    .qb_wr_en          (qb_wr_en),
    .qb_wr_odd         (qb_wr_odd),
    .qb_wr_row         (qb_wr_row),
    .qb_wr_data        (qb_wr_data),
    .ws_free_valid     (ws_free_valid),
    .ws_free_slot      (ws_free_slot),
    .tk_issue_valid    (tk_issue_valid),
    .tk_issue_tile     (tk_issue_tile),
    .tk_issue_ticket   (tk_issue_ticket),
    .warp_close_valid  (warp_close_valid),
    .warp_close_prim   (warp_close_prim),
    .prim_packed_valid (prim_packed_valid),
    .prim_packed_slot  (prim_packed_slot),
    .wt_close_valid    (wt_close_valid),
    .wt_close_slot     (wt_close_slot),
    .wt_close_prim     (wt_close_prim),
    .wt_close_tile     (wt_close_tile),
    .wt_close_ticket   (wt_close_ticket),
    .wt_close_quads    (wt_close_quads),
    .wt_prim_slot      (wt_prim_slot),
    .wt_prim           (wt_prim),
    .cw_valid          (cw_valid),
    .cw_slot           (cw_slot),
    .cw_prim           (cw_prim),
    .cw_ready          (cw_ready)
  );

  pwl_quad_buffer u_quad_buffer (
    .clk        (clk),
    .qb_wr_en   (qb_wr_en),
    .qb_wr_odd  (qb_wr_odd),
    .qb_wr_row  (qb_wr_row),
    .qb_wr_data (qb_wr_data),
    .qb_rd_en   (qb_rd_en),
    .qb_rd_row  (qb_rd_row),
    .qb_rd_even (qb_rd_even),
    .qb_rd_odd  (qb_rd_odd)
  );

  // ALLOCATOR
  logic        cfg_enable;
  logic [3:0]  cfg_core_mask;
  logic [7:0]  cfg_gran_warp;
  logic [8:0]  cfg_gran_core;
  logic        cfg_gran_load;
  logic        any_reserved;
  logic [3:0]  rel_err;
  logic        al_valid;
  logic [1:0]  al_core;
  logic [3:0]  al_core_slot;
  logic [7:0]  al_gran;
  logic [9:0]  al_base;
  logic [5:0]  al_count;
  logic [4:0]  al_buf_slot;

  pwl_allocator u_allocator (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cw_valid      (cw_valid),
    .cw_slot       (cw_slot),
    .cw_prim       (cw_prim),
    .cw_ready      (cw_ready),
    .prim_q_slot   (prim_q_slot),
    .prim_q_done   (prim_q_done),
    .prim_q_base   (prim_q_base),
    .prim_q_count  (prim_q_count),
    .cfg_enable    (cfg_enable),
    .cfg_core_mask (cfg_core_mask),
    .cfg_gran_warp (cfg_gran_warp),
    .cfg_gran_core (cfg_gran_core),
    .cfg_gran_load (cfg_gran_load),
    .any_reserved  (any_reserved),
    .rel_valid     (rel_valid),
    .rel_slot      (rel_slot),
    .rel_dec_valid (rel_dec_valid),
    .rel_dec_slot  (rel_dec_slot),
    .rel_err       (rel_err),
    .al_valid      (al_valid),
    .al_core       (al_core),
    .al_core_slot  (al_core_slot),
    .al_gran       (al_gran),
    .al_base       (al_base),
    .al_count      (al_count),
    .al_buf_slot   (al_buf_slot)
  );

  // ORDER TABLE
  logic [5:0]  tk_chk_tile;
  logic [4:0]  tk_chk_ticket;
  logic        tk_launch_valid;
  logic [5:0]  tk_launch_tile;
  logic [4:0]  tk_launch_next;

  pwl_order_table u_order_table (
    .clk             (clk),
    .rst             (rst),
    .tk_issue_valid  (tk_issue_valid),
    .tk_issue_tile   (tk_issue_tile),
    .tk_issue_ticket (tk_issue_ticket),
    .tk_chk_tile     (tk_chk_tile),
    .tk_chk_ticket   (tk_chk_ticket),
    .tk_launch_valid (tk_launch_valid),
    .tk_launch_tile  (tk_launch_tile),
    .tk_launch_next  (tk_launch_next)
  );

  // WARP RECORDS
  logic        wt_alloc_valid;
  logic [4:0]  wt_alloc_slot;
  logic [3:0]  wt_alloc_core_slot;
  logic [7:0]  wt_alloc_gran;
  logic [9:0]  wt_alloc_base;
  logic [5:0]  wt_alloc_count;
  logic        wt_link_valid;
  logic [4:0]  wt_link_slot;
  logic [4:0]  wt_link_next;
  logic [4:0]  wt_follow_slot;
  logic [4:0]  wt_follow_next;
  logic [4:0]  wt_read_slot;
  logic [3:0]  wt_read_core_slot;
  logic [7:0]  wt_read_gran;
  logic [9:0]  wt_read_base;
  logic [5:0]  wt_read_count;
  logic [5:0]  wt_read_prim;
  logic [5:0]  wt_read_tile;
  logic [5:0]  wt_read_ticket;
  logic [3:0]  wt_read_quads;

  pwl_warp_table u_warp_table (
    .clk             (clk),
    .scan_en         (scan_en),
    .close_valid     (wt_close_valid),
    .close_slot      (wt_close_slot),
    .close_prim      (wt_close_prim),
    .close_tile      (wt_close_tile),
    .close_ticket    (wt_close_ticket),
    .close_quads     (wt_close_quads),
    .alloc_valid     (wt_alloc_valid),
    .alloc_slot      (wt_alloc_slot),
    .alloc_core_slot (wt_alloc_core_slot),
    .alloc_gran      (wt_alloc_gran),
    .alloc_base      (wt_alloc_base),
    .alloc_count     (wt_alloc_count),
    .link_valid      (wt_link_valid),
    .link_slot       (wt_link_slot),
    .link_next       (wt_link_next),
    .prim_slot       (wt_prim_slot),
    .prim            (wt_prim),
    .follow_slot     (wt_follow_slot),
    .follow_next     (wt_follow_next),
    .read_slot       (wt_read_slot),
    .read_core_slot  (wt_read_core_slot),
    .read_gran       (wt_read_gran),
    .read_base       (wt_read_base),
    .read_count      (wt_read_count),
    .read_prim       (wt_read_prim),
    .read_tile       (wt_read_tile),
    .read_ticket     (wt_read_ticket),
    .read_quads      (wt_read_quads)
  );

  // LAUNCH
  logic warp_event;

  pwl_launch u_launch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .al_valid        (al_valid),
    .al_core         (al_core),
    .al_core_slot    (al_core_slot),
    .al_gran         (al_gran),
    .al_base         (al_base),
    .al_count        (al_count),
    .al_buf_slot     (al_buf_slot),
    .wt_alloc_valid     (wt_alloc_valid),
    .wt_alloc_slot      (wt_alloc_slot),
    .wt_alloc_core_slot (wt_alloc_core_slot),
    .wt_alloc_gran      (wt_alloc_gran),
    .wt_alloc_base      (wt_alloc_base),
    .wt_alloc_count     (wt_alloc_count),
    .wt_link_valid      (wt_link_valid),
    .wt_link_slot       (wt_link_slot),
    .wt_link_next       (wt_link_next),
    .wt_follow_slot     (wt_follow_slot),
    .wt_follow_next     (wt_follow_next),
    .wt_read_slot       (wt_read_slot),
    .wt_read_core_slot  (wt_read_core_slot),
    .wt_read_gran       (wt_read_gran),
    .wt_read_base       (wt_read_base),
    .wt_read_count      (wt_read_count),
    .wt_read_prim       (wt_read_prim),
    .wt_read_tile       (wt_read_tile),
    .wt_read_ticket     (wt_read_ticket),
    .wt_read_quads      (wt_read_quads),
    .lch_ready       (lch_ready),
    .lch_valid       (lch_valid),
    .lch_data        (lch_data),
    .qb_rd_en        (qb_rd_en),
    .qb_rd_row       (qb_rd_row),
    .qb_rd_even      (qb_rd_even),
    .qb_rd_odd       (qb_rd_odd),
    .tk_chk_tile     (tk_chk_tile),
    .tk_chk_ticket   (tk_chk_ticket),
    .tk_launch_valid (tk_launch_valid),
    .tk_launch_tile  (tk_launch_tile),
    .tk_launch_next  (tk_launch_next),
    .ws_free_valid   (ws_free_valid),
    .ws_free_slot    (ws_free_slot),
    .warp_event      (warp_event)
  );

  // EXPORT PIPE
  pwl_export_pipe u_export_pipe (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .exp_in_data  (exp_in_data),
    .exp_in_ctl   (exp_in_ctl),
    .exp_out_data (exp_out_data),
    .exp_out_ctl  (exp_out_ctl)
  );

  // CONFIGURATION
  logic        hold_off;
  logic        req_start;
  logic        req_write;
  logic [5:2]  req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_err;
  logic        acc_valid;
  logic        acc_write;
  logic [5:2]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_err;

  pwl_apb_regs u_apb_regs (
    .pclk        (pclk),
    .prst        (prst),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .hold_off    (hold_off),
    .req_start   (req_start),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_rdata   (rsp_rdata),
    .rsp_err     (rsp_err)
  );

  pwl_cdc_handshake u_cdc_handshake (
    .pclk      (pclk),
    .prst      (prst),
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .hold_off  (hold_off),
    .req_start (req_start),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .rsp_valid (rsp_valid),
    .rsp_rdata (rsp_rdata),
    .rsp_err   (rsp_err),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata),
    .acc_err   (acc_err)
  );

  pwl_core_regs u_core_regs (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata),
    .acc_err       (acc_err),
    .any_reserved  (any_reserved),
    .cfg_enable    (cfg_enable),
    .cfg_core_mask (cfg_core_mask),
    .cfg_gran_warp (cfg_gran_warp),
    .cfg_gran_core (cfg_gran_core),
    .cfg_gran_load (cfg_gran_load),
    .quad_event    (quad_event),
    .warp_event    (warp_event),
    .comp_event    (comp_event),
    .read_event    (read_event),
    .range_err     (range_err),
    .rel_err       (rel_err),
    .fmt_error     (fmt_error)
  );

endmodule
