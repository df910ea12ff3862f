// Klamath-RBM frame ring manager, one system cache slice
module klamath_rbm
  import rbm_pkg::*;
#(
  parameter int TRACKER_DEPTH = TRACKER_BUFFERS
) (
  // core clock and reset
  input  logic          clk,
  input  logic          rst_n,

  // producer, AXI4 write slave
  input  logic [3:0]    prod_awid,
  input  logic [31:0]   prod_awaddr,
  input  logic [7:0]    prod_awlen,
  input  logic [2:0]    prod_awsize,
  input  logic [1:0]    prod_awburst,
  input  logic          prod_awvalid,
  output logic          prod_awready,
  input  logic [255:0]  prod_wdata,
  input  logic [31:0]   prod_wstrb,
  input  logic          prod_wlast,
  input  logic          prod_wvalid,
  output logic          prod_wready,
  output logic [3:0]    prod_bid,
  output logic [1:0]    prod_bresp,
  output logic          prod_bvalid,
  input  logic          prod_bready,

  // consumer, AXI4 read slave
  input  logic [3:0]    cons_arid,
  input  logic [31:0]   cons_araddr,
  input  logic [7:0]    cons_arlen,
  input  logic [2:0]    cons_arsize,
  input  logic [1:0]    cons_arburst,
  input  logic          cons_arvalid,
  output logic          cons_arready,
  output logic [3:0]    cons_rid,
  output logic [255:0]  cons_rdata,
  output logic [1:0]    cons_rresp,
  output logic          cons_rlast,
  output logic          cons_rvalid,
  input  logic          cons_rready,

  // memory, AXI4 master
  output logic [5:0]    mem_awid,
  output logic [39:0]   mem_awaddr,
  output logic [7:0]    mem_awlen,
  output logic [2:0]    mem_awsize,
  output logic [1:0]    mem_awburst,
  output logic          mem_awvalid,
  input  logic          mem_awready,
  output logic [255:0]  mem_wdata,
  output logic [31:0]   mem_wstrb,
  output logic          mem_wlast,
  output logic          mem_wvalid,
  input  logic          mem_wready,
  input  logic [5:0]    mem_bid,
  input  logic [1:0]    mem_bresp,
  input  logic          mem_bvalid,
  output logic          mem_bready,
  output logic [5:0]    mem_arid,
  output logic [39:0]   mem_araddr,
  output logic [7:0]    mem_arlen,
  output logic [2:0]    mem_arsize,
  output logic [1:0]    mem_arburst,
  output logic          mem_arvalid,
  input  logic          mem_arready,
  input  logic [5:0]    mem_rid,
  input  logic [255:0]  mem_rdata,
  input  logic [1:0]    mem_rresp,
  input  logic          mem_rlast,
  input  logic          mem_rvalid,
  output logic          mem_rready,

  // register interface, AHB-Lite
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic [31:0]   hrdata,
  output logic          hresp,

  // scan
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  localparam int ENTRY_W = $clog2(TRACKER_DEPTH + TRACKER_EXTRA_ENTRIES);

  // resets
  logic core_rst_n;
  logic fabric_rst_n;

  rbm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rbm_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // post-reset sweep
  logic tag_sweep_done;
  logic core_ready;

  // ingress and allocator
  logic                   ing_req_valid;
  logic [STREAM_W-1:0]    ing_req_stream;
  logic [LINE_W-1:0]      ing_req_line;
  logic                   alloc_prod_slot_grant;
  logic                   alloc_prod_spill_grant;
  logic                   alloc_prod_refuse;
  logic [STREAM_W-1:0]    alloc_prod_stream;
  logic [LINE_W-1:0]      alloc_prod_line;
  logic [SLOT_W-1:0]      alloc_prod_slot;
  logic [ENTRY_W-1:0]     alloc_prod_entry;
  logic [RING_LOG2_W-1:0] alloc_prod_ring_log2;
  logic                   ing_stored_valid;
  logic [STREAM_W-1:0]    ing_stored_stream;
  logic [STREAMS-1:0]     ing_busy;
  logic                   ing_err_valid;
  logic [STREAM_W-1:0]    ing_err_stream;

  // egress and allocator
  logic                   egr_req_valid;
  logic [STREAM_W-1:0]    egr_req_stream;
  logic [LINE_W-1:0]      egr_req_line;
  logic                   alloc_cons_grant;
  logic                   alloc_cons_refuse;
  logic [SLOT_W-1:0]      alloc_cons_slot;
  logic                   egr_release_valid;
  logic [STREAM_W-1:0]    egr_release_stream;
  logic                   egr_err_valid;
  logic [STREAM_W-1:0]    egr_err_stream;

  // memory engine and allocator
  logic                   me_spill_ok;
  logic [ENTRY_W-1:0]     me_spill_entry;
  logic                   me_refetch_space;
  logic                   alloc_rsv_valid;
  logic [STREAM_W-1:0]    alloc_rsv_stream;
  logic [LINE_W-1:0]      alloc_rsv_line;
  logic [SLOT_W-1:0]      alloc_rsv_slot;
  logic [RING_LOG2_W-1:0] alloc_rsv_ring_log2;
  logic                   me_dram_release0_valid;
  logic [STREAM_W-1:0]    me_dram_release0_stream;
  logic                   me_dram_release1_valid;
  logic [STREAM_W-1:0]    me_dram_release1_stream;
  logic [STREAMS-1:0]     me_busy;
  logic                   alloc_drain_valid;
  logic [STREAM_W-1:0]    alloc_drain_stream;
  logic                   me_err_valid;
  logic [STREAM_W-1:0]    me_err_stream;
  logic                   me_err_unknown_id;

  // ingress spill data into the tracker
  logic                   ing_spill_valid;
  logic [ENTRY_W-1:0]     ing_spill_entry;
  logic [LINE_BITS-1:0]   ing_spill_data;

  // registers and allocator
  logic                   reg_enable_valid;
  logic [STREAM_W-1:0]    reg_enable_stream;
  logic [SLOT_W-1:0]      reg_enable_base;
  logic [WINDOW_W-1:0]    reg_enable_window;
  logic [RING_LOG2_W-1:0] reg_enable_ring_log2;
  logic                   reg_disable_valid;
  logic [STREAM_W-1:0]    reg_disable_stream;
  logic                   reg_spill_enable;
  logic [STREAMS-1:0]     alloc_active;
  logic [STREAMS-1:0]     alloc_draining;
  logic [STREAM_W-1:0]    reg_status_stream;
  logic [WINDOW_W-1:0]    alloc_status_occupancy;
  logic [LINE_W-1:0]      alloc_status_spilled;

  // committed count write-behind
  logic [STREAMS-1:0]     alloc_commit_dirty;
  logic [STREAM_W-1:0]    st_wb_stream;
  logic [LINE_W-1:0]      alloc_wb_prod_count;
  logic [LINE_W-1:0]      alloc_wb_cons_count;

  // stream table ports
  logic                   me_desc_req;
  logic [STREAM_W-1:0]    me_desc_stream;
  logic                   st_desc_grant;
  logic [DRAM_BASE_W-1:0] st_desc_base;
  logic                   reg_st_req;
  logic                   reg_st_bank;
  logic                   reg_st_write;
  logic [4:0]             reg_st_addr;
  logic [45:0]            reg_st_wdata;
  logic                   st_reg_grant;
  logic [45:0]            st_reg_rdata;

  // crossbar requesters
  logic                   me_rwr_valid;
  logic [SLOT_W-1:0]      me_rwr_slot;
  logic                   me_rwr_beat;
  logic [3:0][3:0]        me_rwr_select;
  logic [BEAT_W-1:0]      me_rwr_data;
  logic                   me_rwr_tag_valid;
  logic [1:0]             me_rwr_tag_state;
  logic [STREAM_W-1:0]    me_rwr_stream;
  logic [LINE_W-1:0]      me_rwr_line;
  logic                   me_copy_valid;
  logic [SLOT_W-1:0]      me_copy_slot;
  logic [LINE_BITS-1:0]   me_copy_data;
  logic [1:0]             me_copy_state;
  logic [STREAM_W-1:0]    me_copy_stream;
  logic [LINE_W-1:0]      me_copy_line;
  logic                   xbar_copy_grant;
  logic                   egr_rd_valid;
  logic [SLOT_W-1:0]      egr_rd_slot;
  logic                   xbar_egr_grant;
  logic [LINE_BITS-1:0]   xbar_egr_rdata;
  logic [31:0]            xbar_egr_tag;
  logic                   ing_wr_valid;
  logic [SLOT_W-1:0]      ing_wr_slot;
  logic [LINE_BITS-1:0]   ing_wr_data;
  logic [STREAM_W-1:0]    ing_wr_stream;
  logic [LINE_W-1:0]      ing_wr_line;
  logic                   xbar_ing_grant;

  // bank groups and tag banks
  logic [3:0]             grp_ce;
  logic [3:0]             grp_we;
  logic [3:0][7:0]        grp_addr;
  logic [3:0][BEAT_W-1:0] grp_wdata;
  logic [3:0][BEAT_W-1:0] grp_rdata;
  logic [1:0]             tag_ce;
  logic [1:0]             tag_we;
  logic [1:0][7:0]        tag_addr;
  logic [1:0][31:0]       tag_wdata;
  logic [1:0][31:0]       tag_rdata;
  logic [SLOT_W-1:0]      egr_check_slot;
  logic                   tag_slot_ready;

  // AHB handshake
  logic                   ahb_req;
  logic [11:0]            ahb_addr;
  logic                   ahb_write;
  logic [31:0]            ahb_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   reg_error;

  rbm_ingress #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_ingress (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .core_ready             (core_ready),
    .prod_awid              (prod_awid),
    .prod_awaddr            (prod_awaddr),
    .prod_awlen             (prod_awlen),
    .prod_awsize            (prod_awsize),
    .prod_awburst           (prod_awburst),
    .prod_awvalid           (prod_awvalid),
    .prod_awready           (prod_awready),
    .prod_wdata             (prod_wdata),
    .prod_wstrb             (prod_wstrb),
    .prod_wlast             (prod_wlast),
    .prod_wvalid            (prod_wvalid),
    .prod_wready            (prod_wready),
    .prod_bid               (prod_bid),
    .prod_bresp             (prod_bresp),
    .prod_bvalid            (prod_bvalid),
    .prod_bready            (prod_bready),
    .req_valid              (ing_req_valid),
    .req_stream             (ing_req_stream),
    .req_line               (ing_req_line),
    .alloc_slot_grant       (alloc_prod_slot_grant),
    .alloc_spill_grant      (alloc_prod_spill_grant),
    .alloc_refuse           (alloc_prod_refuse),
    .alloc_slot             (alloc_prod_slot),
    .alloc_entry            (alloc_prod_entry),
    .wr_valid               (ing_wr_valid),
    .wr_slot                (ing_wr_slot),
    .wr_data                (ing_wr_data),
    .wr_stream              (ing_wr_stream),
    .wr_line                (ing_wr_line),
    .wr_grant               (xbar_ing_grant),
    .spill_valid            (ing_spill_valid),
    .spill_entry            (ing_spill_entry),
    .spill_data             (ing_spill_data),
    .stored_valid           (ing_stored_valid),
    .stored_stream          (ing_stored_stream),
    .busy                   (ing_busy),
    .err_valid              (ing_err_valid),
    .err_stream             (ing_err_stream)
  );

  rbm_egress u_egress (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .core_ready             (core_ready),
    .cons_arid              (cons_arid),
    .cons_araddr            (cons_araddr),
    .cons_arlen             (cons_arlen),
    .cons_arsize            (cons_arsize),
    .cons_arburst           (cons_arburst),
    .cons_arvalid           (cons_arvalid),
    .cons_arready           (cons_arready),
    .cons_rid               (cons_rid),
    .cons_rdata             (cons_rdata),
    .cons_rresp             (cons_rresp),
    .cons_rlast             (cons_rlast),
    .cons_rvalid            (cons_rvalid),
    .cons_rready            (cons_rready),
    .req_valid              (egr_req_valid),
    .req_stream             (egr_req_stream),
    .req_line               (egr_req_line),
    .alloc_grant            (alloc_cons_grant),
    .alloc_refuse           (alloc_cons_refuse),
    .alloc_slot             (alloc_cons_slot),
    .check_slot             (egr_check_slot),
    .slot_ready             (tag_slot_ready),
    .rd_valid               (egr_rd_valid),
    .rd_slot                (egr_rd_slot),
    .rd_grant               (xbar_egr_grant),
    .rd_data                (xbar_egr_rdata),
    .rd_tag                 (xbar_egr_tag),
    .release_valid          (egr_release_valid),
    .release_stream         (egr_release_stream),
    .err_valid              (egr_err_valid),
    .err_stream             (egr_err_stream)
  );

  rbm_allocator #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_allocator (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .prod_req_valid         (ing_req_valid),
    .prod_req_stream        (ing_req_stream),
    .prod_req_line          (ing_req_line),
    .prod_slot_grant        (alloc_prod_slot_grant),
    .prod_spill_grant       (alloc_prod_spill_grant),
    .prod_refuse            (alloc_prod_refuse),
    .prod_stream            (alloc_prod_stream),
    .prod_line              (alloc_prod_line),
    .prod_slot              (alloc_prod_slot),
    .prod_entry             (alloc_prod_entry),
    .prod_ring_log2         (alloc_prod_ring_log2),
    .prod_stored_valid      (ing_stored_valid),
    .prod_stored_stream     (ing_stored_stream),
    .cons_req_valid         (egr_req_valid),
    .cons_req_stream        (egr_req_stream),
    .cons_req_line          (egr_req_line),
    .cons_grant             (alloc_cons_grant),
    .cons_refuse            (alloc_cons_refuse),
    .cons_slot              (alloc_cons_slot),
    .release_valid          (egr_release_valid),
    .release_stream         (egr_release_stream),
    .spill_ok               (me_spill_ok),
    .spill_entry            (me_spill_entry),
    .refetch_space          (me_refetch_space),
    .rsv_valid              (alloc_rsv_valid),
    .rsv_stream             (alloc_rsv_stream),
    .rsv_line               (alloc_rsv_line),
    .rsv_slot               (alloc_rsv_slot),
    .rsv_ring_log2          (alloc_rsv_ring_log2),
    .dram_release0_valid    (me_dram_release0_valid),
    .dram_release0_stream   (me_dram_release0_stream),
    .dram_release1_valid    (me_dram_release1_valid),
    .dram_release1_stream   (me_dram_release1_stream),
    .ingress_busy           (ing_busy),
    .engine_busy            (me_busy),
    .drain_valid            (alloc_drain_valid),
    .drain_stream           (alloc_drain_stream),
    .enable_valid           (reg_enable_valid),
    .enable_stream          (reg_enable_stream),
    .enable_base            (reg_enable_base),
    .enable_window          (reg_enable_window),
    .enable_ring_log2       (reg_enable_ring_log2),
    .disable_valid          (reg_disable_valid),
    .disable_stream         (reg_disable_stream),
    .spill_enable           (reg_spill_enable),
    .active                 (alloc_active),
    .draining               (alloc_draining),
    .status_stream          (reg_status_stream),
    .status_occupancy       (alloc_status_occupancy),
    .status_spilled         (alloc_status_spilled),
    .commit_dirty           (alloc_commit_dirty),
    .wb_stream              (st_wb_stream),
    .wb_prod_count          (alloc_wb_prod_count),
    .wb_cons_count          (alloc_wb_cons_count)
  );

  rbm_crossbar u_crossbar (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .rwr_valid              (me_rwr_valid),
    .rwr_slot               (me_rwr_slot),
    .rwr_beat               (me_rwr_beat),
    .rwr_select             (me_rwr_select),
    .rwr_data               (me_rwr_data),
    .rwr_tag_valid          (me_rwr_tag_valid),
    .rwr_tag_state          (me_rwr_tag_state),
    .rwr_stream             (me_rwr_stream),
    .rwr_line               (me_rwr_line),
    .copy_valid             (me_copy_valid),
    .copy_slot              (me_copy_slot),
    .copy_data              (me_copy_data),
    .copy_state             (me_copy_state),
    .copy_stream            (me_copy_stream),
    .copy_line              (me_copy_line),
    .copy_grant             (xbar_copy_grant),
    .rd_valid               (egr_rd_valid),
    .rd_slot                (egr_rd_slot),
    .rd_grant               (xbar_egr_grant),
    .rd_data                (xbar_egr_rdata),
    .rd_tag                 (xbar_egr_tag),
    .wr_valid               (ing_wr_valid),
    .wr_slot                (ing_wr_slot),
    .wr_data                (ing_wr_data),
    .wr_stream              (ing_wr_stream),
    .wr_line                (ing_wr_line),
    .wr_grant               (xbar_ing_grant),
    .grp_ce                 (grp_ce),
    .grp_we                 (grp_we),
    .grp_addr               (grp_addr),
    .grp_wdata              (grp_wdata),
    .grp_rdata              (grp_rdata),
    .tag_ce                 (tag_ce),
    .tag_we                 (tag_we),
    .tag_addr               (tag_addr),
    .tag_wdata              (tag_wdata),
    .tag_rdata              (tag_rdata)
  );

  for (genvar g = 0; g < 4; g++) begin : g_group
    rbm_data_group u_group (
      .clk   (clk),
      .ce    (grp_ce[g]),
      .we    (grp_we[g]),
      .addr  (grp_addr[g]),
      .wdata (grp_wdata[g]),
      .rdata (grp_rdata[g])
    );
  end

  rbm_tag_store u_tag_store (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .tag_ce                 (tag_ce),
    .tag_we                 (tag_we),
    .tag_addr               (tag_addr),
    .tag_wdata              (tag_wdata),
    .tag_rdata              (tag_rdata),
    .clear0_valid           (alloc_prod_slot_grant),
    .clear0_slot            (alloc_prod_slot),
    .clear1_valid           (alloc_rsv_valid),
    .clear1_slot            (alloc_rsv_slot),
    .check_slot             (egr_check_slot),
    .slot_ready             (tag_slot_ready),
    .sweep_done             (tag_sweep_done)
  );

  rbm_stream_table u_stream_table (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .desc_req               (me_desc_req),
    .desc_stream            (me_desc_stream),
    .desc_grant             (st_desc_grant),
    .desc_base              (st_desc_base),
    .reg_req                (reg_st_req),
    .reg_bank               (reg_st_bank),
    .reg_write              (reg_st_write),
    .reg_addr               (reg_st_addr),
    .reg_wdata              (reg_st_wdata),
    .reg_grant              (st_reg_grant),
    .reg_rdata              (st_reg_rdata),
    .commit_dirty           (alloc_commit_dirty),
    .wb_stream              (st_wb_stream),
    .wb_prod_count          (alloc_wb_prod_count),
    .wb_cons_count          (alloc_wb_cons_count),
    .tag_sweep_done         (tag_sweep_done),
    .core_ready             (core_ready)
  );

  rbm_memory_engine #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_memory_engine (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .core_ready             (core_ready),
    .mem_awid               (mem_awid),
    .mem_awaddr             (mem_awaddr),
    .mem_awlen              (mem_awlen),
    .mem_awsize             (mem_awsize),
    .mem_awburst            (mem_awburst),
    .mem_awvalid            (mem_awvalid),
    .mem_awready            (mem_awready),
    .mem_wdata              (mem_wdata),
    .mem_wstrb              (mem_wstrb),
    .mem_wlast              (mem_wlast),
    .mem_wvalid             (mem_wvalid),
    .mem_wready             (mem_wready),
    .mem_bid                (mem_bid),
    .mem_bresp              (mem_bresp),
    .mem_bvalid             (mem_bvalid),
    .mem_bready             (mem_bready),
    .mem_arid               (mem_arid),
    .mem_araddr             (mem_araddr),
    .mem_arlen              (mem_arlen),
    .mem_arsize             (mem_arsize),
    .mem_arburst            (mem_arburst),
    .mem_arvalid            (mem_arvalid),
    .mem_arready            (mem_arready),
    .mem_rid                (mem_rid),
    .mem_rdata              (mem_rdata),
    .mem_rresp              (mem_rresp),
    .mem_rlast              (mem_rlast),
    .mem_rvalid             (mem_rvalid),
    .mem_rready             (mem_rready),
    .spill_grant            (alloc_prod_spill_grant),
    .spill_grant_entry      (alloc_prod_entry),
    .spill_grant_stream     (alloc_prod_stream),
    .spill_grant_line       (alloc_prod_line),
    .spill_grant_ring_log2  (alloc_prod_ring_log2),
    .spill_write_valid      (ing_spill_valid),
    .spill_write_entry      (ing_spill_entry),
    .spill_write_data       (ing_spill_data),
    .spill_ok               (me_spill_ok),
    .spill_entry            (me_spill_entry),
    .rsv_valid              (alloc_rsv_valid),
    .rsv_stream             (alloc_rsv_stream),
    .rsv_line               (alloc_rsv_line),
    .rsv_slot               (alloc_rsv_slot),
    .rsv_ring_log2          (alloc_rsv_ring_log2),
    .refetch_space          (me_refetch_space),
    .dram_release0_valid    (me_dram_release0_valid),
    .dram_release0_stream   (me_dram_release0_stream),
    .dram_release1_valid    (me_dram_release1_valid),
    .dram_release1_stream   (me_dram_release1_stream),
    .busy                   (me_busy),
    .drain_valid            (alloc_drain_valid),
    .drain_stream           (alloc_drain_stream),
    .desc_req               (me_desc_req),
    .desc_stream            (me_desc_stream),
    .desc_grant             (st_desc_grant),
    .desc_base              (st_desc_base),
    .rwr_valid              (me_rwr_valid),
    .rwr_slot               (me_rwr_slot),
    .rwr_beat               (me_rwr_beat),
    .rwr_select             (me_rwr_select),
    .rwr_data               (me_rwr_data),
    .rwr_tag_valid          (me_rwr_tag_valid),
    .rwr_tag_state          (me_rwr_tag_state),
    .rwr_stream             (me_rwr_stream),
    .rwr_line               (me_rwr_line),
    .copy_valid             (me_copy_valid),
    .copy_slot              (me_copy_slot),
    .copy_data              (me_copy_data),
    .copy_state             (me_copy_state),
    .copy_stream            (me_copy_stream),
    .copy_line              (me_copy_line),
    .copy_grant             (xbar_copy_grant),
    .err_valid              (me_err_valid),
    .err_stream             (me_err_stream),
    .err_unknown_id         (me_err_unknown_id)
  );

  rbm_ahb_slave u_ahb_slave (
    .hclk                   (hclk),
    .hrst_n                 (fabric_rst_n),
    .hsel                   (hsel),
    .haddr                  (haddr),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hwdata                 (hwdata),
    .hready                 (hready),
    .hreadyout              (hreadyout),
    .hrdata                 (hrdata),
    .hresp                  (hresp),
    .req                    (ahb_req),
    .req_addr               (ahb_addr),
    .req_write              (ahb_write),
    .req_wdata              (ahb_wdata),
    .ack                    (reg_ack),
    .ack_rdata              (reg_rdata),
    .ack_error              (reg_error),
    .core_ready             (core_ready)
  );

  rbm_registers u_registers (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .core_ready             (core_ready),
    .req                    (ahb_req),
    .req_addr               (ahb_addr),
    .req_write              (ahb_write),
    .req_wdata              (ahb_wdata),
    .ack                    (reg_ack),
    .ack_rdata              (reg_rdata),
    .ack_error              (reg_error),
    .enable_valid           (reg_enable_valid),
    .enable_stream          (reg_enable_stream),
    .enable_base            (reg_enable_base),
    .enable_window          (reg_enable_window),
    .enable_ring_log2       (reg_enable_ring_log2),
    .disable_valid          (reg_disable_valid),
    .disable_stream         (reg_disable_stream),
    .spill_enable           (reg_spill_enable),
    .active                 (alloc_active),
    .draining               (alloc_draining),
    .status_stream          (reg_status_stream),
    .status_occupancy       (alloc_status_occupancy),
    .status_spilled         (alloc_status_spilled),
    .st_req                 (reg_st_req),
    .st_bank                (reg_st_bank),
    .st_write               (reg_st_write),
    .st_addr                (reg_st_addr),
    .st_wdata               (reg_st_wdata),
    .st_grant               (st_reg_grant),
    .st_rdata               (st_reg_rdata),
    .ing_err_valid          (ing_err_valid),
    .ing_err_stream         (ing_err_stream),
    .egr_err_valid          (egr_err_valid),
    .egr_err_stream         (egr_err_stream),
    .me_err_valid           (me_err_valid),
    .me_err_stream          (me_err_stream),
    .me_err_unknown_id      (me_err_unknown_id)
  );

endmodule
