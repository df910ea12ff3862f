// Spill and refetch engine, AXI4 master on the memory port
//
// Spilled lines are written into tracker line buffers by the ingress and sent
// to the stream's DRAM ring with AW and W in grant order, each under the ID
// of its tracker entry, which waits for B. Reservations from the allocator
// wait in a four-place queue, where each one gets its DRAM address from the
// stream table and is searched against the spill entries. A line still in
// its buffer is copied from there, a line that was sent is parked in its
// spill entry and queued again after its B, and any other line is read back
// with an AR whose ID is a newly taken refetch entry, its R beats going
// straight on to the reserved slot.
module rbm_memory_engine
  import rbm_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    core_ready,

  // memory port
  output logic [MEM_ID_W-1:0]     mem_awid,
  output logic [MEM_ADDR_W-1:0]   mem_awaddr,
  output logic [7:0]              mem_awlen,
  output logic [2:0]              mem_awsize,
  output logic [1:0]              mem_awburst,
  output logic                    mem_awvalid,
  input  logic                    mem_awready,
  output logic [BEAT_W-1:0]       mem_wdata,
  output logic [BEAT_W/8-1:0]     mem_wstrb,
  output logic                    mem_wlast,
  output logic                    mem_wvalid,
  input  logic                    mem_wready,
  input  logic [MEM_ID_W-1:0]     mem_bid,
  input  logic [1:0]              mem_bresp,
  input  logic                    mem_bvalid,
  output logic                    mem_bready,
  output logic [MEM_ID_W-1:0]     mem_arid,
  output logic [MEM_ADDR_W-1:0]   mem_araddr,
  output logic [7:0]              mem_arlen,
  output logic [2:0]              mem_arsize,
  output logic [1:0]              mem_arburst,
  output logic                    mem_arvalid,
  input  logic                    mem_arready,
  input  logic [MEM_ID_W-1:0]     mem_rid,
  input  logic [BEAT_W-1:0]       mem_rdata,
  input  logic [1:0]              mem_rresp,
  input  logic                    mem_rlast,
  input  logic                    mem_rvalid,
  output logic                    mem_rready,

  // spill grants from the allocator and spill data from the ingress
  input  logic                    spill_grant,
  input  logic [$clog2(TRACKER_DEPTH + TRACKER_EXTRA_ENTRIES)-1:0] spill_grant_entry,
  input  logic [STREAM_W-1:0]     spill_grant_stream,
  input  logic [LINE_W-1:0]       spill_grant_line,
  input  logic [RING_LOG2_W-1:0]  spill_grant_ring_log2,
  input  logic                    spill_write_valid,
  input  logic [$clog2(TRACKER_DEPTH + TRACKER_EXTRA_ENTRIES)-1:0] spill_write_entry,
  input  logic [LINE_BITS-1:0]    spill_write_data,
  output logic                    spill_ok,
  output logic [$clog2(TRACKER_DEPTH + TRACKER_EXTRA_ENTRIES)-1:0] spill_entry,

  // refetch reservations
  input  logic                    rsv_valid,
  input  logic [STREAM_W-1:0]     rsv_stream,
  input  logic [LINE_W-1:0]       rsv_line,
  input  logic [SLOT_W-1:0]       rsv_slot,
  input  logic [RING_LOG2_W-1:0]  rsv_ring_log2,
  output logic                    refetch_space,

  // DRAM lines given back, streams in use, drain
  output logic                    dram_release0_valid,
  output logic [STREAM_W-1:0]     dram_release0_stream,
  output logic                    dram_release1_valid,
  output logic [STREAM_W-1:0]     dram_release1_stream,
  output logic [STREAMS-1:0]      busy,
  input  logic                    drain_valid,
  input  logic [STREAM_W-1:0]     drain_stream,

  // stream descriptors
  output logic                    desc_req,
  output logic [STREAM_W-1:0]     desc_stream,
  input  logic                    desc_grant,
  input  logic [DRAM_BASE_W-1:0]  desc_base,

  // memory R beats into the window
  output logic                    rwr_valid,
  output logic [SLOT_W-1:0]       rwr_slot,
  output logic                    rwr_beat,
  output logic [3:0][3:0]         rwr_select,
  output logic [BEAT_W-1:0]       rwr_data,
  output logic                    rwr_tag_valid,
  output logic [1:0]              rwr_tag_state,
  output logic [STREAM_W-1:0]     rwr_stream,
  output logic [LINE_W-1:0]       rwr_line,

  // copies from a spill buffer into the window
  output logic                    copy_valid,
  output logic [SLOT_W-1:0]       copy_slot,
  output logic [LINE_BITS-1:0]    copy_data,
  output logic [1:0]              copy_state,
  output logic [STREAM_W-1:0]     copy_stream,
  output logic [LINE_W-1:0]       copy_line,
  input  logic                    copy_grant,

  // error reports
  output logic                    err_valid,
  output logic [STREAM_W-1:0]     err_stream,
  output logic                    err_unknown_id
);

  localparam int DEPTH    = TRACKER_DEPTH;
  localparam int ENTRIES  = DEPTH + TRACKER_EXTRA_ENTRIES;
  localparam int ENTRY_W  = $clog2(ENTRIES);
  localparam int BUFFER_W = $clog2(DEPTH);
  localparam int COUNT_W  = $clog2(DEPTH + 1);
  localparam int QUEUE    = 4;

  function automatic logic [BUFFER_W-1:0] next_buffer(input logic [BUFFER_W-1:0] index);
    return (index == BUFFER_W'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [ENTRY_W-1:0] index);
    logic [ENTRIES-1:0] onehot;
    for (int i = 0; i < ENTRIES; i++) begin
      onehot[i] = (index == ENTRY_W'(i));
    end
    return onehot;
  endfunction

  function automatic logic [DEPTH-1:0] decode_buffer(input logic [BUFFER_W-1:0] index);
    logic [DEPTH-1:0] onehot;
    for (int i = 0; i < DEPTH; i++) begin
      onehot[i] = (index == BUFFER_W'(i));
    end
    return onehot;
  endfunction

  // the line number bits that give the place in the DRAM ring
  function automatic logic [LINE_W-1:0] ring_mask(input logic [RING_LOG2_W-1:0] ring_log2);
    logic [LINE_W-1:0] mask;
    for (int b = 0; b < LINE_W; b++) begin
      mask[b] = (RING_LOG2_W'(b) < ring_log2);
    end
    return mask;
  endfunction

  // fixed burst fields
  assign mem_awlen   = 8'd1;
  assign mem_awsize  = 3'd5;
  assign mem_awburst = 2'b01;
  assign mem_arlen   = 8'd1;
  assign mem_arsize  = 3'd5;
  assign mem_arburst = 2'b01;
  assign mem_wstrb   = '1;

  // responses accepted from the end of the sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_bready <= 1'b0;
      mem_rready <= 1'b0;
    end else begin
      mem_bready <= core_ready;
      mem_rready <= core_ready;
    end
  end

  // B and R registered at the pins
  logic                 b_in_valid;
  logic [MEM_ID_W-1:0]  b_in_id;
  logic [1:0]           b_in_resp;
  logic                 r_in_valid;
  logic [MEM_ID_W-1:0]  r_in_id;
  logic [BEAT_W-1:0]    r_in_data;
  logic [1:0]           r_in_resp;
  logic                 r_in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_in_valid <= 1'b0;
      r_in_valid <= 1'b0;
    end else begin
      b_in_valid <= mem_bvalid & mem_bready;
      r_in_valid <= mem_rvalid & mem_rready;
    end
  end

  always_ff @(posedge clk) begin
    b_in_id   <= mem_bid;
    b_in_resp <= mem_bresp;
    r_in_id   <= mem_rid;
    r_in_data <= mem_rdata;
    r_in_resp <= mem_rresp;
    r_in_last <= mem_rlast;
  end

  // tracker
  logic                   b_known;
  logic [STREAM_W-1:0]    b_stream;
  logic                   r_known;
  logic                   r_last;
  logic                   r_error;
  logic                   r_tag_error;
  logic [STREAM_W-1:0]    r_stream;
  logic [LINE_W-1:0]      r_line;
  logic [SLOT_W-1:0]      r_slot;
  logic                   refetch_take;
  logic                   refetch_take_offered;
  logic [ENTRY_W-1:0]     refetch_take_entry;
  logic [STREAM_W-1:0]    head_stream;
  logic [LINE_W-1:0]      head_line;
  logic                   queue_pop;
  logic                   iss_load;
  logic [SLOT_W-1:0]      head_slot;
  logic                   again_valid;
  logic [STREAM_W-1:0]    again_stream;
  logic [LINE_W-1:0]      again_line;
  logic [SLOT_W-1:0]      again_slot;
  logic [RING_LOG2_W-1:0] again_ring_log2;
  logic                   again_take;
  logic [ENTRIES-1:0]     search_match;
  logic                   search_waits;
  logic [BUFFER_W-1:0]    search_buffer;
  logic [ENTRIES-1:0]     copy_sel;
  logic                   copy_done;
  logic                   copy_filled;
  logic                   copy_failed;
  logic [ENTRIES-1:0]     send_sel;
  logic                   send_ready;
  logic [ENTRY_W-1:0]     field_entry;
  logic [STREAM_W-1:0]    field_stream;
  logic [LINE_W-1:0]      field_line;
  logic [RING_LOG2_W-1:0] field_ring_log2;
  logic [DEPTH-1:0]       read_sel;
  logic [BUFFER_W-1:0]    order_tail;
  logic                   buffer_room;
  logic [LINE_BITS-1:0]   read_data;
  logic                   discard_enable;
  logic                   refetch_free;
  logic [ENTRY_W-1:0]     refetch_entry;
  logic [STREAMS-1:0]     tracker_busy;
  logic                   w_sent;
  logic [ENTRY_W-1:0]     w_entry;
  logic                   iss_valid;
  logic [STREAM_W-1:0]    iss_stream;
  logic [ENTRY_W-1:0]     aw_cur_entry;
  logic [STREAM_W-1:0]    aw_cur_stream;
  logic [LINE_W-1:0]      aw_cur_offset;
  logic [LINE_W-1:0]      aw_cur_mask;
  logic                   aw_cur_move;
  logic                   alias_match;
  logic [LINE_W-1:0]      iss_line;
  logic [SLOT_W-1:0]      iss_slot;

  // A beat whose last flag disagrees with the entry's beat count marks the line.
  assign r_error = (|r_in_resp) | (r_in_last != r_last);

  rbm_tracker #(
    .DEPTH (DEPTH)
  ) u_tracker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .spill_take_valid     (spill_grant),
    .spill_take_entry     (spill_grant_entry),
    .spill_take_stream    (spill_grant_stream),
    .spill_take_line      (spill_grant_line),
    .spill_take_ring_log2 (spill_grant_ring_log2),
    .fill_valid           (spill_write_valid),
    .fill_entry           (spill_write_entry),
    .fill_buffer          (order_tail),
    .fill_data            (spill_write_data),
    .aw_sent_valid        (aw_cur_move),
    .aw_sent_entry        (aw_cur_entry),
    .w_sent_valid         (w_sent),
    .w_sent_entry         (w_entry),
    .b_valid              (b_in_valid),
    .b_id                 (b_in_id),
    .b_error              (|b_in_resp),
    .b_known              (b_known),
    .b_stream             (b_stream),
    .refetch_take_valid   (refetch_take),
    .refetch_take_offered (refetch_take_offered),
    .refetch_take_entry   (refetch_take_entry),
    .refetch_take_stream  (iss_stream),
    .refetch_take_line    (iss_line),
    .refetch_take_slot    (iss_slot),
    .ar_sent_valid        (mem_arvalid & mem_arready),
    .ar_sent_entry        (mem_arid[ENTRY_W-1:0]),
    .r_valid              (r_in_valid),
    .r_id                 (r_in_id),
    .r_error              (r_error),
    .r_known              (r_known),
    .r_last               (r_last),
    .r_tag_error          (r_tag_error),
    .r_stream             (r_stream),
    .r_line               (r_line),
    .r_slot               (r_slot),
    .search_stream        (head_stream),
    .search_line          (head_line),
    .search_slot          (head_slot),
    .search_commit        (queue_pop),
    .search_match         (search_match),
    .search_waits         (search_waits),
    .search_buffer        (search_buffer),
    .again_valid          (again_valid),
    .again_stream         (again_stream),
    .again_line           (again_line),
    .again_slot           (again_slot),
    .again_ring_log2      (again_ring_log2),
    .again_take           (again_take),
    .alias_stream         (aw_cur_stream),
    .alias_offset         (aw_cur_offset),
    .alias_mask           (aw_cur_mask),
    .alias_match          (alias_match),
    .copy_sel             (copy_sel),
    .copy_done            (copy_done),
    .copy_filled          (copy_filled),
    .copy_failed          (copy_failed),
    .send_sel             (send_sel),
    .send_ready           (send_ready),
    .field_entry          (field_entry),
    .field_stream         (field_stream),
    .field_line           (field_line),
    .field_ring_log2      (field_ring_log2),
    .read_sel             (read_sel),
    .read_data            (read_data),
    .drain_valid          (drain_valid),
    .drain_stream         (drain_stream),
    .discard_enable       (discard_enable),
    .buffer_room          (buffer_room),
    .spill_ok             (spill_ok),
    .spill_entry          (spill_entry),
    .refetch_free         (refetch_free),
    .refetch_entry        (refetch_entry),
    .release_valid        (dram_release1_valid),
    .release_stream       (dram_release1_stream),
    .busy                 (tracker_busy)
  );

  // R beats into the window
  // The beat is registered once more before the crossbar, which keeps the
  // tracker lookup out of the group arbitration. The entry is freed in the
  // cycle the last beat leaves the pin register.
  logic r_take;
  logic rwr_clk;

  assign r_take = r_in_valid & r_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rwr_valid            <= 1'b0;
      rwr_tag_valid        <= 1'b0;
      dram_release0_valid  <= 1'b0;
    end else begin
      rwr_valid            <= r_take;
      rwr_tag_valid        <= r_take & r_last;
      dram_release0_valid  <= r_take & r_last;
    end
  end

  always_ff @(posedge clk) begin
    rwr_slot             <= r_slot;
    rwr_beat             <= r_last;
    rwr_tag_state        <= r_tag_error ? TAG_ERROR : TAG_READY;
    rwr_stream           <= r_stream;
    rwr_line             <= r_line;
    dram_release0_stream <= r_stream;
  end

  // The group that takes the beat, one copy for each bank of each group.
  // The copies are kept apart in synthesis, so that each can sit beside
  // its bank's write data instead of one net crossing the core.
  for (genvar g = 0; g < 4; g++) begin : g_rwr_group
    localparam int SIDE = g / 2;
    localparam int BEAT = g % 2;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic select;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          select <= 1'b0;
        end else begin
          select <= r_take & (r_slot[0] == SIDE[0]) & (r_last == BEAT[0]);
        end
      end

      assign rwr_select[g][b] = select;
    end
  end

  rbm_clock_gate u_rwr_gate (
    .clk         (clk),
    .enable      (r_in_valid),
    .test_enable (scan_en),
    .gated_clk   (rwr_clk)
  );

  always_ff @(posedge rwr_clk) begin
    rwr_data <= r_in_data;
  end

  // spill send order
  // Place k of the send order also names line buffer k, so buffers are taken
  // in grant order and sent in that order.
  logic [ENTRY_W-1:0]  send_order [DEPTH];
  logic [BUFFER_W-1:0] order_aw;
  logic [BUFFER_W-1:0] order_w;
  logic [COUNT_W-1:0]  aw_waiting;
  logic [COUNT_W-1:0]  w_waiting;
  logic                aw_pick_load;
  logic                w_cur_load;

  always_ff @(posedge clk) begin
    if (spill_grant) begin
      send_order[order_tail] <= spill_grant_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_tail <= '0;
      order_aw   <= '0;
      order_w    <= '0;
      aw_waiting <= '0;
      w_waiting  <= '0;
    end else begin
      if (spill_grant) begin
        order_tail <= next_buffer(order_tail);
      end
      if (aw_pick_load) begin
        order_aw <= next_buffer(order_aw);
      end
      if (w_cur_load) begin
        order_w <= next_buffer(order_w);
      end
      aw_waiting <= aw_waiting + COUNT_W'(spill_grant) - COUNT_W'(aw_pick_load);
      w_waiting  <= w_waiting + COUNT_W'(spill_grant) - COUNT_W'(w_cur_load);
    end
  end

  // AW pipeline: pick, fields, descriptor read, address
  logic                   aw_pick_valid;
  logic [ENTRY_W-1:0]     aw_pick_entry;
  logic                   aw_cur_valid;
  logic                   aw_pick_move;
  logic                   aw_pick_direct;
  logic                   aw_desc_req;
  logic                   aw_cur_fresh;
  logic                   aw_conflict;
  logic                   queue_alias;
  logic                   desc_pick_aw;

  // descriptor read in flight, and the address it gives
  logic                   desc_wait_valid;
  logic                   desc_wait_aw;
  logic [1:0]             desc_wait_place;
  logic [ENTRY_W-1:0]     desc_wait_entry;
  logic [LINE_W-1:0]      desc_wait_offset;
  logic [DRAM_BASE_W-1:0] desc_address;

  // AW output register and its spare
  logic                   aw_spare_valid;
  logic [ENTRY_W-1:0]     aw_spare_entry;
  logic [DRAM_BASE_W-1:0] aw_spare_address;
  logic [DRAM_BASE_W-1:0] aw_out_address;
  logic                   aw_load;

  // A grant that finds the send order empty goes straight to the pick stage.
  assign aw_cur_move    = aw_cur_valid & desc_grant & desc_pick_aw;
  assign aw_pick_move   = aw_pick_valid & (~aw_cur_valid | aw_cur_move);
  assign aw_pick_direct = (aw_waiting == '0);
  assign aw_pick_load   = (~aw_pick_direct | spill_grant) & (~aw_pick_valid | aw_pick_move);
  assign field_entry    = aw_pick_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_pick_valid <= 1'b0;
      aw_cur_valid  <= 1'b0;
    end else begin
      if (aw_pick_load) begin
        aw_pick_valid <= 1'b1;
      end else if (aw_pick_move) begin
        aw_pick_valid <= 1'b0;
      end
      if (aw_pick_move) begin
        aw_cur_valid <= 1'b1;
      end else if (aw_cur_move) begin
        aw_cur_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_pick_load) begin
      aw_pick_entry <= aw_pick_direct ? spill_grant_entry : send_order[order_aw];
    end
    if (aw_pick_move) begin
      aw_cur_entry  <= aw_pick_entry;
      aw_cur_stream <= field_stream;
      aw_cur_mask   <= ring_mask(field_ring_log2);
      aw_cur_offset <= field_line & ring_mask(field_ring_log2);
    end
  end

  // Only one address may be on its way to the AW registers, so the output
  // register and its spare can always take it when it arrives.
  assign aw_desc_req = aw_cur_valid & ~aw_cur_fresh & ~aw_conflict
                     & ~(desc_wait_valid & desc_wait_aw) & ~aw_spare_valid;

  // refetch queue
  logic [QUEUE-1:0]       rq_valid;
  logic [QUEUE-1:0]       rq_requested;
  logic [QUEUE-1:0]       rq_addressed;
  logic [STREAM_W-1:0]    rq_stream  [QUEUE];
  logic [LINE_W-1:0]      rq_line    [QUEUE];
  logic [SLOT_W-1:0]      rq_slot    [QUEUE];
  logic [LINE_W-1:0]      rq_offset  [QUEUE];
  logic [DRAM_BASE_W-1:0] rq_address [QUEUE];
  logic [1:0]             rq_head;
  logic [1:0]             rq_tail;
  logic [1:0]             rq_fill;
  logic [2:0]             rq_count;
  logic [2:0]             rq_count_next;
  logic                   rq_desc_req;
  logic                   head_ready;
  logic                   rq_desc_grant;
  logic                   rq_address_valid;

  // descriptor port, the two requesters in turn
  logic desc_last_aw;

  assign rq_desc_req  = rq_valid[rq_fill] & ~rq_requested[rq_fill];
  assign desc_pick_aw = aw_desc_req & (~rq_desc_req | ~desc_last_aw);
  assign desc_req     = aw_desc_req | rq_desc_req;
  assign desc_stream  = desc_pick_aw ? aw_cur_stream : rq_stream[rq_fill];
  assign rq_desc_grant = desc_grant & ~desc_pick_aw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_last_aw    <= 1'b0;
      desc_wait_valid <= 1'b0;
      desc_wait_aw    <= 1'b0;
    end else begin
      if (desc_grant) begin
        desc_last_aw <= desc_pick_aw;
      end
      desc_wait_valid <= desc_grant;
      desc_wait_aw    <= desc_pick_aw;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_grant) begin
      desc_wait_place  <= rq_fill;
      desc_wait_entry  <= aw_cur_entry;
      desc_wait_offset <= desc_pick_aw ? aw_cur_offset : rq_offset[rq_fill];
    end
  end

  // The descriptor arrives straight from the SRAM, so the addition is the
  // only logic between the macro output and the address registers.
  assign desc_address     = desc_base + DRAM_BASE_W'(desc_wait_offset);
  assign aw_load          = desc_wait_valid & desc_wait_aw;
  assign rq_address_valid = desc_wait_valid & ~desc_wait_aw;

  // AW registers
  logic aw_out_free;

  assign aw_out_free = ~mem_awvalid | mem_awready;
  assign mem_awaddr  = {aw_out_address, 6'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_awvalid    <= 1'b0;
      mem_awid       <= '0;
      aw_spare_valid <= 1'b0;
    end else if (aw_out_free) begin
      if (aw_spare_valid) begin
        mem_awvalid    <= 1'b1;
        mem_awid       <= MEM_ID_W'(aw_spare_entry);
        aw_spare_valid <= 1'b0;
      end else begin
        mem_awvalid <= aw_load;
        if (aw_load) begin
          mem_awid <= MEM_ID_W'(desc_wait_entry);
        end
      end
    end else if (aw_load) begin
      aw_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_out_free) begin
      if (aw_spare_valid) begin
        aw_out_address <= aw_spare_address;
      end else if (aw_load) begin
        aw_out_address <= desc_address;
      end
    end else if (aw_load) begin
      aw_spare_entry   <= desc_wait_entry;
      aw_spare_address <= desc_address;
    end
  end

  // earlier transfers to the same DRAM address
  // Releases of DRAM lines can come out of line order, so the allocator's
  // count alone does not keep a spill off a DRAM line that an older
  // reservation has yet to read, or that an older spill is still writing.
  // The AW waits until no such transfer is queued or in flight. The check
  // is registered, which holds because the set of older transfers only
  // shrinks once the spill is granted.

  always_comb begin
    queue_alias = iss_valid & (iss_stream == aw_cur_stream)
                & ((iss_line & aw_cur_mask) == aw_cur_offset);
    for (int p = 0; p < QUEUE; p++) begin
      queue_alias = queue_alias | (rq_valid[p] & (rq_stream[p] == aw_cur_stream)
                  & ((rq_line[p] & aw_cur_mask) == aw_cur_offset));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_conflict  <= 1'b0;
      aw_cur_fresh <= 1'b0;
    end else begin
      aw_conflict  <= alias_match | queue_alias;
      aw_cur_fresh <= aw_pick_move;
    end
  end

  // refetch queue places
  // A parked reservation comes back behind the allocator's push of the same
  // cycle. It takes a place only while one stays free beyond it, since the
  // allocator may already have decided a reservation on the space of this
  // cycle, which arrives in the next.
  logic       queue_push;
  logic [1:0] again_place;

  assign queue_push    = rsv_valid;
  assign again_take    = again_valid & (rq_count + 3'(queue_push) <= 3'd2);
  assign again_place   = rq_tail + 2'(queue_push);
  assign head_ready    = rq_valid[rq_head] & rq_addressed[rq_head];
  assign head_stream   = rq_stream[rq_head];
  assign head_line     = rq_line[rq_head];
  assign head_slot     = rq_slot[rq_head];
  assign rq_count_next = rq_count + 3'(queue_push) + 3'(again_take) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid      <= '0;
      rq_requested  <= '0;
      rq_addressed  <= '0;
      rq_head       <= '0;
      rq_tail       <= '0;
      rq_fill       <= '0;
      rq_count      <= '0;
      refetch_space <= 1'b0;
    end else begin
      if (queue_push) begin
        rq_valid[rq_tail]     <= 1'b1;
        rq_requested[rq_tail] <= 1'b0;
        rq_addressed[rq_tail] <= 1'b0;
      end
      if (again_take) begin
        rq_valid[again_place]     <= 1'b1;
        rq_requested[again_place] <= 1'b0;
        rq_addressed[again_place] <= 1'b0;
      end
      rq_tail <= rq_tail + 2'(queue_push) + 2'(again_take);
      if (rq_desc_grant) begin
        rq_requested[rq_fill] <= 1'b1;
        rq_fill               <= rq_fill + 1'b1;
      end
      if (rq_address_valid) begin
        rq_addressed[desc_wait_place] <= 1'b1;
      end
      if (queue_pop) begin
        rq_valid[rq_head] <= 1'b0;
        rq_head           <= rq_head + 1'b1;
      end
      rq_count      <= rq_count_next;
      refetch_space <= (rq_count_next <= 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      rq_stream[rq_tail] <= rsv_stream;
      rq_line[rq_tail]   <= rsv_line;
      rq_slot[rq_tail]   <= rsv_slot;
      rq_offset[rq_tail] <= rsv_line & ring_mask(rsv_ring_log2);
    end
    if (again_take) begin
      rq_stream[again_place] <= again_stream;
      rq_line[again_place]   <= again_line;
      rq_slot[again_place]   <= again_slot;
      rq_offset[again_place] <= again_line & ring_mask(again_ring_log2);
    end
    if (rq_address_valid) begin
      rq_address[desc_wait_place] <= desc_address;
    end
  end

  // issue stage: the search result of the popped reservation, registered
  logic [ENTRIES-1:0]     iss_match;
  logic                   iss_hit;
  logic [BUFFER_W-1:0]    iss_buffer;
  logic [DRAM_BASE_W-1:0] iss_address;
  logic                   iss_to_copy;
  logic                   iss_ar_ready;
  logic                   iss_to_ar_offered;
  logic                   iss_to_ar_handed;
  logic                   iss_move_early;
  logic                   handover_valid;
  logic                   ar_take;
  logic [ENTRY_W-1:0]     ar_take_entry;
  logic                   cj_valid;
  logic                   ar_spare_valid;

  // handover of an entry freed by its last R beat
  // A waiting AR takes the ID of the last beat in the R registers, so the
  // entry carries its next AR in the following cycle. The queue pops only on
  // the registered conditions to keep these paths short.
  assign handover_valid = r_take & r_last;

  assign iss_to_copy        = iss_valid & iss_hit & ~cj_valid;
  assign iss_ar_ready       = iss_valid & ~iss_hit & ~ar_spare_valid;
  assign iss_to_ar_offered  = iss_ar_ready & refetch_free;
  assign iss_to_ar_handed   = iss_ar_ready & ~refetch_free & handover_valid;
  assign iss_move_early     = iss_to_copy | iss_to_ar_offered;
  assign iss_load           = head_ready & ~search_waits & (~iss_valid | iss_move_early);
  assign queue_pop          = iss_load | (head_ready & search_waits);

  assign ar_take       = iss_to_ar_offered | iss_to_ar_handed;
  assign ar_take_entry = refetch_take_entry;

  assign refetch_take         = iss_to_ar_offered | iss_to_ar_handed;
  assign refetch_take_offered = iss_to_ar_offered;
  assign refetch_take_entry   = iss_to_ar_offered ? refetch_entry : r_in_id[ENTRY_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
    end else begin
      if (iss_load) begin
        iss_valid <= 1'b1;
      end else if (iss_move_early | iss_to_ar_handed) begin
        iss_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iss_load) begin
      iss_match   <= search_match;
      iss_hit     <= |search_match;
      iss_buffer  <= search_buffer;
      iss_stream  <= rq_stream[rq_head];
      iss_line    <= rq_line[rq_head];
      iss_slot    <= rq_slot[rq_head];
      iss_address <= rq_address[rq_head];
    end
  end

  // AR registers
  // The address registers load whenever an AR is ready, taken or not, which
  // keeps the handover off their enables.
  logic                   ar_out_free;
  logic [ENTRY_W-1:0]     ar_spare_entry;
  logic [DRAM_BASE_W-1:0] ar_spare_address;
  logic [DRAM_BASE_W-1:0] ar_out_address;

  assign ar_out_free = ~mem_arvalid | mem_arready;
  assign mem_araddr  = {ar_out_address, 6'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_arvalid    <= 1'b0;
      mem_arid       <= '0;
      ar_spare_valid <= 1'b0;
    end else if (ar_out_free) begin
      if (ar_spare_valid) begin
        mem_arvalid    <= 1'b1;
        mem_arid       <= MEM_ID_W'(ar_spare_entry);
        ar_spare_valid <= 1'b0;
      end else begin
        mem_arvalid <= ar_take;
        if (ar_take) begin
          mem_arid <= MEM_ID_W'(ar_take_entry);
        end
      end
    end else if (ar_take) begin
      ar_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_out_free) begin
      if (ar_spare_valid) begin
        ar_out_address <= ar_spare_address;
      end else if (iss_ar_ready) begin
        ar_out_address <= iss_address;
      end
    end else if (iss_ar_ready) begin
      ar_spare_entry   <= ar_take_entry;
      ar_spare_address <= iss_address;
    end
  end

  // copy job: one line copied at a time from a spill buffer
  localparam logic [1:0] COPY_WAIT = 2'd0;
  localparam logic [1:0] COPY_READ = 2'd1;
  localparam logic [1:0] COPY_SHOW = 2'd2;

  logic [1:0]           cj_phase;
  logic [BUFFER_W-1:0]  cj_buffer;
  logic [SLOT_W-1:0]    cj_slot;
  logic [STREAM_W-1:0]  cj_stream;
  logic [LINE_W-1:0]    cj_line;
  logic                 read_busy;
  logic                 read_to_copy;
  logic [ENTRY_W-1:0]   read_entry;
  logic                 copy_read_start;
  logic                 copy_capture;
  logic                 copy_clk;

  assign copy_read_start = cj_valid & (cj_phase == COPY_WAIT) & copy_filled & ~read_busy;
  assign copy_capture    = read_busy & read_to_copy;
  assign copy_done       = copy_valid & copy_grant;
  assign copy_state      = copy_failed ? TAG_ERROR : TAG_READY;
  assign copy_slot       = cj_slot;
  assign copy_stream     = cj_stream;
  assign copy_line       = cj_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cj_valid   <= 1'b0;
      cj_phase   <= COPY_WAIT;
      copy_valid <= 1'b0;
    end else begin
      if (iss_to_copy) begin
        cj_valid <= 1'b1;
        cj_phase <= COPY_WAIT;
      end else if (copy_read_start) begin
        cj_phase <= COPY_READ;
      end else if (copy_capture) begin
        cj_phase   <= COPY_SHOW;
        copy_valid <= 1'b1;
      end else if (copy_done) begin
        cj_valid   <= 1'b0;
        copy_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iss_to_copy) begin
      copy_sel  <= iss_match;
      cj_buffer <= iss_buffer;
      cj_slot   <= iss_slot;
      cj_stream <= iss_stream;
      cj_line   <= iss_line;
    end
  end

  rbm_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_capture),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= read_data;
  end

  // W channel: next entry in send order
  logic                w_cur_valid;
  logic [ENTRY_W-1:0]  w_cur_entry;
  logic [BUFFER_W-1:0] w_cur_buffer;
  logic                w_read_start;
  logic                w_capture;
  logic                w_beat0_done;
  logic                w_low_clk;
  logic                w_high_clk;
  logic [BEAT_W-1:0]   w_high;

  assign send_sel     = decode(w_cur_entry);
  assign w_read_start = w_cur_valid & send_ready & ~read_busy & ~(cj_valid & (cj_phase == COPY_WAIT) & copy_filled);
  assign w_cur_load   = (w_waiting != '0) & (~w_cur_valid | w_read_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_cur_valid <= 1'b0;
    end else if (w_cur_load) begin
      w_cur_valid <= 1'b1;
    end else if (w_read_start) begin
      w_cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_cur_load) begin
      w_cur_entry  <= send_order[order_w];
      w_cur_buffer <= order_w;
    end
  end

  // buffer read port: select in one cycle, capture in the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy    <= 1'b0;
      read_to_copy <= 1'b0;
      read_sel     <= '0;
    end else if (copy_read_start) begin
      read_busy    <= 1'b1;
      read_to_copy <= 1'b1;
      read_sel     <= decode_buffer(cj_buffer);
    end else if (w_read_start) begin
      read_busy    <= 1'b1;
      read_to_copy <= 1'b0;
      read_sel     <= decode_buffer(w_cur_buffer);
    end else if (copy_capture | w_capture) begin
      read_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_read_start) begin
      read_entry <= w_cur_entry;
    end
  end

  // W registers: the low half drives the pins, the high half follows
  assign w_capture    = read_busy & ~read_to_copy & (~mem_wvalid | (mem_wlast & mem_wready));
  assign w_beat0_done = mem_wvalid & ~mem_wlast & mem_wready;
  assign w_sent       = mem_wvalid & mem_wlast & mem_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wvalid <= 1'b0;
      mem_wlast  <= 1'b0;
      w_entry    <= '0;
    end else if (w_capture) begin
      mem_wvalid <= 1'b1;
      mem_wlast  <= 1'b0;
      w_entry    <= read_entry;
    end else if (w_beat0_done) begin
      mem_wlast <= 1'b1;
    end else if (w_sent) begin
      mem_wvalid <= 1'b0;
      mem_wlast  <= 1'b0;
    end
  end

  rbm_clock_gate u_w_low_gate (
    .clk         (clk),
    .enable      (w_capture | w_beat0_done),
    .test_enable (scan_en),
    .gated_clk   (w_low_clk)
  );

  rbm_clock_gate u_w_high_gate (
    .clk         (clk),
    .enable      (w_capture),
    .test_enable (scan_en),
    .gated_clk   (w_high_clk)
  );

  // The gated clock carries mem_wready, so the select reads state only: the
  // clock fires on a capture while W is idle or on its last beat, and on the
  // first beat's acceptance otherwise. This keeps the ready port off the 256
  // data selects.
  logic w_low_from_read;

  assign w_low_from_read = ~mem_wvalid | mem_wlast;

  always_ff @(posedge w_low_clk) begin
    mem_wdata <= w_low_from_read ? read_data[BEAT_W-1:0] : w_high;
  end

  always_ff @(posedge w_high_clk) begin
    w_high <= read_data[LINE_BITS-1:BEAT_W];
  end

  // line buffers given back
  // A buffer comes back once its line has been sent, in send order, but not
  // while a copy of that line is on its way to the window.
  logic [BUFFER_W-1:0] order_free;
  logic [COUNT_W-1:0]  buffers_used;
  logic [COUNT_W-1:0]  buffers_sent;
  logic [COUNT_W-1:0]  buffers_used_next;
  logic [COUNT_W:0]    buffers_offered;
  logic                copy_holds;
  logic                give_back;

  assign copy_holds        = (iss_valid & iss_hit & (iss_buffer == order_free))
                           | (cj_valid & (cj_buffer == order_free));
  assign give_back         = (buffers_sent != '0) & ~copy_holds;
  assign buffers_used_next = buffers_used + COUNT_W'(spill_grant) - COUNT_W'(give_back);

  // the spill offered now may still take a buffer in the next cycle
  assign buffers_offered = {1'b0, buffers_used_next} + {{COUNT_W{1'b0}}, spill_ok};
  assign buffer_room     = (buffers_offered < (COUNT_W + 1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_free   <= '0;
      buffers_used <= '0;
      buffers_sent <= '0;
    end else begin
      if (give_back) begin
        order_free <= next_buffer(order_free);
      end
      buffers_used <= buffers_used_next;
      buffers_sent <= buffers_sent + COUNT_W'(w_sent) - COUNT_W'(give_back);
    end
  end

  // drain
  // Failed entries of a drained stream are dropped only after every
  // reservation that was queued at the drain has been searched, since one of
  // them may still be for a line held by such an entry.
  logic [2:0] discard_wait;

  assign discard_enable = (discard_wait == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_wait <= '0;
    end else if (drain_valid) begin
      discard_wait <= rq_count_next;
    end else if (queue_pop & ~discard_enable) begin
      discard_wait <= discard_wait - 1'b1;
    end
  end

  // streams in use
  logic [STREAMS-1:0] pending_busy;

  always_comb begin
    pending_busy = '0;
    for (int p = 0; p < QUEUE; p++) begin
      if (rq_valid[p]) begin
        pending_busy[rq_stream[p]] = 1'b1;
      end
    end
    if (iss_valid) begin
      pending_busy[iss_stream] = 1'b1;
    end
    if (cj_valid) begin
      pending_busy[cj_stream] = 1'b1;
    end
    if (rsv_valid) begin
      pending_busy[rsv_stream] = 1'b1;
    end
    if (spill_grant) begin
      pending_busy[spill_grant_stream] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= tracker_busy | pending_busy;
    end
  end

  // error reports, one stream a cycle
  logic [STREAMS-1:0] err_pending;
  logic [STREAMS-1:0] err_set;
  logic [STREAMS-1:0] err_pick;

  always_comb begin
    err_set = err_pending;
    if (b_in_valid & b_known & (|b_in_resp)) begin
      err_set[b_stream] = 1'b1;
    end
    if (r_take & r_error) begin
      err_set[r_stream] = 1'b1;
    end
    err_pick = err_set & ~(err_set - 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_pending    <= '0;
      err_valid      <= 1'b0;
      err_stream     <= '0;
      err_unknown_id <= 1'b0;
    end else begin
      err_pending    <= err_set & ~err_pick;
      err_valid      <= |err_set;
      err_unknown_id <= (b_in_valid & ~b_known) | (r_in_valid & ~r_known);
      for (int s = 0; s < STREAMS; s++) begin
        if (err_pick[s]) begin
          err_stream <= STREAM_W'(s);
        end
      end
    end
  end

endmodule
