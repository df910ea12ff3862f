// Consumer egress: AXI4 read slave of the consumer port
// AR bursts are taken at the pins into a burst table, and one burst at a time offers
// its lines to the allocator. When a line must wait, the turn passes to another burst
// whose ID and stream differ from those of every older burst still offering. Answered
// lines wait in a line queue until their slot is ready and the R buffer has room for
// both beats, and each is then read through the crossbar with one request. Data and
// tag come back two cycles after the grant, the tag is checked, and the beats join the
// R buffer in answer order together with the error beats of refused lines and bad
// bursts.
module rbm_egress
  import rbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_ready,

  // consumer port, AXI4 read slave
  input  logic [3:0]            cons_arid,
  input  logic [31:0]           cons_araddr,
  input  logic [7:0]            cons_arlen,
  input  logic [2:0]            cons_arsize,
  input  logic [1:0]            cons_arburst,
  input  logic                  cons_arvalid,
  output logic                  cons_arready,
  output logic [3:0]            cons_rid,
  output logic [BEAT_W-1:0]     cons_rdata,
  output logic [1:0]            cons_rresp,
  output logic                  cons_rlast,
  output logic                  cons_rvalid,
  input  logic                  cons_rready,

  // line requests to the allocator
  output logic                  req_valid,
  output logic [STREAM_W-1:0]   req_stream,
  output logic [LINE_W-1:0]     req_line,
  input  logic                  alloc_grant,
  input  logic                  alloc_refuse,
  input  logic [SLOT_W-1:0]     alloc_slot,

  // ready bit lookup
  output logic [SLOT_W-1:0]     check_slot,
  input  logic                  slot_ready,

  // crossbar read
  output logic                  rd_valid,
  output logic [SLOT_W-1:0]     rd_slot,
  input  logic                  rd_grant,
  input  logic [LINE_BITS-1:0]  rd_data,
  input  logic [31:0]           rd_tag,

  // slot release and error report
  output logic                  release_valid,
  output logic [STREAM_W-1:0]   release_stream,
  output logic                  err_valid,
  output logic [STREAM_W-1:0]   err_stream
);

  localparam int BURSTS  = 4;
  localparam int LINES   = 4;
  localparam int RLINES  = 3;

  // AR at the pins

  logic ar_accept;
  logic ar_ok;

  assign ar_accept = cons_arvalid & cons_arready;
  assign ar_ok     = (cons_arsize == 3'd5)
                   & (cons_arburst == 2'b01)
                   & cons_arlen[0]
                   & (cons_arlen[7:4] == 4'd0)
                   & (cons_araddr[31:30] == 2'b00)
                   & (cons_araddr[5:0] == 6'd0);

  // Burst table. A burst stays from its AR until its last line is answered,
  // and bursts leave in any order. burst_ahead holds the older bursts that
  // must finish first (same ID, or same stream when neither is a burst
  // error), burst_older every older burst.
  logic [BURSTS-1:0]   burst_valid;
  logic [3:0]          burst_id     [BURSTS];
  logic [STREAM_W-1:0] burst_stream [BURSTS];
  logic [LINE_W-1:0]   burst_line   [BURSTS];
  logic [3:0]          burst_left   [BURSTS];
  logic [7:0]          burst_len    [BURSTS];
  logic                burst_error  [BURSTS];
  logic [BURSTS-1:0]   burst_ahead  [BURSTS];
  logic [BURSTS-1:0]   burst_older  [BURSTS];
  logic [2:0]          burst_count;
  logic [2:0]          burst_count_next;
  logic                burst_push;
  logic                burst_pop;
  logic [1:0]          free_index;

  always_comb begin
    free_index = '0;
    for (int j = BURSTS - 1; j >= 0; j--) begin
      if (!burst_valid[j]) begin
        free_index = 2'(j);
      end
    end
  end

  // current burst and allocator request

  logic                cur_valid;
  logic [1:0]          cur_index;
  logic                cur_error;
  logic [3:0]          cur_id;
  logic [STREAM_W-1:0] cur_stream;
  logic [LINE_W-1:0]   cur_line;
  logic [3:0]          cur_left;
  logic [7:0]          cur_len;
  logic                cur_last;
  logic                error_push;
  logic                cur_done;
  logic                cur_free;

  logic [2:0]          line_count;
  logic                line_push;
  logic                line_room;

  assign cur_last   = (cur_left == 4'd1);
  assign line_room  = (line_count < 3'(LINES));
  assign error_push = cur_valid & cur_error & line_room;
  assign cur_done   = error_push | alloc_refuse | (alloc_grant & cur_last);
  assign cur_free   = ~cur_valid | cur_done;

  // The allocator answers in t + 1 the request it took in t. A taken request
  // with no answer must wait, and if another burst can offer a line, the
  // request is held back for one cycle (leave). The answer to the last
  // showing then arrives while the current burst is still loaded, and with no
  // answer the turn passes on.
  logic asked;
  logic waited;
  logic leave;
  logic leave_next;
  logic switch_turn;

  assign waited      = asked & ~alloc_grant & ~alloc_refuse;
  assign switch_turn = leave & ~alloc_grant & ~alloc_refuse;

  // Bursts that may offer a line, both for the case that the current burst
  // leaves the table in this cycle and for the case that it stays, so that
  // the answer only selects. A turn passed on goes to the oldest burst younger
  // than the current one, else to the oldest. A finished burst hands on to
  // the oldest, so that a burst passed over is tried again before younger ones.
  logic [BURSTS-1:0] cur_hot;
  logic [BURSTS-1:0] leaving;
  logic [BURSTS-1:0] remaining;
  logic [BURSTS-1:0] without_cur;
  logic [BURSTS-1:0] ready_without;
  logic [BURSTS-1:0] ready_with;
  logic [BURSTS-1:0] others_with;
  logic [BURSTS-1:0] after_cur;
  logic [BURSTS-1:0] first_without;
  logic [BURSTS-1:0] first_after;
  logic [BURSTS-1:0] first_with;
  logic [BURSTS-1:0] pick_turn;
  logic [BURSTS-1:0] pick;
  logic [1:0]        pick_index;

  assign cur_hot     = cur_valid ? (BURSTS'(1) << cur_index) : '0;
  assign leaving     = cur_done ? cur_hot : '0;
  assign remaining   = burst_valid & ~leaving;
  assign without_cur = burst_valid & ~cur_hot;
  assign others_with = ready_with & ~cur_hot;

  for (genvar j = 0; j < BURSTS; j++) begin : g_turn
    assign ready_without[j] = without_cur[j] & ((burst_ahead[j] & without_cur) == '0);
    assign ready_with[j]    = burst_valid[j] & (burst_ahead[j] == '0);
    assign after_cur[j]     = ((burst_older[j] & cur_hot) != '0);
    assign first_without[j] = ready_without[j] & ((burst_older[j] & ready_without) == '0);
    assign first_after[j]   = others_with[j] & after_cur[j] & ((burst_older[j] & others_with & after_cur) == '0);
    assign first_with[j]    = others_with[j] & ((burst_older[j] & others_with) == '0);
  end

  assign pick_turn = (first_after != '0) ? first_after : first_with;
  assign pick      = cur_free ? first_without : pick_turn;

  // the picked burst, selected one-hot
  logic                pick_error;
  logic [3:0]          pick_id;
  logic [STREAM_W-1:0] pick_stream;
  logic [LINE_W-1:0]   pick_line;
  logic [3:0]          pick_left;
  logic [7:0]          pick_len;

  always_comb begin
    pick_index = '0;
    pick_error = 1'b0;
    pick_id = '0;
    pick_stream = '0;
    pick_line = '0;
    pick_left = '0;
    pick_len = '0;
    for (int j = 0; j < BURSTS; j++) begin
      pick_index |= pick[j] ? 2'(j) : '0;
      pick_error |= burst_error[j] & pick[j];
      pick_id |= burst_id[j] & {4{pick[j]}};
      pick_stream |= burst_stream[j] & {STREAM_W{pick[j]}};
      pick_line |= burst_line[j] & {LINE_W{pick[j]}};
      pick_left |= burst_left[j] & {4{pick[j]}};
      pick_len |= burst_len[j] & {8{pick[j]}};
    end
  end

  logic take_table;
  logic take_pins;

  assign take_table = cur_free ? (ready_without != '0) : (switch_turn & (others_with != '0));
  assign take_pins  = cur_free & (without_cur == '0) & ar_accept;
  assign leave_next = waited & ~leave & (others_with != '0);
  assign burst_push = ar_accept;
  assign burst_pop  = cur_done;

  // new burst: everything left in the table is older
  logic [BURSTS-1:0] new_ahead;

  for (genvar i = 0; i < BURSTS; i++) begin : g_new
    assign new_ahead[i] = remaining[i]
                        & ((burst_id[i] == cons_arid)
                        | (~burst_error[i] & ar_ok & (burst_stream[i] == cons_araddr[29:26])));
  end

  // A turn's write-back never meets the new burst, which takes a free place.
  always_ff @(posedge clk) begin
    if (burst_push) begin
      burst_id[free_index] <= cons_arid;
      burst_stream[free_index] <= cons_araddr[29:26];
      burst_line[free_index] <= cons_araddr[25:6];
      burst_left[free_index] <= {1'b0, cons_arlen[3:1]} + 4'd1;
      burst_len[free_index] <= cons_arlen;
      burst_error[free_index] <= ~ar_ok;
    end
    if (switch_turn & take_table) begin
      burst_line[cur_index] <= cur_line;
      burst_left[cur_index] <= cur_left;
    end
  end

  assign burst_count_next = burst_count + {2'b0, burst_push} - {2'b0, burst_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= '0;
      burst_count <= '0;
      cons_arready <= 1'b0;
      for (int j = 0; j < BURSTS; j++) begin
        burst_ahead[j] <= '0;
        burst_older[j] <= '0;
      end
    end
    else begin
      for (int j = 0; j < BURSTS; j++) begin
        if (burst_push && free_index == 2'(j)) begin
          burst_valid[j] <= 1'b1;
          burst_ahead[j] <= new_ahead;
          burst_older[j] <= remaining;
        end
        else begin
          if (leaving[j]) begin
            burst_valid[j] <= 1'b0;
          end
          burst_ahead[j] <= burst_ahead[j] & ~leaving;
          burst_older[j] <= burst_older[j] & ~leaving;
        end
      end
      burst_count <= burst_count_next;
      cons_arready <= core_ready & (burst_count_next < 3'(BURSTS));
    end
  end

  always_ff @(posedge clk) begin
    if (take_table) begin
      cur_index <= pick_index;
      cur_error <= pick_error;
      cur_id <= pick_id;
      cur_len <= pick_len;
      cur_left <= pick_left;
    end
    else if (take_pins) begin
      cur_index <= free_index;
      cur_error <= ~ar_ok;
      cur_id <= cons_arid;
      cur_len <= cons_arlen;
      cur_left <= {1'b0, cons_arlen[3:1]} + 4'd1;
    end
    else if (alloc_grant) begin
      cur_left <= cur_left - 4'd1;
    end
  end

  // The request fields come straight from these flops, so they are reset to keep
  // unknowns out of the allocator's decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_stream <= '0;
      cur_line <= '0;
      asked <= 1'b0;
      leave <= 1'b0;
    end
    else begin
      if (take_table) begin
        cur_valid <= 1'b1;
        cur_stream <= pick_stream;
        cur_line <= pick_line;
      end
      else if (take_pins) begin
        cur_valid <= 1'b1;
        cur_stream <= cons_araddr[29:26];
        cur_line <= cons_araddr[25:6];
      end
      else if (cur_done) begin
        cur_valid <= 1'b0;
      end
      else if (alloc_grant) begin
        cur_line <= cur_line + 20'd1;
      end
      asked <= req_valid & ~alloc_grant & ~alloc_refuse;
      leave <= leave_next;
    end
  end

  // A request is shown only while the line queue has room for its answer. The
  // room is counted before this cycle's issue, which can only leave more.
  logic req_next;
  logic new_valid;

  assign new_valid = alloc_grant | alloc_refuse | error_push;

  always_comb begin
    if (take_table) begin
      req_next = ~pick_error;
    end
    else if (take_pins) begin
      req_next = ar_ok;
    end
    else begin
      req_next = cur_valid & ~cur_done & ~cur_error & ~leave_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end
    else begin
      req_valid <= req_next & ((line_count + {2'b0, new_valid}) < 3'(LINES));
    end
  end

  assign req_stream = cur_stream;
  assign req_line   = cur_line;

  // error report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_stream <= '0;
    end
    else begin
      err_valid <= alloc_refuse | error_push;
      if (alloc_refuse | error_push) begin
        err_stream <= cur_stream;
      end
    end
  end

  // line queue of answered lines

  logic                q_read   [LINES];
  logic [SLOT_W-1:0]   q_slot   [LINES];
  logic [STREAM_W-1:0] q_stream [LINES];
  logic [LINE_W-1:0]   q_line   [LINES];
  logic [3:0]          q_id     [LINES];
  logic                q_last   [LINES];
  logic [8:0]          q_beats  [LINES];
  logic [1:0]          q_head;
  logic [1:0]          q_tail;
  logic                q_empty;
  logic                head_stored;
  logic [SLOT_W-1:0]   head_slot;

  // entry from this answer
  logic                new_read;
  logic [8:0]          new_beats;
  logic                new_last;

  assign new_read = alloc_grant;
  assign new_last = ~alloc_grant | cur_last;

  always_comb begin
    if (alloc_grant) begin
      new_beats = 9'd2;
    end
    else if (alloc_refuse) begin
      new_beats = {4'b0, cur_left, 1'b0};
    end
    else begin
      new_beats = {1'b0, cur_len} + 9'd1;
    end
  end

  // issue candidate (queue head, or the answer itself when the queue is empty)
  logic                cand_valid;
  logic                cand_read;
  logic                cand_stored;
  logic [SLOT_W-1:0]   cand_slot;
  logic [STREAM_W-1:0] cand_stream;
  logic [LINE_W-1:0]   cand_line;
  logic [3:0]          cand_id;
  logic                cand_last;
  logic [8:0]          cand_beats;
  logic                error_two;
  logic                error_final;


  always_comb begin
    if (q_empty) begin
      cand_valid = alloc_grant;
      cand_read = 1'b1;
      cand_stored = slot_ready;
      cand_slot = alloc_slot;
      cand_stream = cur_stream;
      cand_line = cur_line;
      cand_id = cur_id;
      cand_last = cur_last;
      cand_beats = 9'd2;
    end
    else begin
      cand_valid = 1'b1;
      cand_read = q_read[q_head];
      cand_stored = head_stored | slot_ready;
      cand_slot = head_slot;
      cand_stream = q_stream[q_head];
      cand_line = q_line[q_head];
      cand_id = q_id[q_head];
      cand_last = q_last[q_head];
      cand_beats = q_beats[q_head];
    end
  end

  assign check_slot  = cand_slot;
  assign error_two   = (cand_beats != 9'd1);
  assign error_final = (cand_beats <= 9'd2);

  // issue
  logic                unit_valid;
  logic                unit_read;
  logic                unit_free;
  logic                unit_advance;
  logic [1:0]          credits;
  logic                issue;
  logic                issue_two;
  logic                q_pop;
  logic                bypass;

  assign unit_free    = ~(unit_valid & unit_read & ~rd_grant);
  assign unit_advance = unit_valid & (~unit_read | rd_grant);
  assign issue        = cand_valid & unit_free & (credits != 2'd0) & (~cand_read | cand_stored);
  assign issue_two    = cand_read | error_two;
  assign bypass       = issue & q_empty;
  assign q_pop        = issue & ~q_empty & (cand_read | error_final);
  assign line_push    = new_valid & ~bypass;

  // q_empty is kept in its own flop because it selects the ready lookup address
  logic [2:0]          line_count_next;

  assign line_count_next = line_count + {2'b0, line_push} - {2'b0, q_pop};

  // The tail entry is written with every answer, also when it bypasses the queue,
  // to keep the ready lookup off the write enables.
  always_ff @(posedge clk) begin
    if (new_valid) begin
      q_read[q_tail] <= new_read;
      q_slot[q_tail] <= alloc_slot;
      q_stream[q_tail] <= cur_stream;
      q_line[q_tail] <= cur_line;
      q_id[q_tail] <= cur_id;
      q_last[q_tail] <= new_last;
      q_beats[q_tail] <= new_beats;
    end
    if (issue & ~q_empty & ~cand_read & ~error_final) begin
      q_beats[q_head] <= cand_beats - 9'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_head <= '0;
      q_tail <= '0;
      line_count <= '0;
      q_empty <= 1'b1;
      head_stored <= 1'b0;
    end
    else begin
      if (line_push) begin
        q_tail <= q_tail + 2'd1;
      end
      if (q_pop) begin
        q_head <= q_head + 2'd1;
      end
      line_count <= line_count_next;
      q_empty <= (line_count_next == 3'd0);
      if (q_pop) begin
        head_stored <= 1'b0;
      end
      else if (q_empty) begin
        head_stored <= line_push & new_read & slot_ready;
      end
      else begin
        head_stored <= cand_stored;
      end
    end
  end

  // A copy of the head slot keeps the queue's read mux out of the ready lookup.
  always_ff @(posedge clk) begin
    if (q_pop) begin
      head_slot <= (line_count >= 3'd2) ? q_slot[q_head + 2'd1] : alloc_slot;
    end
    else if (q_empty) begin
      head_slot <= alloc_slot;
    end
  end

  // read pipeline

  logic                unit_two;
  logic                unit_last;
  logic [3:0]          unit_id;
  logic [STREAM_W-1:0] unit_stream;
  logic [LINE_W-1:0]   unit_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_valid <= 1'b0;
    end
    else if (issue) begin
      unit_valid <= 1'b1;
    end
    else if (unit_advance) begin
      unit_valid <= 1'b0;
    end
  end

  // The unit fields load whenever the stage is free, so only unit_valid waits for
  // the ready lookup.
  always_ff @(posedge clk) begin
    if (unit_free) begin
      unit_read <= cand_read;
      unit_two <= issue_two;
      unit_last <= cand_read ? cand_last : error_final;
      unit_id <= cand_id;
      unit_stream <= cand_stream;
      unit_line <= cand_line;
      rd_slot <= cand_slot;
    end
  end

  assign rd_valid = unit_valid & unit_read;

  // bank access and capture stages
  logic                access_valid;
  logic                access_read;
  logic                access_two;
  logic                access_last;
  logic [3:0]          access_id;
  logic [STREAM_W-1:0] access_stream;
  logic [LINE_W-1:0]   access_line;
  logic                capture_valid;
  logic                capture_read;
  logic                capture_two;
  logic                capture_last;
  logic [3:0]          capture_id;
  logic [STREAM_W-1:0] capture_stream;
  logic [LINE_W-1:0]   capture_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
    end
    else begin
      access_valid <= unit_advance;
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_read <= unit_read;
    access_two <= unit_two;
    access_last <= unit_last;
    access_id <= unit_id;
    access_stream <= unit_stream;
    access_line <= unit_line;
    capture_read <= access_read;
    capture_two <= access_two;
    capture_last <= access_last;
    capture_id <= access_id;
    capture_stream <= access_stream;
    capture_line <= access_line;
  end

  // tag check, zero data on error
  logic              tag_ok;
  logic [BEAT_W-1:0] beat0_data;
  logic [BEAT_W-1:0] beat1_data;
  logic [1:0]        beat_resp;
  logic              beat0_last;

  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] tag_word;
  // verilator lint_on UNUSEDSIGNAL

  assign tag_word   = rd_tag;
  assign tag_ok     = capture_read
                    & (tag_word[25:24] == TAG_READY)
                    & (tag_word[23:20] == capture_stream)
                    & (tag_word[19:0] == capture_line);
  assign beat0_data = {BEAT_W{tag_ok}} & rd_data[BEAT_W-1:0];
  assign beat1_data = {BEAT_W{tag_ok}} & rd_data[LINE_BITS-1:BEAT_W];
  assign beat_resp  = tag_ok ? RESP_OKAY : RESP_SLVERR;
  assign beat0_last = capture_last & ~capture_two;

  // release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_stream <= '0;
    end
    else begin
      release_valid <= capture_valid & capture_read;
      if (capture_valid & capture_read) begin
        release_stream <= capture_stream;
      end
    end
  end

  // R buffer
  // Beat 0 goes straight to the output register when the buffer is empty, which
  // saves a cycle on a hit. Every unit in flight holds an entry credit, so the
  // buffer cannot overflow, and three entries are just enough for full rate.

  logic [BEAT_W-1:0] r_data0 [RLINES];
  logic [BEAT_W-1:0] r_data1 [RLINES];
  logic [1:0]        r_resp  [RLINES];
  logic [3:0]        r_id    [RLINES];
  logic              r_last0 [RLINES];
  logic              r_last1 [RLINES];
  logic [RLINES-1:0] r_valid0;
  logic [RLINES-1:0] r_valid1;
  logic [1:0]        r_head;
  logic [1:0]        r_tail;
  logic [1:0]        r_count;
  logic              out_free;
  logic              out_from_buffer;
  logic              out_from_capture;
  logic              out_load;
  logic              head_beat1;
  logic              r_pop;
  logic              r_push;
  logic [RLINES-1:0] r_write;

  assign out_free         = ~cons_rvalid | cons_rready;
  assign out_from_buffer  = out_free & (r_count != 2'd0);
  assign out_from_capture = out_free & (r_count == 2'd0) & capture_valid;
  assign out_load         = out_from_buffer | out_from_capture;
  assign head_beat1       = ~r_valid0[r_head];
  assign r_pop            = out_from_buffer & (head_beat1 | ~r_valid1[r_head]);
  assign r_push           = capture_valid & ~(out_from_capture & ~capture_two);

  for (genvar e = 0; e < RLINES; e++) begin : g_line
    logic              line_clk;
    logic [BEAT_W-1:0] data0;
    logic [BEAT_W-1:0] data1;
    logic [1:0]        resp;
    logic [3:0]        id;
    logic              last0;
    logic              last1;

    assign r_write[e] = r_push & (r_tail == 2'(e));

    rbm_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (r_write[e]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      data0 <= beat0_data;
      data1 <= beat1_data;
      resp <= beat_resp;
      id <= capture_id;
      last0 <= beat0_last;
      last1 <= capture_last;
    end

    assign r_data0[e] = data0;
    assign r_data1[e] = data1;
    assign r_resp[e]  = resp;
    assign r_id[e]    = id;
    assign r_last0[e] = last0;
    assign r_last1[e] = last1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        r_valid0[e] <= 1'b0;
        r_valid1[e] <= 1'b0;
      end
      else if (r_write[e]) begin
        r_valid0[e] <= ~out_from_capture;
        r_valid1[e] <= capture_two;
      end
      else if (out_from_buffer & (r_head == 2'(e)) & ~head_beat1) begin
        r_valid0[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_head <= '0;
      r_tail <= '0;
      r_count <= '0;
    end
    else begin
      if (r_push) begin
        r_tail <= (r_tail == 2'(RLINES - 1)) ? 2'd0 : r_tail + 2'd1;
      end
      if (r_pop) begin
        r_head <= (r_head == 2'(RLINES - 1)) ? 2'd0 : r_head + 2'd1;
      end
      r_count <= r_count + {1'b0, r_push} - {1'b0, r_pop};
    end
  end

  // output register
  logic out_clk;

  rbm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The gated clock carries cons_rready, so the select reads state only: when
  // the clock fires with the buffer empty, the beat comes from the capture.
  // This keeps the ready port off the 256 data selects.
  always_ff @(posedge out_clk) begin
    if (r_count == 2'd0) begin
      cons_rdata <= beat0_data;
    end
    else if (head_beat1) begin
      cons_rdata <= r_data1[r_head];
    end
    else begin
      cons_rdata <= r_data0[r_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cons_rvalid <= 1'b0;
      cons_rresp <= RESP_OKAY;
      cons_rlast <= 1'b0;
      cons_rid <= '0;
    end
    else begin
      if (out_load) begin
        cons_rvalid <= 1'b1;
      end
      else if (cons_rready) begin
        cons_rvalid <= 1'b0;
      end
      if (out_from_buffer) begin
        cons_rresp <= r_resp[r_head];
        cons_rlast <= head_beat1 ? r_last1[r_head] : r_last0[r_head];
        cons_rid <= r_id[r_head];
      end
      else if (out_from_capture) begin
        cons_rresp <= beat_resp;
        cons_rlast <= beat0_last;
        cons_rid <= capture_id;
      end
    end
  end

  // entry credits for units in flight and buffered
  logic credit_return;

  assign credit_return = r_pop | (capture_valid & ~r_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(RLINES);
    end
    else begin
      credits <= credits - {1'b0, issue} + {1'b0, credit_return};
    end
  end

endmodule
