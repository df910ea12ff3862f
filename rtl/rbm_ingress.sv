// Producer ingress
//
// AXI4 write slave. AW bursts go from the pins into a four-place queue and a
// burst table, and W beats pass a skid register pair and are sorted into a
// buffer of whole lines by the burst at the head of that queue. The lines of
// each stream are offered to the allocator in order, and when the offered line
// must wait the turn passes to the first line of another stream, so a stream
// that waits holds no other. Granted lines are written to the window in grant
// order or into a tracker entry, and B goes out once its burst's last line has
// left the buffer and every older burst of its ID has had its B.
module rbm_ingress
  import rbm_pkg::*;
#(
  parameter int TRACKER_DEPTH = TRACKER_BUFFERS,
  localparam int ENTRY_W = $clog2(TRACKER_DEPTH + TRACKER_EXTRA_ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   core_ready,

  // producer port
  input  logic [3:0]             prod_awid,
  input  logic [31:0]            prod_awaddr,
  input  logic [7:0]             prod_awlen,
  input  logic [2:0]             prod_awsize,
  input  logic [1:0]             prod_awburst,
  input  logic                   prod_awvalid,
  output logic                   prod_awready,
  input  logic [BEAT_W-1:0]      prod_wdata,
  input  logic [31:0]            prod_wstrb,
  input  logic                   prod_wlast,
  input  logic                   prod_wvalid,
  output logic                   prod_wready,
  output logic [3:0]             prod_bid,
  output logic [1:0]             prod_bresp,
  output logic                   prod_bvalid,
  input  logic                   prod_bready,

  // allocator
  output logic                   req_valid,
  output logic [STREAM_W-1:0]    req_stream,
  output logic [LINE_W-1:0]      req_line,
  input  logic                   alloc_slot_grant,
  input  logic                   alloc_spill_grant,
  input  logic                   alloc_refuse,
  input  logic [SLOT_W-1:0]      alloc_slot,
  input  logic [ENTRY_W-1:0]     alloc_entry,

  // window writes through the crossbar
  output logic                   wr_valid,
  output logic [SLOT_W-1:0]      wr_slot,
  output logic [LINE_BITS-1:0]   wr_data,
  output logic [STREAM_W-1:0]    wr_stream,
  output logic [LINE_W-1:0]      wr_line,
  input  logic                   wr_grant,

  // spill buffer writes into the tracker
  output logic                   spill_valid,
  output logic [ENTRY_W-1:0]     spill_entry,
  output logic [LINE_BITS-1:0]   spill_data,

  // stored lines, busy streams and errors
  output logic                   stored_valid,
  output logic [STREAM_W-1:0]    stored_stream,
  output logic [STREAMS-1:0]     busy,
  output logic                   err_valid,
  output logic [STREAM_W-1:0]    err_stream
);

  localparam int AW_DEPTH     = 4;
  localparam int AW_PTR_W     = 2;
  localparam int BURSTS       = 8;
  localparam int BURST_W      = 3;
  localparam int LINES        = 12;
  localparam int LINE_IDX_W   = 4;
  localparam int WRITES       = 4;
  localparam int WRITE_W      = 2;
  localparam int B_DEPTH      = 2;
  localparam int STORED_DEPTH = 4;

  // Burst table. A burst holds a place from its AW until its B leaves, and
  // places are freed in any order. burst_ahead holds the older bursts of the
  // same ID, whose B must go first.
  logic [BURSTS-1:0]         burst_valid;
  logic [BURSTS-1:0][3:0]    burst_id;
  logic [BURSTS-1:0]         burst_w_done;
  logic [BURSTS-1:0]         burst_failed;
  logic [BURSTS-1:0][BURSTS-1:0] burst_ahead;
  logic [BURST_W:0]          burst_count;
  logic [BURST_W:0]          burst_count_next;
  logic [BURST_W-1:0]        burst_free;
  logic                      b_take;
  logic [BURST_W-1:0]        b_take_index;

  always_comb begin
    burst_free = '0;
    for (int j = BURSTS - 1; j >= 0; j--) begin
      if (!burst_valid[j]) begin
        burst_free = BURST_W'(j);
      end
    end
  end

  // AW queue, loaded straight from the pins, in AW order for the W beats
  logic [AW_DEPTH-1:0][BURST_W-1:0] aw_place;
  logic [AW_DEPTH-1:0][31:0]        aw_addr;
  logic [AW_DEPTH-1:0][7:0]         aw_len;
  logic [AW_DEPTH-1:0][2:0]         aw_size;
  logic [AW_DEPTH-1:0][1:0]         aw_burst;
  logic [AW_PTR_W-1:0]              aw_write_ptr;
  logic [AW_PTR_W-1:0]              aw_read_ptr;
  logic [AW_PTR_W:0]                aw_count;
  logic [AW_PTR_W:0]                aw_count_next;
  logic                             awready_q;
  logic                             aw_push;
  logic                             aw_pop;

  assign prod_awready = awready_q;
  assign aw_push = prod_awvalid & awready_q;
  assign aw_count_next = aw_count + (AW_PTR_W + 1)'(aw_push) - (AW_PTR_W + 1)'(aw_pop);
  assign burst_count_next = burst_count + (BURST_W + 1)'(aw_push) - (BURST_W + 1)'(b_take);

  always_ff @(posedge clk) begin
    if (aw_push) begin
      aw_place[aw_write_ptr] <= burst_free;
      aw_addr[aw_write_ptr]  <= prod_awaddr;
      aw_len[aw_write_ptr]   <= prod_awlen;
      aw_size[aw_write_ptr]  <= prod_awsize;
      aw_burst[aw_write_ptr] <= prod_awburst;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_write_ptr <= '0;
      aw_read_ptr  <= '0;
      aw_count     <= '0;
      burst_count  <= '0;
      awready_q    <= 1'b0;
    end else begin
      aw_write_ptr <= aw_write_ptr + AW_PTR_W'(aw_push);
      aw_read_ptr  <= aw_read_ptr + AW_PTR_W'(aw_pop);
      aw_count     <= aw_count_next;
      burst_count  <= burst_count_next;
      awready_q    <= core_ready & (aw_count_next != (AW_PTR_W + 1)'(AW_DEPTH)) & (burst_count_next != (BURST_W + 1)'(BURSTS));
    end
  end

  // burst checks on the head of the queue
  logic [BURST_W-1:0]  head_place;
  logic [31:0]         head_addr;
  logic [7:0]          head_len;
  logic                head_valid;
  logic                head_good;
  logic [STREAM_W-1:0] head_stream;
  logic [LINE_W-1:0]   head_line;

  assign head_place  = aw_place[aw_read_ptr];
  assign head_addr   = aw_addr[aw_read_ptr];
  assign head_len    = aw_len[aw_read_ptr];
  assign head_valid  = (aw_count != '0);
  assign head_stream = head_addr[29:26];
  assign head_line   = head_addr[25:6];

  // 32-byte beats, INCR, one to eight whole lines, line aligned
  assign head_good = (aw_size[aw_read_ptr] == 3'd5)
                   & (aw_burst[aw_read_ptr] == 2'b01)
                   & head_len[0]
                   & (head_len < 8'(2 * MAX_BURST_LINES))
                   & (head_addr[31:30] == 2'd0)
                   & (head_addr[5:0] == 6'd0);

  // W skid pair at the pins
  logic                w_main_valid;
  logic [BEAT_W-1:0]   w_main_data;
  logic [31:0]         w_main_strb;
  logic                w_main_last;
  logic                w_skid_valid;
  logic [BEAT_W-1:0]   w_skid_data;
  logic [31:0]         w_skid_strb;
  logic                w_skid_last;
  logic                wready_q;
  logic                w_accept;
  logic                w_main_take;
  logic                w_main_free;
  logic                w_main_load;
  logic                w_skid_load;
  logic                w_skid_valid_next;

  assign prod_wready = wready_q;
  assign w_accept    = prod_wvalid & wready_q;
  assign w_main_free = ~w_main_valid | w_main_take;
  assign w_main_load = w_main_free & (w_skid_valid | w_accept);
  assign w_skid_load = w_accept & ~w_main_free;

  // wready is only high while the skid register is empty
  assign w_skid_valid_next = w_skid_valid ? ~w_main_free : w_skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_main_valid <= 1'b0;
      w_skid_valid <= 1'b0;
      wready_q     <= 1'b0;
    end else begin
      w_main_valid <= ~w_main_free | w_skid_valid | w_accept;
      w_skid_valid <= w_skid_valid_next;
      wready_q     <= core_ready & ~w_skid_valid_next;
    end
  end

  logic w_main_clk;
  logic w_skid_clk;

  rbm_clock_gate u_w_main_gate (
    .clk         (clk),
    .enable      (w_main_load),
    .test_enable (scan_en),
    .gated_clk   (w_main_clk)
  );

  rbm_clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (w_skid_load),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );

  always_ff @(posedge w_main_clk) begin
    if (w_skid_valid) begin
      w_main_data <= w_skid_data;
      w_main_strb <= w_skid_strb;
      w_main_last <= w_skid_last;
    end else begin
      w_main_data <= prod_wdata;
      w_main_strb <= prod_wstrb;
      w_main_last <= prod_wlast;
    end
  end

  always_ff @(posedge w_skid_clk) begin
    w_skid_data <= prod_wdata;
    w_skid_strb <= prod_wstrb;
    w_skid_last <= prod_wlast;
  end

  // Beats are matched to the head burst by count. A good burst fills one line
  // for every two beats, and a failed burst drops its beats and leaves one
  // marker line behind its last beat, which reports the error.
  logic [7:0]            w_beat;
  logic                  w_last_beat;
  logic                  w_second_beat;
  logic                  w_beat_ok;
  logic                  w_needs_line;
  logic                  fill_first;
  logic                  fill_second;
  logic                  fill_marker;
  logic                  line_room;
  logic [LINE_IDX_W-1:0] line_free;
  logic [LINE_IDX_W-1:0] line_fill;

  assign w_last_beat   = (w_beat == head_len);
  assign w_second_beat = w_beat[0];
  assign w_beat_ok     = (&w_main_strb) & (w_main_last == w_last_beat);
  assign w_needs_line  = head_good ? ~w_second_beat : w_last_beat;

  assign w_main_take = w_main_valid & head_valid & (~w_needs_line | line_room);
  assign fill_first  = w_main_take & head_good & ~w_second_beat;
  assign fill_second = w_main_take & head_good & w_second_beat;
  assign fill_marker = w_main_take & ~head_good & w_last_beat;
  assign aw_pop      = w_main_take & w_last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_beat <= '0;
    end else if (aw_pop) begin
      w_beat <= '0;
    end else if (w_main_take) begin
      w_beat <= w_beat + 8'd1;
    end
  end

  // the second beat goes to the line opened by the first
  always_ff @(posedge clk) begin
    if (fill_first) begin
      line_fill <= line_free;
    end
  end

  // line buffer
  logic [LINES-1:0]                   line_valid;
  logic [LINES-1:0]                   line_full;
  logic [LINES-1:0]                   line_granted;
  logic [LINES-1:0]                   line_marker;
  logic [LINES-1:0]                   line_ok;
  logic [LINES-1:0]                   line_tail;
  logic [LINES-1:0]                   line_behind;
  logic [LINES-1:0][LINE_IDX_W-1:0]   line_ahead;
  logic [LINES-1:0][BURST_W-1:0]      line_place;
  logic [LINES-1:0][STREAM_W-1:0]     line_stream;
  logic [LINES-1:0][LINE_W-1:0]       line_number;
  logic [LINES-1:0][BEAT_W-1:0]       line_beat0;
  logic [LINES-1:0][BEAT_W-1:0]       line_beat1;
  logic                               line_open;

  assign line_open = fill_first | fill_marker;
  assign line_room = ~(&line_valid);

  always_comb begin
    line_free = '0;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (!line_valid[i]) begin
        line_free = LINE_IDX_W'(i);
      end
    end
  end

  for (genvar i = 0; i < LINES; i++) begin : g_line
    logic              beat0_clk;
    logic              beat1_clk;
    logic [BEAT_W-1:0] beat0_q;
    logic [BEAT_W-1:0] beat1_q;

    rbm_clock_gate u_beat0_gate (
      .clk         (clk),
      .enable      (fill_first & (line_free == LINE_IDX_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (beat0_clk)
    );

    rbm_clock_gate u_beat1_gate (
      .clk         (clk),
      .enable      (fill_second & (line_fill == LINE_IDX_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (beat1_clk)
    );

    always_ff @(posedge beat0_clk) begin
      beat0_q <= w_main_data;
    end

    always_ff @(posedge beat1_clk) begin
      beat1_q <= w_main_data;
    end

    assign line_beat0[i] = beat0_q;
    assign line_beat1[i] = beat1_q;
  end

  always_ff @(posedge clk) begin
    if (line_open) begin
      line_place[line_free]  <= head_place;
      line_stream[line_free] <= head_stream;
      line_number[line_free] <= head_line + LINE_W'(w_beat[3:1]);
    end
  end

  // offer stage
  logic                  req_valid_q;
  logic [STREAM_W-1:0]   req_stream_q;
  logic [LINE_W-1:0]     req_line_q;
  logic [LINE_IDX_W-1:0] req_index;
  logic [LINES-1:0]      req_hot;
  logic [LINE_IDX_W-1:0] offer_index;
  logic [LINE_IDX_W-1:0] turn;
  logic                  offer_ready;
  logic                  offer_step;
  logic                  offer_send;
  logic                  offer_drop;
  logic                  offer_error;
  logic                  answer_slot;
  logic                  answer_spill;
  logic                  answer_refuse;
  logic                  answer_any;
  logic                  write_room;

  assign req_valid  = req_valid_q;
  assign req_stream = req_stream_q;
  assign req_line   = req_line_q;

  // the allocator answers only this port, also in a cycle the request is held back
  assign answer_slot   = alloc_slot_grant;
  assign answer_spill  = alloc_spill_grant;
  assign answer_refuse = alloc_refuse;
  assign answer_any    = answer_slot | answer_spill | answer_refuse;

  // A line may be offered when both its beats are in and the line before it
  // in its stream has had its answer. A grant of the shown line releases the
  // line behind it in the cycle the grant is seen, a refusal one cycle later,
  // so that the refusal and a failed check never pulse err_valid together.
  // The choice is made both ways ahead of the answer, which only selects.
  logic [LINES-1:0] after_turn;
  logic [LINES-1:0] offer_now;
  logic [LINES-1:0] offer_granted;
  logic [LINES-1:0] pick_now;
  logic [LINES-1:0] pick_granted;
  logic [LINES-1:0] offer_hot;
  logic             answer_grant;

  // round robin, starting after the last line offered
  function automatic logic [LINES-1:0] round_robin(logic [LINES-1:0] request, logic [LINES-1:0] after);
    logic [LINES-1:0] above;
    logic [LINES-1:0] first_above;
    logic [LINES-1:0] first_any;
    logic             seen_above;
    logic             seen_any;
    above = request & after;
    seen_above = 1'b0;
    seen_any = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      first_above[i] = above[i] & ~seen_above;
      first_any[i] = request[i] & ~seen_any;
      seen_above |= above[i];
      seen_any |= request[i];
    end
    return (above != '0) ? first_above : first_any;
  endfunction

  assign after_turn[0] = 1'b0;

  for (genvar i = 1; i < LINES; i++) begin : g_after
    assign after_turn[i] = (LINE_IDX_W'(i) > turn);
  end

  for (genvar i = 0; i < LINES; i++) begin : g_offer
    logic waiting;

    assign waiting          = line_valid[i] & line_full[i] & ~line_granted[i];
    assign offer_now[i]     = waiting & ~line_behind[i] & ~(req_hot[i] & req_valid_q);
    assign offer_granted[i] = waiting & (~line_behind[i] | (line_ahead[i] == req_index)) & ~req_hot[i];
  end

  assign pick_now     = round_robin(offer_now, after_turn);
  assign pick_granted = round_robin(offer_granted, after_turn);
  assign answer_grant = answer_slot | answer_spill;
  assign offer_hot    = answer_grant ? pick_granted : pick_now;

  always_comb begin
    offer_index = '0;
    for (int i = 0; i < LINES; i++) begin
      offer_index |= offer_hot[i] ? LINE_IDX_W'(i) : '0;
    end
  end

  // A taken request with no answer must wait. When another line could be
  // offered, the request is held back for one cycle (leave), the answer to its
  // last showing comes in that cycle, and with none the turn passes on.
  logic asked;
  logic waited;
  logic leave;
  logic leave_next;

  assign waited     = asked & ~answer_any;
  assign leave_next = waited & ~leave & (offer_now != '0);

  // A line whose burst has lost a line is dropped, and the first failure
  // reports. A burst is marked failed in the cycle after a drop, when its next
  // line is released.
  logic [LINES-1:0] line_failed;
  logic [LINES-1:0] line_sendable;
  logic [LINES-1:0] line_reports;

  for (genvar i = 0; i < LINES; i++) begin : g_check
    assign line_failed[i]   = burst_failed[line_place[i]];
    assign line_sendable[i] = ~line_marker[i] & ~line_failed[i] & line_ok[i];
    assign line_reports[i]  = line_marker[i] | (~line_failed[i] & ~line_ok[i]);
  end

  assign offer_ready = answer_grant ? (offer_granted != '0) : (offer_now != '0);
  assign offer_step  = offer_ready & (~req_valid_q | answer_grant) & ~answer_refuse & write_room;
  assign offer_send  = offer_step & ((offer_hot & line_sendable) != '0);
  assign offer_drop  = offer_step & ~offer_send;
  assign offer_error = offer_step & ((offer_hot & line_reports) != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      turn        <= '0;
      asked       <= 1'b0;
      leave       <= 1'b0;
    end else begin
      if (offer_send) begin
        req_valid_q <= 1'b1;
      end else if (answer_any || leave_next) begin
        req_valid_q <= 1'b0;
      end

      if (offer_step) begin
        turn <= offer_index;
      end

      asked <= req_valid_q & ~answer_any;
      leave <= leave_next;
    end
  end

  logic [STREAM_W-1:0] offer_stream;
  logic [LINE_W-1:0]   offer_line;

  always_comb begin
    offer_stream = '0;
    offer_line = '0;
    for (int i = 0; i < LINES; i++) begin
      offer_stream |= line_stream[i] & {STREAM_W{offer_hot[i]}};
      offer_line |= line_number[i] & {LINE_W{offer_hot[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (offer_send) begin
      req_stream_q <= offer_stream;
      req_line_q   <= offer_line;
      req_index    <= offer_index;
      req_hot      <= offer_hot;
    end
  end

  // window writes, in grant order
  logic [WRITES-1:0]                   write_valid;
  logic [WRITES-1:0][LINES-1:0]        write_hot;
  logic [WRITES-1:0][SLOT_W-1:0]       write_slot;
  logic [WRITES-1:0][STREAM_W-1:0]     write_stream;
  logic [WRITES-1:0][LINE_W-1:0]       write_line;
  logic [WRITE_W:0]                    write_count;
  logic [WRITE_W:0]                    write_tail;
  logic [WRITE_W:0]                    write_count_next;
  logic                                write_pop;

  // Both writes select their line one-hot from registers, which keeps the
  // 512 data selects of each to an AND-OR. A spill goes out in the cycle its
  // grant is seen.
  always_comb begin
    spill_data = '0;
    wr_data = '0;
    for (int i = 0; i < LINES; i++) begin
      spill_data |= {line_beat1[i], line_beat0[i]} & {LINE_BITS{req_hot[i]}};
      wr_data |= {line_beat1[i], line_beat0[i]} & {LINE_BITS{write_hot[0][i]}};
    end
  end

  assign spill_valid = answer_spill;
  assign spill_entry = alloc_entry;

  assign write_pop  = write_valid[0] & wr_grant;
  assign write_tail = write_count - (WRITE_W + 1)'(write_pop);
  assign write_count_next = write_tail + (WRITE_W + 1)'(answer_slot);

  // A line is offered only while the write queue would still have a place
  // for it, since one request is answered at a time. The places are counted
  // before this cycle's write, which can only leave more.
  assign write_room = ((write_count + (WRITE_W + 1)'(answer_slot)) < (WRITE_W + 1)'(WRITES));

  assign wr_valid  = write_valid[0];
  assign wr_slot   = write_slot[0];
  assign wr_stream = write_stream[0];
  assign wr_line   = write_line[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      write_count <= '0;
    end else begin
      write_count <= write_count_next;
      for (int k = 0; k < WRITES; k++) begin
        if (answer_slot && write_tail == (WRITE_W + 1)'(k)) begin
          write_valid[k] <= 1'b1;
        end else if (write_pop) begin
          write_valid[k] <= (k < WRITES - 1) ? write_valid[(k + 1) % WRITES] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < WRITES; k++) begin
      if (answer_slot && write_tail == (WRITE_W + 1)'(k)) begin
        write_hot[k]    <= req_hot;
        write_slot[k]   <= alloc_slot;
        write_stream[k] <= req_stream_q;
        write_line[k]   <= req_line_q;
      end else if (write_pop && k < WRITES - 1) begin
        write_hot[k]    <= write_hot[(k + 1) % WRITES];
        write_slot[k]   <= write_slot[(k + 1) % WRITES];
        write_stream[k] <= write_stream[(k + 1) % WRITES];
        write_line[k]   <= write_line[(k + 1) % WRITES];
      end
    end
  end

  // A line leaves the buffer once it is written to the window, handed to a
  // tracker entry, refused or dropped. Its place is free from the next cycle.
  logic [LINES-1:0] line_leave;
  logic [LINES-1:0] line_answered;
  logic [LINES-1:0] line_dropped;

  for (genvar i = 0; i < LINES; i++) begin : g_leave
    assign line_answered[i] = req_hot[i] & answer_any;
    assign line_leave[i]    = (write_hot[0][i] & write_pop)
                            | (req_hot[i] & (answer_spill | answer_refuse))
                            | (offer_hot[i] & offer_drop);
  end

  // A drop releases the next line of its stream one cycle late, which keeps
  // the offer choice off the release of every line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_dropped <= '0;
    end else begin
      line_dropped <= offer_hot & {LINES{offer_drop}};
    end
  end

  // The newest line of a stream that has no answer yet is its tail. A new
  // line of that stream waits behind it, also behind a tail dropped in this
  // cycle, which then releases it in the next.
  logic [LINES-1:0]      tail_match;
  logic                  open_behind;
  logic [LINE_IDX_W-1:0] open_ahead;

  for (genvar i = 0; i < LINES; i++) begin : g_tail
    assign tail_match[i] = line_valid[i] & line_tail[i] & ~line_granted[i] & ~line_answered[i] & (line_stream[i] == head_stream);
  end

  assign open_behind = (tail_match != '0);

  always_comb begin
    open_ahead = '0;
    for (int i = 0; i < LINES; i++) begin
      open_ahead |= tail_match[i] ? LINE_IDX_W'(i) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (line_open && line_free == LINE_IDX_W'(i)) begin
          line_valid[i] <= 1'b1;
        end else if (line_leave[i]) begin
          line_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Line flags only matter while the line is valid, so they are set when it
  // opens and changed as it moves on.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (line_open && line_free == LINE_IDX_W'(i)) begin
        line_full[i]    <= fill_marker;
        line_granted[i] <= 1'b0;
        line_marker[i]  <= fill_marker;
        line_ok[i]      <= w_beat_ok;
        line_tail[i]    <= fill_first;
        line_behind[i]  <= fill_first & open_behind;
        line_ahead[i]   <= open_ahead;
      end else begin
        if (fill_second && line_fill == LINE_IDX_W'(i)) begin
          line_full[i] <= 1'b1;
          line_ok[i]   <= line_ok[i] & w_beat_ok;
        end
        if (answer_slot && req_hot[i]) begin
          line_granted[i] <= 1'b1;
        end
        if (fill_first && tail_match[i]) begin
          line_tail[i] <= 1'b0;
        end
        if (line_answered[line_ahead[i]] || line_dropped[line_ahead[i]]) begin
          line_behind[i] <= 1'b0;
        end
      end
    end
  end

  // Burst table. A line dropped in the last cycle still holds its burst's B
  // back while the burst is marked failed.
  logic [LINES-1:0][BURSTS-1:0] line_place_hot;
  logic [BURSTS-1:0]            burst_lines;
  logic [BURSTS-1:0]            burst_refused;
  logic [BURSTS-1:0]            burst_dropped;
  logic [BURSTS-1:0]            b_ready;
  logic [BURSTS-1:0]            b_hot;
  logic [BURSTS-1:0]            b_before;
  logic                         b_room;
  logic [BURSTS-1:0]            new_ahead;

  for (genvar i = 0; i < LINES; i++) begin : g_place
    assign line_place_hot[i] = BURSTS'(1) << line_place[i];
  end

  always_comb begin
    burst_lines = '0;
    burst_refused = '0;
    burst_dropped = '0;
    for (int i = 0; i < LINES; i++) begin
      burst_lines |= line_place_hot[i] & {BURSTS{line_valid[i] | line_dropped[i]}};
      burst_refused |= line_place_hot[i] & {BURSTS{req_hot[i] & answer_refuse}};
      burst_dropped |= line_place_hot[i] & {BURSTS{line_dropped[i]}};
    end
  end

  for (genvar j = 0; j < BURSTS; j++) begin : g_burst
    assign b_ready[j]   = burst_valid[j] & burst_w_done[j] & ~burst_lines[j] & (burst_ahead[j] == '0);
    assign new_ahead[j] = burst_valid[j] & ~b_hot[j] & (burst_id[j] == prod_awid);
  end

  assign b_before[0] = 1'b0;

  for (genvar j = 1; j < BURSTS; j++) begin : g_b_first
    assign b_before[j] = b_before[j-1] | b_ready[j-1];
  end

  assign b_hot  = b_ready & ~b_before & {BURSTS{b_room}};
  assign b_take = (b_hot != '0);

  always_comb begin
    b_take_index = '0;
    for (int j = 0; j < BURSTS; j++) begin
      b_take_index |= b_hot[j] ? BURST_W'(j) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= '0;
      burst_ahead <= '0;
    end else begin
      for (int j = 0; j < BURSTS; j++) begin
        if (aw_push && burst_free == BURST_W'(j)) begin
          burst_valid[j] <= 1'b1;
          burst_ahead[j] <= new_ahead;
        end else begin
          if (b_hot[j]) begin
            burst_valid[j] <= 1'b0;
          end
          burst_ahead[j] <= burst_ahead[j] & ~b_hot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < BURSTS; j++) begin
      if (aw_push && burst_free == BURST_W'(j)) begin
        burst_id[j]     <= prod_awid;
        burst_w_done[j] <= 1'b0;
        burst_failed[j] <= 1'b0;
      end else begin
        if (aw_pop && head_place == BURST_W'(j)) begin
          burst_w_done[j] <= 1'b1;
        end
        if (burst_refused[j] || burst_dropped[j]) begin
          burst_failed[j] <= 1'b1;
        end
      end
    end
  end

  // B queue, head at the pins
  logic [B_DEPTH-1:0]      b_valid;
  logic [B_DEPTH-1:0][3:0] b_id;
  logic [B_DEPTH-1:0][1:0] b_resp;
  logic                    b_pop;
  logic                    b_push;
  logic [3:0]              b_push_id;
  logic [1:0]              b_push_resp;

  assign prod_bvalid = b_valid[0];
  assign prod_bid    = b_id[0];
  assign prod_bresp  = b_resp[0];
  assign b_pop       = b_valid[0] & prod_bready;
  assign b_push      = b_take;
  assign b_push_id   = burst_id[b_take_index];
  assign b_push_resp = burst_failed[b_take_index] ? RESP_SLVERR : RESP_OKAY;

  // a new response is only taken while the second place is free
  assign b_room = ~b_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= '0;
    end else begin
      if (b_pop) begin
        b_valid[0] <= b_valid[1] | b_push;
        b_valid[1] <= 1'b0;
      end else if (b_push) begin
        b_valid[0] <= 1'b1;
        b_valid[1] <= b_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_pop) begin
      if (b_valid[1]) begin
        b_id[0]   <= b_id[1];
        b_resp[0] <= b_resp[1];
      end else begin
        b_id[0]   <= b_push_id;
        b_resp[0] <= b_push_resp;
      end
    end else if (b_push && !b_valid[0]) begin
      b_id[0]   <= b_push_id;
      b_resp[0] <= b_push_resp;
    end
    if (b_push && (b_pop ? b_valid[1] : b_valid[0])) begin
      b_id[1]   <= b_push_id;
      b_resp[1] <= b_push_resp;
    end
  end

  // Stored lines. A window write and a spill can finish in one cycle, so the
  // events queue up and leave one a cycle.
  logic [STORED_DEPTH-1:0]               stored_q;
  logic [STORED_DEPTH-1:0][STREAM_W-1:0] stored_stream_q;
  logic [$clog2(STORED_DEPTH):0]         stored_count;
  logic [$clog2(STORED_DEPTH):0]         stored_tail;
  logic                                  first_push;
  logic [STREAM_W-1:0]                   first_stream;
  logic                                  second_push;

  assign stored_valid  = stored_q[0];
  assign stored_stream = stored_stream_q[0];
  assign stored_tail   = stored_count - ($clog2(STORED_DEPTH) + 1)'(stored_q[0]);
  assign first_push    = write_pop | answer_spill;
  assign first_stream  = write_pop ? write_stream[0] : req_stream_q;
  assign second_push   = write_pop & answer_spill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q     <= '0;
      stored_count <= '0;
    end else begin
      stored_count <= stored_tail + ($clog2(STORED_DEPTH) + 1)'(first_push) + ($clog2(STORED_DEPTH) + 1)'(second_push);
      for (int k = 0; k < STORED_DEPTH; k++) begin
        if (stored_tail > ($clog2(STORED_DEPTH) + 1)'(k)) begin
          stored_q[k] <= (k < STORED_DEPTH - 1) ? stored_q[(k + 1) % STORED_DEPTH] : 1'b0;
        end else if (stored_tail == ($clog2(STORED_DEPTH) + 1)'(k)) begin
          stored_q[k] <= first_push;
        end else if (stored_tail + ($clog2(STORED_DEPTH) + 1)'(1) == ($clog2(STORED_DEPTH) + 1)'(k)) begin
          stored_q[k] <= second_push;
        end else begin
          stored_q[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < STORED_DEPTH; k++) begin
      if (stored_tail > ($clog2(STORED_DEPTH) + 1)'(k)) begin
        stored_stream_q[k] <= stored_stream_q[(k + 1) % STORED_DEPTH];
      end else if (stored_tail == ($clog2(STORED_DEPTH) + 1)'(k)) begin
        stored_stream_q[k] <= first_stream;
      end else begin
        stored_stream_q[k] <= req_stream_q;
      end
    end
  end

  // busy streams and errors
  logic [STREAMS-1:0] busy_next;

  always_comb begin
    busy_next = '0;
    for (int k = 0; k < WRITES; k++) begin
      if (write_valid[k]) begin
        busy_next[write_stream[k]] = 1'b1;
      end
    end
    for (int k = 0; k < STORED_DEPTH; k++) begin
      if (stored_q[k]) begin
        busy_next[stored_stream_q[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= '0;
      err_valid <= 1'b0;
    end else begin
      busy      <= busy_next;
      err_valid <= answer_refuse | offer_error;
    end
  end

  // Loaded only with an error, so that the error register's stream decode
  // never sees an unwritten line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_stream <= '0;
    end else if (answer_refuse) begin
      err_stream <= req_stream_q;
    end else if (offer_error) begin
      err_stream <= offer_stream;
    end
  end

endmodule
