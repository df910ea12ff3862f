// Ring allocator
//
// Holds the record of every stream in flops and answers one producer line,
// one consumer line and one refetch candidate each cycle. Each stream decides
// its own events from the one-hot request decodes and its own registered
// flags, and selects its next record from values computed ahead of those
// events, so no 16-way select lies between the record flops. Only the
// registered answers select a stream, and they read registered values.
module rbm_allocator
  import rbm_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32,
  localparam int ENTRY_W = $clog2(TRACKER_DEPTH + TRACKER_EXTRA_ENTRIES)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // producer lines
  input  logic                        prod_req_valid,
  input  logic [STREAM_W-1:0]         prod_req_stream,
  input  logic [LINE_W-1:0]           prod_req_line,
  output logic                        prod_slot_grant,
  output logic                        prod_spill_grant,
  output logic                        prod_refuse,
  output logic [STREAM_W-1:0]         prod_stream,
  output logic [LINE_W-1:0]           prod_line,
  output logic [SLOT_W-1:0]           prod_slot,
  output logic [ENTRY_W-1:0]          prod_entry,
  output logic [RING_LOG2_W-1:0]      prod_ring_log2,
  input  logic                        prod_stored_valid,
  input  logic [STREAM_W-1:0]         prod_stored_stream,

  // consumer lines
  input  logic                        cons_req_valid,
  input  logic [STREAM_W-1:0]         cons_req_stream,
  input  logic [LINE_W-1:0]           cons_req_line,
  output logic                        cons_grant,
  output logic                        cons_refuse,
  output logic [SLOT_W-1:0]           cons_slot,
  input  logic                        release_valid,
  input  logic [STREAM_W-1:0]         release_stream,

  // memory engine
  input  logic                        spill_ok,
  input  logic [ENTRY_W-1:0]          spill_entry,
  input  logic                        refetch_space,
  output logic                        rsv_valid,
  output logic [STREAM_W-1:0]         rsv_stream,
  output logic [LINE_W-1:0]           rsv_line,
  output logic [SLOT_W-1:0]           rsv_slot,
  output logic [RING_LOG2_W-1:0]      rsv_ring_log2,
  input  logic                        dram_release0_valid,
  input  logic [STREAM_W-1:0]         dram_release0_stream,
  input  logic                        dram_release1_valid,
  input  logic [STREAM_W-1:0]         dram_release1_stream,
  input  logic [STREAMS-1:0]          ingress_busy,
  input  logic [STREAMS-1:0]          engine_busy,
  output logic                        drain_valid,
  output logic [STREAM_W-1:0]         drain_stream,

  // registers
  input  logic                        enable_valid,
  input  logic [STREAM_W-1:0]         enable_stream,
  input  logic [SLOT_W-1:0]           enable_base,
  input  logic [WINDOW_W-1:0]         enable_window,
  input  logic [RING_LOG2_W-1:0]      enable_ring_log2,
  input  logic                        disable_valid,
  input  logic [STREAM_W-1:0]         disable_stream,
  input  logic                        spill_enable,
  output logic [STREAMS-1:0]          active,
  output logic [STREAMS-1:0]          draining,
  input  logic [STREAM_W-1:0]         status_stream,
  output logic [WINDOW_W-1:0]         status_occupancy,
  output logic [LINE_W-1:0]           status_spilled,

  // committed count write-behind
  output logic [STREAMS-1:0]          commit_dirty,
  input  logic [STREAM_W-1:0]         wb_stream,
  output logic [LINE_W-1:0]           wb_prod_count,
  output logic [LINE_W-1:0]           wb_cons_count
);

  // stream records, gathered from the per stream registers below
  logic [STREAMS-1:0][SLOT_W-1:0]      tail;
  logic [STREAMS-1:0][SLOT_W-1:0]      head;
  logic [STREAMS-1:0][RING_LOG2_W-1:0] ring_log2;
  logic [STREAMS-1:0][WINDOW_W-1:0]    occupancy;
  logic [STREAMS-1:0][LINE_W-1:0]      next_write;
  logic [STREAMS-1:0][LINE_W-1:0]      spilled;
  logic [STREAMS-1:0][LINE_W-1:0]      prod_count;
  logic [STREAMS-1:0][LINE_W-1:0]      cons_count;
  logic [STREAMS-1:0]                  retry;
  logic [STREAMS-1:0]                  spilled_nonzero;
  logic [STREAMS-1:0]                  window_full;

  // request decodes
  logic [STREAMS-1:0] prod_stream_hot;
  logic [STREAMS-1:0] cons_stream_hot;
  logic [STREAMS-1:0] released;
  logic [STREAMS-1:0] stored;
  logic [STREAMS-1:0] dram_released0;
  logic [STREAMS-1:0] dram_released1;
  logic [STREAMS-1:0] enable_hot;
  logic [STREAMS-1:0] disable_hot;

  assign prod_stream_hot = STREAMS'(1) << prod_req_stream;
  assign cons_stream_hot = STREAMS'(1) << cons_req_stream;
  assign released        = (STREAMS'(1) << release_stream) & {STREAMS{release_valid}};
  assign stored          = (STREAMS'(1) << prod_stored_stream) & {STREAMS{prod_stored_valid}};
  assign dram_released0  = (STREAMS'(1) << dram_release0_stream) & {STREAMS{dram_release0_valid}};
  assign dram_released1  = (STREAMS'(1) << dram_release1_stream) & {STREAMS{dram_release1_valid}};
  assign enable_hot      = (STREAMS'(1) << enable_stream) & {STREAMS{enable_valid}};
  assign disable_hot     = (STREAMS'(1) << disable_stream) & {STREAMS{disable_valid}};

  // The requester still shows the request answered in the last cycle, so it
  // is skipped here.
  logic prod_take;
  logic cons_take;

  assign prod_take = prod_req_valid & ~(prod_slot_grant | prod_spill_grant | prod_refuse);
  assign cons_take = cons_req_valid & ~(cons_grant | cons_refuse);

  // refetch candidate, picked in the cycle before it is examined
  logic                candidate_valid;
  logic [STREAM_W-1:0] candidate;
  logic [STREAMS-1:0]  candidate_hot;

  // candidate record
  logic candidate_active;
  logic candidate_spilled;
  logic candidate_full;

  assign candidate_active  = |(candidate_hot & active);
  assign candidate_spilled = |(candidate_hot & spilled_nonzero);
  assign candidate_full    = |(candidate_hot & window_full);

  // Eligibility is decided once, for the candidate alone. A refetch margin
  // compare on the candidate's occupancy and window replaces this term.
  logic candidate_room;

  assign candidate_room = ~candidate_full;

  // refetch decision
  logic               refetch_examine;
  logic               refetch_reserve;
  logic               refetch_refuse;
  logic [STREAMS-1:0] reserved;
  logic [STREAMS-1:0] refused;

  assign refetch_examine = candidate_valid & refetch_space;
  assign refetch_reserve = refetch_examine & candidate_active & candidate_spilled & candidate_room;
  assign refetch_refuse  = refetch_examine & ~refetch_reserve;
  assign reserved        = candidate_hot & {STREAMS{refetch_reserve}};
  assign refused         = candidate_hot & {STREAMS{refetch_refuse}};

  // round robin over waiting streams, starting after the current candidate
  logic [STREAMS-1:0]  refetch_waiting;
  logic [STREAMS-1:0]  after_candidate;
  logic [STREAMS-1:0]  waiting_above;
  logic [STREAMS-1:0]  first_above;
  logic [STREAMS-1:0]  first_any;
  logic [STREAMS-1:0]  next_candidate_hot;
  logic                next_candidate_valid;
  logic [STREAM_W-1:0] next_candidate;

  assign refetch_waiting = retry & spilled_nonzero;

  assign after_candidate[0] = 1'b0;

  for (genvar s = 1; s < STREAMS; s++) begin : g_after
    assign after_candidate[s] = after_candidate[s-1] | candidate_hot[s-1];
  end

  assign waiting_above = refetch_waiting & after_candidate;

  logic [STREAMS-1:0]  above_before;
  logic [STREAMS-1:0]  any_before;

  assign above_before[0] = 1'b0;
  assign any_before[0]   = 1'b0;

  for (genvar s = 1; s < STREAMS; s++) begin : g_first
    assign above_before[s] = above_before[s-1] | waiting_above[s-1];
    assign any_before[s]   = any_before[s-1] | refetch_waiting[s-1];
  end

  assign first_above = waiting_above & ~above_before;
  assign first_any   = refetch_waiting & ~any_before;

  assign next_candidate_valid = |refetch_waiting;

  always_comb begin
    if (waiting_above != '0) begin
      next_candidate_hot = first_above;
    end else if (next_candidate_valid) begin
      next_candidate_hot = first_any;
    end else begin
      next_candidate_hot = candidate_hot;
    end
  end

  always_comb begin
    next_candidate = '0;
    for (int s = 0; s < STREAMS; s++) begin
      next_candidate |= next_candidate_hot[s] ? STREAM_W'(s) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
      candidate_hot <= STREAMS'(1);
    end else begin
      candidate_valid <= next_candidate_valid;
      candidate <= next_candidate;
      candidate_hot <= next_candidate_hot;
    end
  end

  // shared next line numbers
  logic [LINE_W-1:0] prod_line_after;
  logic [LINE_W-1:0] cons_line_after;
  logic [SLOT_W-1:0] enable_last_slot;

  assign prod_line_after = prod_req_line + LINE_W'(1);
  assign cons_line_after = cons_req_line + LINE_W'(1);

  // BASE + SIZE is at most 512 for a valid descriptor
  assign enable_last_slot = SLOT_W'(WINDOW_W'(enable_base) + enable_window - WINDOW_W'(1));

  // stream records
  logic [STREAMS-1:0] prod_in_order;
  logic [STREAMS-1:0] cons_in_order;
  logic [STREAMS-1:0] slot_taken;
  logic [STREAMS-1:0] spill_taken;
  logic [STREAMS-1:0] read_taken;
  logic [STREAMS-1:0] enabling;
  logic [STREAMS-1:0] disabling;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [1:0]             state_q;
    logic [1:0]             drain_age_q;
    logic [SLOT_W-1:0]      base_q;
    logic [SLOT_W-1:0]      last_slot_q;
    logic [WINDOW_W-1:0]    window_q;
    logic [RING_LOG2_W-1:0] ring_log2_q;
    logic [SLOT_W-1:0]      tail_q;
    logic [SLOT_W-1:0]      head_q;
    logic [WINDOW_W-1:0]    occupancy_q;
    logic [WINDOW_W-1:0]    unread_q;
    logic [LINE_W-1:0]      next_write_q;
    logic [LINE_W-1:0]      next_read_q;
    logic [LINE_W-1:0]      spilled_q;
    logic [LINE_W-1:0]      dram_lines_q;
    logic                   spill_pending_q;
    logic [LINE_W-1:0]      prod_count_q;
    logic [LINE_W-1:0]      cons_count_q;
    logic                   retry_q;
    logic                   spilled_nonzero_q;
    logic                   window_full_q;
    logic                   unread_nonzero_q;
    logic                   dram_full_q;

    logic stream_active;
    logic drain_done;

    assign stream_active = (state_q == STREAM_ACTIVE);
    assign enabling[s]   = enable_hot[s] & (state_q == STREAM_IDLE);
    assign disabling[s]  = disable_hot[s] & stream_active;

    // A draining stream waits four cycles first, so that answers and grants
    // still on their way show up in the busy inputs.
    assign drain_done = (state_q == STREAM_DRAINING) & (drain_age_q == 2'd3) & (occupancy_q == unread_q) & ~ingress_busy[s] & ~engine_busy[s];

    // producer line
    logic must_spill;
    logic spill_room;
    logic prod_accept;

    assign prod_in_order[s] = prod_stream_hot[s] & stream_active & (prod_req_line == next_write_q);
    assign must_spill       = spilled_nonzero_q | window_full_q;
    assign spill_room       = spill_enable & spill_ok & ~dram_full_q;
    assign prod_accept      = prod_take & prod_in_order[s];
    assign slot_taken[s]    = prod_accept & ~must_spill;
    assign spill_taken[s]   = prod_accept & must_spill & spill_room;

    // consumer line
    assign cons_in_order[s] = cons_stream_hot[s] & stream_active & (cons_req_line == next_read_q);
    assign read_taken[s]    = cons_take & cons_in_order[s] & unread_nonzero_q;

    logic tail_advance;

    assign tail_advance = slot_taken[s] | reserved[s];

    // Each count is stepped ahead of the cycle's late events, which then
    // only select among the stepped values.

    // occupancy
    logic [WINDOW_W-1:0] occupancy_up;
    logic [WINDOW_W-1:0] occupancy_down;
    logic [WINDOW_W-1:0] occupancy_hold;
    logic [WINDOW_W-1:0] occupancy_step;
    logic [WINDOW_W-1:0] occupancy_next;

    assign occupancy_up   = occupancy_q + WINDOW_W'(1);
    assign occupancy_down = occupancy_q - WINDOW_W'(1);
    assign occupancy_hold = released[s] ? occupancy_down : occupancy_q;
    assign occupancy_step = released[s] ? occupancy_q : occupancy_up;
    assign occupancy_next = tail_advance ? occupancy_step : occupancy_hold;

    logic window_full_hold;
    logic window_full_step;
    logic window_full_next;

    assign window_full_hold = (occupancy_hold == window_q);
    assign window_full_step = (occupancy_step == window_q);
    assign window_full_next = tail_advance ? window_full_step : window_full_hold;

    // unread
    logic [WINDOW_W-1:0] unread_up;
    logic [WINDOW_W-1:0] unread_down;
    logic [WINDOW_W-1:0] unread_next;
    logic                unread_nonzero_next;

    assign unread_up   = unread_q + WINDOW_W'(1);
    assign unread_down = unread_q - WINDOW_W'(1);

    always_comb begin
      if (tail_advance && !read_taken[s]) begin
        unread_next = unread_up;
        unread_nonzero_next = (unread_q != '1);
      end else if (read_taken[s] && !tail_advance) begin
        unread_next = unread_down;
        unread_nonzero_next = (unread_q != WINDOW_W'(1));
      end else begin
        unread_next = unread_q;
        unread_nonzero_next = (unread_q != '0);
      end
    end

    // spilled, with its zero flag from compares on the current count
    logic [LINE_W-1:0] spilled_up;
    logic [LINE_W-1:0] spilled_down;
    logic              spilled_was_zero;
    logic              spilled_was_one;
    logic              spilled_was_full;
    logic [LINE_W-1:0] spilled_next;
    logic              spilled_nonzero_next;

    assign spilled_up       = spilled_q + LINE_W'(1);
    assign spilled_down     = spilled_q - LINE_W'(1);
    assign spilled_was_zero = (spilled_q == '0);
    assign spilled_was_one  = (spilled_q == LINE_W'(1));
    assign spilled_was_full = (spilled_q == '1);

    always_comb begin
      if (spill_taken[s] && !reserved[s]) begin
        spilled_next = spilled_up;
        spilled_nonzero_next = ~spilled_was_full;
      end else if (reserved[s] && !spill_taken[s]) begin
        spilled_next = spilled_down;
        spilled_nonzero_next = ~spilled_was_one;
      end else begin
        spilled_next = spilled_q;
        spilled_nonzero_next = ~spilled_was_zero;
      end
    end

    // The spill of a cycle is added to the DRAM line count one cycle late,
    // from spill_pending_q, so that the late spill decision meets no adder.
    // The full flag counts it at once.
    logic [LINE_W-1:0] dram_lines_next;
    logic [LINE_W-1:0] dram_high_mask;
    logic              dram_full_hold;
    logic              dram_full_step;
    logic              dram_full_next;

    assign dram_lines_next = dram_lines_q + LINE_W'(spill_pending_q) - LINE_W'(dram_released0[s]) - LINE_W'(dram_released1[s]);

    // DRAM lines reach 2^RING_LOG2 when any bit from RING_LOG2 up is set
    for (genvar b = 0; b < LINE_W; b++) begin : g_mask
      assign dram_high_mask[b] = (RING_LOG2_W'(b) >= ring_log2_q);
    end

    // one more line is full when it reaches 2^RING_LOG2 or was full without wrapping
    assign dram_full_hold = ((dram_lines_next & dram_high_mask) != '0);
    assign dram_full_step = (dram_lines_next != '1) & (dram_full_hold | ((dram_lines_next | dram_high_mask) == '1));
    assign dram_full_next = spill_taken[s] ? dram_full_step : dram_full_hold;

    // pointers
    logic [SLOT_W-1:0] tail_next;
    logic [SLOT_W-1:0] head_next;

    assign tail_next = (tail_q == last_slot_q) ? base_q : tail_q + SLOT_W'(1);
    assign head_next = (head_q == last_slot_q) ? base_q : head_q + SLOT_W'(1);

    // one clock gate for the record
    logic record_enable;
    logic record_clk;

    assign record_enable = ~rst_n
                         | slot_taken[s] | spill_taken[s] | read_taken[s]
                         | reserved[s] | refused[s] | released[s] | stored[s]
                         | dram_released0[s] | dram_released1[s]
                         | enabling[s] | disabling[s] | (state_q == STREAM_DRAINING);

    rbm_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_enable),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    // state and status counts
    always_ff @(posedge record_clk) begin
      if (!rst_n) begin
        state_q           <= STREAM_IDLE;
        drain_age_q       <= '0;
        occupancy_q       <= '0;
        spilled_q         <= '0;
        retry_q           <= 1'b0;
        spilled_nonzero_q <= 1'b0;
        window_full_q     <= 1'b0;
        unread_nonzero_q  <= 1'b0;
        dram_full_q       <= 1'b0;
      end else if (enabling[s]) begin
        state_q           <= STREAM_ACTIVE;
        drain_age_q       <= '0;
        occupancy_q       <= '0;
        spilled_q         <= '0;
        retry_q           <= 1'b1;
        spilled_nonzero_q <= 1'b0;
        window_full_q     <= 1'b0;
        unread_nonzero_q  <= 1'b0;
        dram_full_q       <= 1'b0;
      end else begin
        occupancy_q      <= occupancy_next;
        window_full_q    <= window_full_next;
        unread_nonzero_q <= unread_nonzero_next;

        if (disabling[s]) begin
          state_q <= STREAM_DRAINING;
          drain_age_q <= '0;
        end else if (drain_done) begin
          state_q <= STREAM_IDLE;
        end else if (state_q == STREAM_DRAINING && drain_age_q != 2'd3) begin
          drain_age_q <= drain_age_q + 2'd1;
        end

        // lines still in DRAM are abandoned when the drain ends
        if (drain_done) begin
          spilled_q         <= '0;
          spilled_nonzero_q <= 1'b0;
          dram_full_q       <= 1'b0;
        end else begin
          spilled_q         <= spilled_next;
          spilled_nonzero_q <= spilled_nonzero_next;
          dram_full_q       <= dram_full_next;
        end

        // a release, or a first spill, gives the stream another refetch try
        if (released[s] || (spill_taken[s] && !spilled_nonzero_q)) begin
          retry_q <= 1'b1;
        end else if (refused[s]) begin
          retry_q <= 1'b0;
        end
      end
    end

    // descriptor, pointers and counts
    always_ff @(posedge record_clk) begin
      if (enabling[s]) begin
        base_q       <= enable_base;
        last_slot_q  <= enable_last_slot;
        window_q     <= enable_window;
        ring_log2_q  <= enable_ring_log2;
        tail_q       <= enable_base;
        head_q       <= enable_base;
        unread_q     <= '0;
        next_write_q <= '0;
        next_read_q  <= '0;
        dram_lines_q <= '0;
        spill_pending_q <= 1'b0;
        prod_count_q <= '0;
        cons_count_q <= '0;
      end else begin
        unread_q     <= unread_next;
        prod_count_q <= prod_count_q + LINE_W'(stored[s]);
        cons_count_q <= cons_count_q + LINE_W'(released[s]);

        if (tail_advance) begin
          tail_q <= tail_next;
        end
        if (read_taken[s]) begin
          head_q <= head_next;
          next_read_q <= cons_line_after;
        end
        if (slot_taken[s] || spill_taken[s]) begin
          next_write_q <= prod_line_after;
        end

        if (drain_done) begin
          dram_lines_q <= '0;
          spill_pending_q <= 1'b0;
        end else begin
          dram_lines_q <= dram_lines_next;
          spill_pending_q <= spill_taken[s];
        end
      end
    end

    assign tail[s]            = tail_q;
    assign head[s]            = head_q;
    assign ring_log2[s]       = ring_log2_q;
    assign occupancy[s]       = occupancy_q;
    assign next_write[s]      = next_write_q;
    assign spilled[s]         = spilled_q;
    assign prod_count[s]      = prod_count_q;
    assign cons_count[s]      = cons_count_q;
    assign retry[s]           = retry_q;
    assign spilled_nonzero[s] = spilled_nonzero_q;
    assign window_full[s]     = window_full_q;

    assign active[s]   = stream_active;
    assign draining[s] = (state_q == STREAM_DRAINING);
  end

  // answer selects, AND-OR over the one-hot stream
  logic [SLOT_W-1:0]      prod_slot_select;
  logic [RING_LOG2_W-1:0] prod_ring_log2_select;
  logic [SLOT_W-1:0]      cons_slot_select;
  logic [LINE_W-1:0]      rsv_write_select;
  logic [LINE_W-1:0]      rsv_spilled_select;
  logic [SLOT_W-1:0]      rsv_slot_select;
  logic [RING_LOG2_W-1:0] rsv_ring_log2_select;

  always_comb begin
    prod_slot_select = '0;
    prod_ring_log2_select = '0;
    cons_slot_select = '0;
    rsv_write_select = '0;
    rsv_spilled_select = '0;
    rsv_slot_select = '0;
    rsv_ring_log2_select = '0;
    for (int s = 0; s < STREAMS; s++) begin
      prod_slot_select |= tail[s] & {SLOT_W{prod_stream_hot[s]}};
      prod_ring_log2_select |= ring_log2[s] & {RING_LOG2_W{prod_stream_hot[s]}};
      cons_slot_select |= head[s] & {SLOT_W{cons_stream_hot[s]}};
      rsv_write_select |= next_write[s] & {LINE_W{candidate_hot[s]}};
      rsv_spilled_select |= spilled[s] & {LINE_W{candidate_hot[s]}};
      rsv_slot_select |= tail[s] & {SLOT_W{candidate_hot[s]}};
      rsv_ring_log2_select |= ring_log2[s] & {RING_LOG2_W{candidate_hot[s]}};
    end
  end

  // answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_slot_grant  <= 1'b0;
      prod_spill_grant <= 1'b0;
      prod_refuse      <= 1'b0;
      cons_grant       <= 1'b0;
      cons_refuse      <= 1'b0;
      rsv_valid        <= 1'b0;
      drain_valid      <= 1'b0;
      commit_dirty     <= '0;
    end else begin
      prod_slot_grant  <= (slot_taken != '0);
      prod_spill_grant <= (spill_taken != '0);
      prod_refuse      <= prod_take & (prod_in_order == '0);
      cons_grant       <= (read_taken != '0);
      cons_refuse      <= cons_take & (cons_in_order == '0);
      rsv_valid        <= refetch_reserve;
      drain_valid      <= (disabling != '0);
      commit_dirty     <= stored | released | enabling;
    end
  end

  always_ff @(posedge clk) begin
    prod_stream    <= prod_req_stream;
    prod_line      <= prod_req_line;
    prod_slot      <= prod_slot_select;
    prod_entry     <= spill_entry;
    prod_ring_log2 <= prod_ring_log2_select;
    cons_slot      <= cons_slot_select;
    rsv_stream     <= candidate;
    rsv_line       <= rsv_write_select - rsv_spilled_select;
    rsv_slot       <= rsv_slot_select;
    rsv_ring_log2  <= rsv_ring_log2_select;
    drain_stream   <= disable_stream;
  end

  // register reads
  assign status_occupancy = occupancy[status_stream];
  assign status_spilled   = spilled[status_stream];
  assign wb_prod_count    = prod_count[wb_stream];
  assign wb_cons_count    = cons_count[wb_stream];

endmodule
