// Producer ingress
//
// AXI4 write slave. AW bursts go from the pins into a four-place queue, and W
// beats pass a skid register pair and are sorted into a FIFO of whole lines by
// the burst at the head of that queue. Lines are offered to the allocator in
// order, granted lines are written to the window in grant order or into a
// tracker entry, and B is sent once the last line of its burst leaves the FIFO.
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
  localparam int LINES        = 4;
  localparam int LINE_PTR_W   = 2;
  localparam int B_DEPTH      = 2;
  localparam int STORED_DEPTH = 4;

  // AW queue, loaded straight from the pins
  logic [AW_DEPTH-1:0][3:0]  aw_id;
  logic [AW_DEPTH-1:0][31:0] aw_addr;
  logic [AW_DEPTH-1:0][7:0]  aw_len;
  logic [AW_DEPTH-1:0][2:0]  aw_size;
  logic [AW_DEPTH-1:0][1:0]  aw_burst;
  logic [AW_PTR_W-1:0]       aw_write_ptr;
  logic [AW_PTR_W-1:0]       aw_read_ptr;
  logic [AW_PTR_W:0]         aw_count;
  logic [AW_PTR_W:0]         aw_count_next;
  logic                      awready_q;
  logic                      aw_push;
  logic                      aw_pop;

  assign prod_awready = awready_q;
  assign aw_push = prod_awvalid & awready_q;
  assign aw_count_next = aw_count + (AW_PTR_W + 1)'(aw_push) - (AW_PTR_W + 1)'(aw_pop);

  always_ff @(posedge clk) begin
    if (aw_push) begin
      aw_id[aw_write_ptr]    <= prod_awid;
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
      awready_q    <= 1'b0;
    end else begin
      aw_write_ptr <= aw_write_ptr + AW_PTR_W'(aw_push);
      aw_read_ptr  <= aw_read_ptr + AW_PTR_W'(aw_pop);
      aw_count     <= aw_count_next;
      awready_q    <= core_ready & (aw_count_next != (AW_PTR_W + 1)'(AW_DEPTH));
    end
  end

  // burst checks on the head of the queue
  logic [3:0]          head_id;
  logic [31:0]         head_addr;
  logic [7:0]          head_len;
  logic                head_valid;
  logic                head_good;
  logic [STREAM_W-1:0] head_stream;
  logic [LINE_W-1:0]   head_line;

  assign head_id     = aw_id[aw_read_ptr];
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
  // marker line behind its last beat, so that its B keeps its place.
  logic [7:0]            w_beat;
  logic                  w_last_beat;
  logic                  w_second_beat;
  logic                  w_beat_ok;
  logic                  w_needs_line;
  logic                  fill_first;
  logic                  fill_second;
  logic                  fill_marker;
  logic [LINE_PTR_W:0]   line_count;
  logic [LINE_PTR_W-1:0] line_write_ptr;
  logic [LINE_PTR_W-1:0] line_fill_ptr;
  logic                  line_pop;

  assign w_last_beat   = (w_beat == head_len);
  assign w_second_beat = w_beat[0];
  assign w_beat_ok     = (&w_main_strb) & (w_main_last == w_last_beat);
  assign w_needs_line  = head_good ? ~w_second_beat : w_last_beat;

  // a line leaving the FIFO makes room in the same cycle
  assign w_main_take = w_main_valid & head_valid & (~w_needs_line | (line_count != (LINE_PTR_W + 1)'(LINES)) | line_pop);
  assign fill_first  = w_main_take & head_good & ~w_second_beat;
  assign fill_second = w_main_take & head_good & w_second_beat;
  assign fill_marker = w_main_take & ~head_good & w_last_beat;
  assign aw_pop      = w_main_take & w_last_beat;

  // the second beat goes to the line opened by the first
  assign line_fill_ptr = line_write_ptr - LINE_PTR_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_beat <= '0;
    end else if (aw_pop) begin
      w_beat <= '0;
    end else if (w_main_take) begin
      w_beat <= w_beat + 8'd1;
    end
  end

  // line FIFO
  logic [LINES-1:0]                line_valid;
  logic [LINES-1:0]                line_full;
  logic [LINES-1:0]                line_passed;
  logic [LINES-1:0]                line_done;
  logic [LINES-1:0]                line_error;
  logic [LINES-1:0]                line_marker;
  logic [LINES-1:0]                line_last;
  logic [LINES-1:0]                line_ok;
  logic [LINES-1:0][3:0]           line_id;
  logic [LINES-1:0][STREAM_W-1:0]  line_stream;
  logic [LINES-1:0][LINE_W-1:0]    line_number;
  logic [LINES-1:0][BEAT_W-1:0]    line_beat0;
  logic [LINES-1:0][BEAT_W-1:0]    line_beat1;
  logic [LINE_PTR_W-1:0]           line_read_ptr;
  logic                            line_open;

  assign line_open = fill_first | fill_marker;

  for (genvar i = 0; i < LINES; i++) begin : g_line
    logic              beat0_clk;
    logic              beat1_clk;
    logic [BEAT_W-1:0] beat0_q;
    logic [BEAT_W-1:0] beat1_q;

    rbm_clock_gate u_beat0_gate (
      .clk         (clk),
      .enable      (fill_first & (line_write_ptr == LINE_PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (beat0_clk)
    );

    rbm_clock_gate u_beat1_gate (
      .clk         (clk),
      .enable      (fill_second & (line_fill_ptr == LINE_PTR_W'(i))),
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
      line_id[line_write_ptr]     <= head_id;
      line_stream[line_write_ptr] <= head_stream;
      line_number[line_write_ptr] <= head_line + LINE_W'(w_beat[3:1]);
    end
  end

  // offer stage
  logic                  req_valid_q;
  logic [STREAM_W-1:0]   req_stream_q;
  logic [LINE_W-1:0]     req_line_q;
  logic [LINE_PTR_W-1:0] req_index;
  logic [LINE_PTR_W-1:0] offer_ptr;
  logic                  drop_rest;
  logic                  offer_ready;
  logic                  offer_step;
  logic                  offer_send;
  logic                  offer_drop;
  logic                  offer_error;
  logic                  answer_slot;
  logic                  answer_spill;
  logic                  answer_refuse;

  assign req_valid  = req_valid_q;
  assign req_stream = req_stream_q;
  assign req_line   = req_line_q;

  assign answer_slot   = req_valid_q & alloc_slot_grant;
  assign answer_spill  = req_valid_q & alloc_spill_grant;
  assign answer_refuse = req_valid_q & alloc_refuse;

  // After a refusal the next line waits a cycle, so that the refusal and a
  // failed check never pulse err_valid together.
  assign offer_ready = line_valid[offer_ptr] & line_full[offer_ptr] & ~line_passed[offer_ptr];
  assign offer_step  = offer_ready & (~req_valid_q | answer_slot | answer_spill);
  assign offer_send  = offer_step & ~line_marker[offer_ptr] & ~drop_rest & line_ok[offer_ptr];
  assign offer_drop  = offer_step & ~offer_send;
  assign offer_error = offer_step & (line_marker[offer_ptr] | (~drop_rest & ~line_ok[offer_ptr]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      offer_ptr   <= '0;
      drop_rest   <= 1'b0;
    end else begin
      if (offer_send) begin
        req_valid_q <= 1'b1;
      end else if (answer_slot || answer_spill || answer_refuse) begin
        req_valid_q <= 1'b0;
      end

      if (offer_step) begin
        offer_ptr <= offer_ptr + LINE_PTR_W'(1);
      end

      // a failed line takes the rest of its burst with it
      if (answer_refuse) begin
        drop_rest <= ~line_last[req_index];
      end else if (offer_drop) begin
        drop_rest <= ~line_last[offer_ptr];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_send) begin
      req_stream_q <= line_stream[offer_ptr];
      req_line_q   <= line_number[offer_ptr];
      req_index    <= offer_ptr;
    end
  end

  // spill writes go out in the cycle the grant is seen
  assign spill_valid = answer_spill;
  assign spill_entry = alloc_entry;
  assign spill_data  = {line_beat1[req_index], line_beat0[req_index]};

  // window writes, in grant order
  logic [LINES-1:0]                  write_valid;
  logic [LINES-1:0][LINE_PTR_W-1:0]  write_index;
  logic [LINES-1:0][SLOT_W-1:0]      write_slot;
  logic [LINES-1:0][STREAM_W-1:0]    write_stream;
  logic [LINES-1:0][LINE_W-1:0]      write_line;
  logic [LINE_PTR_W:0]               write_count;
  logic [LINE_PTR_W:0]               write_tail;
  logic                              write_pop;

  assign write_pop  = write_valid[0] & wr_grant;
  assign write_tail = write_count - (LINE_PTR_W + 1)'(write_pop);

  assign wr_valid  = write_valid[0];
  assign wr_slot   = write_slot[0];
  assign wr_stream = write_stream[0];
  assign wr_line   = write_line[0];
  assign wr_data   = {line_beat1[write_index[0]], line_beat0[write_index[0]]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      write_count <= '0;
    end else begin
      write_count <= write_tail + (LINE_PTR_W + 1)'(answer_slot);
      for (int k = 0; k < LINES; k++) begin
        if (answer_slot && write_tail == (LINE_PTR_W + 1)'(k)) begin
          write_valid[k] <= 1'b1;
        end else if (write_pop) begin
          write_valid[k] <= (k < LINES - 1) ? write_valid[(k + 1) % LINES] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LINES; k++) begin
      if (answer_slot && write_tail == (LINE_PTR_W + 1)'(k)) begin
        write_index[k]  <= req_index;
        write_slot[k]   <= alloc_slot;
        write_stream[k] <= req_stream_q;
        write_line[k]   <= req_line_q;
      end else if (write_pop && k < LINES - 1) begin
        write_index[k]  <= write_index[(k + 1) % LINES];
        write_slot[k]   <= write_slot[(k + 1) % LINES];
        write_stream[k] <= write_stream[(k + 1) % LINES];
        write_line[k]   <= write_line[(k + 1) % LINES];
      end
    end
  end

  // line FIFO control
  logic b_room;
  logic b_push;

  assign line_pop = line_valid[line_read_ptr] & line_done[line_read_ptr] & (~line_last[line_read_ptr] | b_room);
  assign b_push   = line_pop & line_last[line_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid     <= '0;
      line_count     <= '0;
      line_write_ptr <= '0;
      line_read_ptr  <= '0;
    end else begin
      line_count     <= line_count + (LINE_PTR_W + 1)'(line_open) - (LINE_PTR_W + 1)'(line_pop);
      line_write_ptr <= line_write_ptr + LINE_PTR_W'(line_open);
      line_read_ptr  <= line_read_ptr + LINE_PTR_W'(line_pop);

      if (line_pop) begin
        line_valid[line_read_ptr] <= 1'b0;
      end
      if (line_open) begin
        line_valid[line_write_ptr] <= 1'b1;
      end
    end
  end

  // Line flags only matter while the line is valid, so they are set when it
  // opens and changed as it moves on.
  always_ff @(posedge clk) begin
    if (line_open) begin
      line_full[line_write_ptr]   <= fill_marker;
      line_passed[line_write_ptr] <= 1'b0;
      line_done[line_write_ptr]   <= 1'b0;
      line_error[line_write_ptr]  <= 1'b0;
      line_marker[line_write_ptr] <= fill_marker;
      line_last[line_write_ptr]   <= fill_marker | (w_beat[3:1] == head_len[3:1]);
      line_ok[line_write_ptr]     <= w_beat_ok;
    end
    if (fill_second) begin
      line_full[line_fill_ptr] <= 1'b1;
      line_ok[line_fill_ptr]   <= line_ok[line_fill_ptr] & w_beat_ok;
    end
    if (offer_step) begin
      line_passed[offer_ptr] <= 1'b1;
    end
    if (offer_drop) begin
      line_done[offer_ptr]  <= 1'b1;
      line_error[offer_ptr] <= 1'b1;
    end
    if (answer_spill) begin
      line_done[req_index] <= 1'b1;
    end
    if (answer_refuse) begin
      line_done[req_index]  <= 1'b1;
      line_error[req_index] <= 1'b1;
    end
    if (write_pop) begin
      line_done[write_index[0]] <= 1'b1;
    end
  end

  // B queue, head at the pins
  logic [B_DEPTH-1:0]      b_valid;
  logic [B_DEPTH-1:0][3:0] b_id;
  logic [B_DEPTH-1:0][1:0] b_resp;
  logic                    b_pop;

  assign prod_bvalid = b_valid[0];
  assign prod_bid    = b_id[0];
  assign prod_bresp  = b_resp[0];
  assign b_pop       = b_valid[0] & prod_bready;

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

  // A dropped line takes the rest of its burst with it, so the last line
  // alone tells whether the burst lost any line.
  logic [1:0] b_push_resp;

  assign b_push_resp = line_error[line_read_ptr] ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge clk) begin
    if (b_pop) begin
      if (b_valid[1]) begin
        b_id[0]   <= b_id[1];
        b_resp[0] <= b_resp[1];
      end else begin
        b_id[0]   <= line_id[line_read_ptr];
        b_resp[0] <= b_push_resp;
      end
    end else if (b_push && !b_valid[0]) begin
      b_id[0]   <= line_id[line_read_ptr];
      b_resp[0] <= b_push_resp;
    end
    if (b_push && (b_pop ? b_valid[1] : b_valid[0])) begin
      b_id[1]   <= line_id[line_read_ptr];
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
    for (int k = 0; k < LINES; k++) begin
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
  // never sees an unwritten FIFO entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_stream <= '0;
    end else if (answer_refuse) begin
      err_stream <= req_stream_q;
    end else if (offer_error) begin
      err_stream <= line_stream[offer_ptr];
    end
  end

endmodule
