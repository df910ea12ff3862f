// Outstanding-line tracker of the memory engine
//
// Every entry is one line on its way to or from DRAM, named by its memory ID:
// a spill entry lives from the spill grant until its B has returned and any
// copy from it is done, and a refetch entry from its AR to its last R beat.
// The spilled data waits in one of DEPTH line buffers, which the engine hands
// out and takes back, so a write waiting for B holds only its entry. A
// reservation of a line that is sent and still waiting for B is parked in
// that line's entry and handed back to the refetch queue once the B is in.
// The tracker keeps the entry flags, answers lookups by memory ID, by one-hot
// select and by stream and line (the search for a spill entry), and registers
// the free entries that the allocator and the refetch path may take next.
module rbm_tracker
  import rbm_pkg::*;
#(
  parameter int DEPTH = 32,
  localparam int ENTRIES = DEPTH + TRACKER_EXTRA_ENTRIES,
  localparam int ENTRY_W = $clog2(ENTRIES),
  localparam int BUFFER_W = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // spill entries
  input  logic                    spill_take_valid,
  input  logic [ENTRY_W-1:0]      spill_take_entry,
  input  logic [STREAM_W-1:0]     spill_take_stream,
  input  logic [LINE_W-1:0]       spill_take_line,
  input  logic [RING_LOG2_W-1:0]  spill_take_ring_log2,
  input  logic                    fill_valid,
  input  logic [ENTRY_W-1:0]      fill_entry,
  input  logic [BUFFER_W-1:0]     fill_buffer,
  input  logic [LINE_BITS-1:0]    fill_data,
  input  logic                    aw_sent_valid,
  input  logic [ENTRY_W-1:0]      aw_sent_entry,
  input  logic                    w_sent_valid,
  input  logic [ENTRY_W-1:0]      w_sent_entry,
  input  logic                    b_valid,
  input  logic [MEM_ID_W-1:0]     b_id,
  input  logic                    b_error,
  output logic                    b_known,
  output logic [STREAM_W-1:0]     b_stream,

  // refetch entries
  input  logic                    refetch_take_valid,
  input  logic                    refetch_take_offered,
  input  logic [ENTRY_W-1:0]      refetch_take_entry,
  input  logic [STREAM_W-1:0]     refetch_take_stream,
  input  logic [LINE_W-1:0]       refetch_take_line,
  input  logic [SLOT_W-1:0]       refetch_take_slot,
  input  logic                    ar_sent_valid,
  input  logic [ENTRY_W-1:0]      ar_sent_entry,
  input  logic                    r_valid,
  input  logic [MEM_ID_W-1:0]     r_id,
  input  logic                    r_error,
  output logic                    r_known,
  output logic                    r_last,
  output logic                    r_tag_error,
  output logic [STREAM_W-1:0]     r_stream,
  output logic [LINE_W-1:0]       r_line,
  output logic [SLOT_W-1:0]       r_slot,

  // search for the spill entry of a reserved line
  input  logic [STREAM_W-1:0]     search_stream,
  input  logic [LINE_W-1:0]       search_line,
  input  logic [SLOT_W-1:0]       search_slot,
  input  logic                    search_commit,
  output logic [ENTRIES-1:0]      search_match,
  output logic                    search_waits,
  output logic [BUFFER_W-1:0]     search_buffer,

  // parked reservations whose B is in, back to the refetch queue
  output logic                    again_valid,
  output logic [STREAM_W-1:0]     again_stream,
  output logic [LINE_W-1:0]       again_line,
  output logic [SLOT_W-1:0]       again_slot,
  output logic [RING_LOG2_W-1:0]  again_ring_log2,
  input  logic                    again_take,

  // search for an earlier transfer to a DRAM address
  input  logic [STREAM_W-1:0]     alias_stream,
  input  logic [LINE_W-1:0]       alias_offset,
  input  logic [LINE_W-1:0]       alias_mask,
  output logic                    alias_match,

  // copies and sends
  input  logic [ENTRIES-1:0]      copy_sel,
  input  logic                    copy_done,
  output logic                    copy_filled,
  output logic                    copy_failed,
  input  logic [ENTRIES-1:0]      send_sel,
  output logic                    send_ready,
  input  logic [ENTRY_W-1:0]      field_entry,
  output logic [STREAM_W-1:0]     field_stream,
  output logic [LINE_W-1:0]       field_line,
  output logic [RING_LOG2_W-1:0]  field_ring_log2,

  // buffer read port
  input  logic [DEPTH-1:0]        read_sel,
  output logic [LINE_BITS-1:0]    read_data,

  // drain
  input  logic                    drain_valid,
  input  logic [STREAM_W-1:0]     drain_stream,
  input  logic                    discard_enable,

  // free entries, and a line buffer free for the next spill
  input  logic                    buffer_room,
  output logic                    spill_ok,
  output logic [ENTRY_W-1:0]      spill_entry,
  output logic                    refetch_free,
  output logic [ENTRY_W-1:0]      refetch_entry,

  // copy-served spill entries freed, and streams in use
  output logic                    release_valid,
  output logic [STREAM_W-1:0]     release_stream,
  output logic [STREAMS-1:0]      busy
);

  // bit i set when any bit below i is set
  function automatic logic [ENTRIES-1:0] below_or(input logic [ENTRIES-1:0] x);
    logic [ENTRIES-1:0] y;
    y = x << 1;
    for (int s = 1; s < ENTRIES; s = s * 2) begin
      y = y | (y << s);
    end
    return y;
  endfunction

  // bit i set when any bit above i is set
  function automatic logic [ENTRIES-1:0] above_or(input logic [ENTRIES-1:0] x);
    logic [ENTRIES-1:0] y;
    y = x >> 1;
    for (int s = 1; s < ENTRIES; s = s * 2) begin
      y = y | (y >> s);
    end
    return y;
  endfunction

  function automatic logic [ENTRY_W-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | ({ENTRY_W{onehot[i]}} & ENTRY_W'(i));
    end
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [ENTRY_W-1:0] index);
    logic [ENTRIES-1:0] onehot;
    for (int i = 0; i < ENTRIES; i++) begin
      onehot[i] = (index == ENTRY_W'(i));
    end
    return onehot;
  endfunction

  // memory IDs from the number of entries up name no entry
  function automatic logic [ENTRIES-1:0] decode_id(input logic [MEM_ID_W-1:0] id);
    logic [ENTRIES-1:0] onehot;
    for (int i = 0; i < ENTRIES; i++) begin
      onehot[i] = (id == MEM_ID_W'(i));
    end
    return onehot;
  endfunction

  // entry flags
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] spill;
  logic [ENTRIES-1:0] filled;
  logic [ENTRIES-1:0] aw_done;
  logic [ENTRIES-1:0] w_done;
  logic [ENTRIES-1:0] b_done;
  logic [ENTRIES-1:0] failed;
  logic [ENTRIES-1:0] copy_pending;
  logic [ENTRIES-1:0] copied;
  logic [ENTRIES-1:0] parked;
  logic [ENTRIES-1:0] requeued;
  logic [ENTRIES-1:0] discard;
  logic [ENTRIES-1:0] ar_done;
  logic [ENTRIES-1:0] beat;
  logic [ENTRIES-1:0] beat_error;

  // entry fields
  logic [STREAM_W-1:0]    stream    [ENTRIES];
  logic [LINE_W-1:0]      line      [ENTRIES];
  logic [SLOT_W-1:0]      slot      [ENTRIES];
  logic [RING_LOG2_W-1:0] ring_log2 [ENTRIES];
  logic [BUFFER_W-1:0]    buffer_of [ENTRIES];
  logic [LINE_BITS-1:0]   buffer    [DEPTH];

  function automatic logic [STREAM_W-1:0] stream_of(input logic [ENTRIES-1:0] onehot);
    logic [STREAM_W-1:0] result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      result = result | ({STREAM_W{onehot[i]}} & stream[i]);
    end
    return result;
  endfunction

  // event decodes
  logic [ENTRIES-1:0] spill_take_sel;
  logic [ENTRIES-1:0] refetch_take_sel;
  logic [ENTRIES-1:0] fill_sel;
  logic [ENTRIES-1:0] aw_sent_sel;
  logic [ENTRIES-1:0] w_sent_sel;
  logic [ENTRIES-1:0] ar_sent_sel;
  logic [ENTRIES-1:0] b_sel;
  logic [ENTRIES-1:0] r_sel;
  logic [ENTRIES-1:0] drain_sel;

  assign spill_take_sel   = spill_take_valid ? decode(spill_take_entry) : '0;
  assign refetch_take_sel = refetch_take_valid ? decode(refetch_take_entry) : '0;
  assign fill_sel         = fill_valid ? decode(fill_entry) : '0;
  assign aw_sent_sel      = aw_sent_valid ? decode(aw_sent_entry) : '0;
  assign w_sent_sel       = w_sent_valid ? decode(w_sent_entry) : '0;
  assign ar_sent_sel      = ar_sent_valid ? decode(ar_sent_entry) : '0;

  // response lookups
  logic [ENTRIES-1:0] b_waiting;
  logic [ENTRIES-1:0] r_waiting;
  logic [ENTRIES-1:0] b_id_sel;
  logic [ENTRIES-1:0] r_id_sel;

  assign b_waiting = valid & spill & aw_done & w_done & ~b_done;
  assign r_waiting = valid & ~spill & ar_done;
  assign b_id_sel  = decode_id(b_id);
  assign r_id_sel  = decode_id(r_id);
  assign b_known   = |(b_id_sel & b_waiting);
  assign r_known   = |(r_id_sel & r_waiting);
  assign b_sel     = b_valid ? (b_id_sel & b_waiting) : '0;
  assign r_sel     = r_valid ? (r_id_sel & r_waiting) : '0;

  assign b_stream = stream_of(b_id_sel);
  assign r_stream = stream_of(r_id_sel);

  always_comb begin
    r_line      = '0;
    r_slot      = '0;
    r_last      = 1'b0;
    r_tag_error = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      r_line      = r_line | ({LINE_W{r_id_sel[i]}} & line[i]);
      r_slot      = r_slot | ({SLOT_W{r_id_sel[i]}} & slot[i]);
      r_last      = r_last | (r_id_sel[i] & beat[i]);
      r_tag_error = r_tag_error | (r_id_sel[i] & beat_error[i]);
    end
    r_tag_error = r_tag_error | r_error;
  end

  // lookups by select
  logic [ENTRIES-1:0] field_sel;

  assign field_sel   = decode(field_entry);
  assign copy_filled = |(copy_sel & filled);
  assign copy_failed = |(copy_sel & failed);
  // W follows its own AW, so a memory that takes W only after AW never holds
  // the shared read port on a line whose AW is still waiting
  assign send_ready = |(send_sel & filled & aw_done);

  assign field_stream = stream_of(field_sel);

  always_comb begin
    field_line      = '0;
    field_ring_log2 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      field_line      = field_line | ({LINE_W{field_sel[i]}} & line[i]);
      field_ring_log2 = field_ring_log2 | ({RING_LOG2_W{field_sel[i]}} & ring_log2[i]);
    end
  end

  // buffer read port, shared by the W channel and the copy path
  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | ({LINE_BITS{read_sel[i]}} & buffer[i]);
    end
  end

  // spill entries leaving this cycle
  // An entry whose B has returned is freed once no copy from it is pending.
  // After a copy the DRAM line is no longer needed, so that free is
  // reported to the allocator, one entry a cycle. A failed entry that was
  // never copied goes only when its stream is drained.
  logic [ENTRIES-1:0] spill_settled;
  logic [ENTRIES-1:0] free_quiet;
  logic [ENTRIES-1:0] free_copied;
  logic [ENTRIES-1:0] release_sel;
  logic [ENTRIES-1:0] free_now;

  assign spill_settled = valid & spill & b_done & ~copy_pending & ~parked;
  assign free_quiet    = spill_settled & ~copied & (~failed | (discard & {ENTRIES{discard_enable}}));
  assign free_copied   = spill_settled & copied;
  assign release_sel   = free_copied & ~below_or(free_copied);
  assign free_now      = free_quiet | release_sel | (r_sel & beat);

  // search
  // Entries that leave this cycle are left out, so a reserved line whose
  // spill entry goes now is read back from DRAM. Its B has returned.
  // A line that was sent and is still waiting for B is no longer in its
  // buffer and must not be read yet, so its reservation is parked in the
  // entry. No entry is hit twice, so a pending copy or a parked reservation
  // plays no part here.
  logic [ENTRIES-1:0] searchable;
  logic [ENTRIES-1:0] search_parks;

  assign searchable   = valid & spill & ~free_quiet & ~free_copied;
  assign search_parks = search_match & w_done & ~failed;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      search_match[i] = searchable[i] & (stream[i] == search_stream) & (line[i] == search_line);
    end
  end

  assign search_waits = |search_parks;

  always_comb begin
    search_buffer = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      search_buffer = search_buffer | ({BUFFER_W{search_match[i]}} & buffer_of[i]);
    end
  end

  // parked reservations, lowest entry first
  // An entry is freed once its reservation is back in the queue. A failed
  // one stays parked until the search finds it again, so that a drain cannot
  // drop it first, and the line is then marked.
  logic [ENTRIES-1:0] again_ready;
  logic [ENTRIES-1:0] again_sel;

  assign again_ready = valid & spill & parked & b_done & ~requeued;
  assign again_sel   = again_ready & ~below_or(again_ready);
  assign again_valid = |again_ready;

  always_comb begin
    again_stream    = '0;
    again_line      = '0;
    again_slot      = '0;
    again_ring_log2 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      again_stream    = again_stream | ({STREAM_W{again_sel[i]}} & stream[i]);
      again_line      = again_line | ({LINE_W{again_sel[i]}} & line[i]);
      again_slot      = again_slot | ({SLOT_W{again_sel[i]}} & slot[i]);
      again_ring_log2 = again_ring_log2 | ({RING_LOG2_W{again_sel[i]}} & ring_log2[i]);
    end
  end

  // earlier transfers to the DRAM address of a spill about to be sent
  // Refetch entries are still to be read back, and spill entries whose AW is
  // committed are still to be written. A parked reservation is still to be
  // read back too. Entries that are not yet sent come later in send order
  // and are left out.
  logic [ENTRIES-1:0] alias_candidate;
  logic [ENTRIES-1:0] alias_sel;

  assign alias_candidate = valid & (~spill | (aw_done & ~b_done) | parked);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      alias_sel[i] = alias_candidate[i] & (stream[i] == alias_stream)
                   & ((line[i] & alias_mask) == alias_offset);
    end
  end

  assign alias_match = |alias_sel;

  // drain
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      drain_sel[i] = drain_valid & valid[i] & spill[i] & (stream[i] == drain_stream);
    end
  end

  // entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid        <= '0;
      spill        <= '0;
      filled       <= '0;
      aw_done      <= '0;
      w_done       <= '0;
      b_done       <= '0;
      failed       <= '0;
      copy_pending <= '0;
      copied       <= '0;
      parked       <= '0;
      requeued     <= '0;
      discard      <= '0;
      ar_done      <= '0;
      beat         <= '0;
      beat_error   <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (spill_take_sel[i]) begin
          valid[i]        <= 1'b1;
          spill[i]        <= 1'b1;
          filled[i]       <= fill_sel[i];
          aw_done[i]      <= 1'b0;
          w_done[i]       <= 1'b0;
          b_done[i]       <= 1'b0;
          failed[i]       <= 1'b0;
          copy_pending[i] <= 1'b0;
          copied[i]       <= 1'b0;
          parked[i]       <= 1'b0;
          requeued[i]     <= 1'b0;
          discard[i]      <= drain_valid & (spill_take_stream == drain_stream);
        end else if (refetch_take_sel[i]) begin
          // An entry handed over from the pins is taken one cycle after its
          // AR was loaded, so that AR may be handshaken in this cycle.
          valid[i]      <= 1'b1;
          spill[i]      <= 1'b0;
          ar_done[i]    <= ar_sent_sel[i];
          beat[i]       <= 1'b0;
          beat_error[i] <= 1'b0;
        end else if (free_now[i]) begin
          valid[i] <= 1'b0;
        end else begin
          filled[i]  <= filled[i] | fill_sel[i];
          aw_done[i] <= aw_done[i] | aw_sent_sel[i];
          w_done[i]  <= w_done[i] | w_sent_sel[i];
          b_done[i]  <= b_done[i] | b_sel[i];
          failed[i]  <= failed[i] | (b_sel[i] & b_error);
          copied[i]  <= copied[i] | (copy_done & copy_sel[i]);
          discard[i] <= discard[i] | drain_sel[i];
          ar_done[i] <= ar_done[i] | ar_sent_sel[i];
          beat[i]    <= beat[i] | r_sel[i];
          if (search_commit & search_match[i] & ~search_parks[i]) begin
            copy_pending[i] <= 1'b1;
          end else if (copy_done & copy_sel[i]) begin
            copy_pending[i] <= 1'b0;
          end
          if (search_commit & search_parks[i]) begin
            parked[i] <= 1'b1;
          end else if ((again_take & again_sel[i] & ~failed[i]) | (search_commit & search_match[i])) begin
            parked[i] <= 1'b0;
          end
          if (again_take & again_sel[i]) begin
            requeued[i] <= 1'b1;
          end else if (search_commit & search_match[i]) begin
            requeued[i] <= 1'b0;
          end
          if (r_sel[i] & ~beat[i]) begin
            beat_error[i] <= r_error;
          end
        end
      end
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (spill_take_sel[i]) begin
        stream[i]    <= spill_take_stream;
        line[i]      <= spill_take_line;
        ring_log2[i] <= spill_take_ring_log2;
        buffer_of[i] <= fill_buffer;
      end else if (refetch_take_sel[i]) begin
        stream[i] <= refetch_take_stream;
        line[i]   <= refetch_take_line;
        slot[i]   <= refetch_take_slot;
      end else if (search_commit & search_parks[i]) begin
        slot[i] <= search_slot;
      end
    end
  end

  // line buffers, one clock gate for each half
  // The engine gives each spill grant the buffer at the tail of its send
  // order, and the ingress fills it in the cycle of the grant.
  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
    logic buffer_fill;

    assign buffer_fill = fill_valid & (fill_buffer == BUFFER_W'(i));

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic              half_clk;
      logic [BEAT_W-1:0] half_data;

      rbm_clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_fill),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_data <= fill_data[h*BEAT_W +: BEAT_W];
      end

      assign buffer[i][h*BEAT_W +: BEAT_W] = half_data;
    end
  end

  // free entries for the next cycle
  // The entry offered to the allocator may be granted in this cycle without
  // the tracker seeing it until the next, so it is offered to nobody in the
  // next cycle. Entries freed in this cycle count from the next.
  logic [ENTRIES-1:0] offered;
  logic [ENTRIES-1:0] refetch_offered;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] highest;
  logic [ENTRIES-1:0] lowest;

  assign offered         = spill_ok ? decode(spill_entry) : '0;
  assign refetch_offered = (refetch_take_valid & refetch_take_offered) ? decode(refetch_entry) : '0;
  assign candidates      = ~valid & ~offered & ~spill_take_sel & ~refetch_offered;
  assign highest         = candidates & ~above_or(candidates);
  assign lowest          = candidates & ~below_or(candidates);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_ok      <= 1'b0;
      spill_entry   <= '0;
      refetch_free  <= 1'b0;
      refetch_entry <= '0;
    end else begin
      spill_ok      <= |(candidates & below_or(candidates)) & buffer_room;
      spill_entry   <= encode(highest);
      refetch_free  <= |candidates;
      refetch_entry <= encode(lowest);
    end
  end

  // releases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid  <= 1'b0;
      release_stream <= '0;
    end else begin
      release_valid  <= |release_sel;
      release_stream <= stream_of(release_sel);
    end
  end

  // streams in use
  // A failed entry that waits for its refetch does not hold its stream. Once
  // the stream is drained it does, until it is freed, so that the stream
  // cannot be enabled again while the old line is still searchable. A
  // parked reservation holds it as a queued one does.
  logic [ENTRIES-1:0] holds_stream;

  assign holds_stream = valid & (parked | ~(failed & ~copy_pending & ~copied & ~discard));

  always_comb begin
    busy = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (holds_stream[i]) begin
        busy[stream[i]] = 1'b1;
      end
    end
  end

endmodule
