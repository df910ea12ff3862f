diff -ruN a/tb/klamath_rbm_tb.sv b/tb/klamath_rbm_tb.sv
--- a/tb/klamath_rbm_tb.sv
+++ b/tb/klamath_rbm_tb.sv
@@ -345,6 +345,8 @@
   int          sb_ring_log2[16];
   logic [39:0] sb_dram[16];
   bit          sb_spill_en;
+  int          sb_margin;
+  int          sb_rest_level[16];
   logic [31:0] exp_err_mem;
   logic [31:0] exp_err_port;
   int          spill_queue[16][$];
@@ -479,6 +481,7 @@
       clear_scoreboard_stream(s);
     end
     sb_spill_en = 1;
+    sb_margin = 0;
     exp_err_mem = 0;
     exp_err_port = 0;
     aw_queue.delete();
@@ -1577,7 +1580,7 @@
   endtask
 
   task automatic set_spill_enable(bit enable);
-    reg_write(A_CTRL, {31'd0, enable});
+    reg_write(A_CTRL, {20'd0, 4'(sb_margin), 7'd0, enable});
     @(negedge clk);
     sb_spill_en = enable;
   endtask
@@ -2688,13 +2691,14 @@
       reg_check(unmapped[i], 32'h0);
     end
 
-    // CTRL fields
+    // CTRL fields. The margin bits [11:8] stay zero, so that this run keeps
+    // the port trace of the revision without a margin.
     step("CTRL fields");
-    reg_write(A_CTRL, 32'hffff_ffff);
+    reg_write(A_CTRL, 32'hffff_f0ff);
     reg_check(A_CTRL, 32'h1);
-    reg_write(A_CTRL, 32'h0000_0f00);
+    reg_write(A_CTRL, 32'hffff_f0fe);
     reg_check(A_CTRL, 32'h0);
-    reg_write(A_CTRL, 32'h0000_0f01);
+    reg_write(A_CTRL, 32'h0000_0001);
     reg_check(A_CTRL, 32'h1);
     reg_write(A_STATUS, 32'hffff_ffff);
     reg_check(A_STATUS, 32'h0);
@@ -3540,6 +3544,466 @@
   endtask
 
   // ------------------------------------------------------------------
+  // refetch margin
+
+  function automatic int unread_lines(int s);
+    return sb_next_wr[s] - sb_cons_done[s];
+  endfunction
+
+  // refetch fills a window up to this level while the stream has spilled lines
+  function automatic int refetch_level(int s);
+    return (sb_size[s] - sb_margin > 1) ? sb_size[s] - sb_margin : 1;
+  endfunction
+
+  task automatic set_margin(int margin);
+    reg_write(A_CTRL, {20'd0, 4'(margin), 7'd0, sb_spill_en});
+    @(negedge clk);
+    sb_margin = margin;
+  endtask
+
+  task automatic check_rest_level(int s);
+    wait_quiet(40);
+    reg_check(s_addr(s, S_LEVEL), {20'(unread_lines(s) - sb_rest_level[s]), 2'b00, 10'(sb_rest_level[s])});
+  endtask
+
+  // Lines written while the consumer waits enter the window until it is full
+  // or a line has spilled, and spill after that.
+  task automatic write_at_rest(int s, int count);
+    if (unread_lines(s) == sb_rest_level[s]) begin
+      sb_rest_level[s] = (sb_rest_level[s] + count < sb_size[s]) ? sb_rest_level[s] + count : sb_size[s];
+    end
+    write_lines(s, sb_next_wr[s], count);
+    check_rest_level(s);
+  endtask
+
+  // Reads lower the level and refetch raises it to the margin's level, never
+  // above the lines that are left.
+  task automatic read_at_rest(int s, int count);
+    int level;
+    level = sb_rest_level[s] - count;
+    if (level < refetch_level(s)) level = refetch_level(s);
+    if (level > unread_lines(s) - count) level = unread_lines(s) - count;
+    sb_rest_level[s] = level;
+    read_lines(s, ac_next[s], count);
+    wait_consumed(s, ac_next[s]);
+    check_rest_level(s);
+  endtask
+
+  // A new margin gives every stream another refetch try, which can only raise a level.
+  task automatic margin_at_rest(int margin, int first, int last);
+    set_margin(margin);
+    for (int s = first; s <= last; s++) begin
+      if (sb_rest_level[s] < refetch_level(s)) sb_rest_level[s] = (refetch_level(s) < unread_lines(s)) ? refetch_level(s) : unread_lines(s);
+      check_rest_level(s);
+    end
+  endtask
+
+  // the window is never overrun while traffic runs
+  task automatic watch_level(int s, longint cycles);
+    longint start;
+    logic [31:0] data;
+    start = cycle;
+    while (cycle - start < cycles) begin
+      reg_read(s_addr(s, S_LEVEL), data);
+      if (int'(data[9:0]) > sb_size[s]) fail($sformatf("margin: stream %0d holds %0d lines in a window of %0d", s, data[9:0], sb_size[s]));
+    end
+  endtask
+
+  // a window of 8 lines, stepped down one read at a time, then full traffic
+  task automatic run_margin(int margin);
+    stream_start(0, 0, 8, 6, default_ring(0));
+    set_margin(margin);
+    sb_rest_level[0] = 0;
+
+    step("window filled and 24 lines spilled while the consumer waits");
+    write_at_rest(0, 32);
+
+    step("single reads, each followed by a check at rest");
+    for (int k = 0; k < 12; k++) read_at_rest(0, 1);
+
+    step("the rest of the stream and 400 more lines at full rate");
+    ac_limit[0] = ac_next[0];
+    ac_on[0] = 1;
+    run_stream(0, 432);
+    watch_level(0, 3000);
+    finish_streams();
+    check_counts(0);
+    check_level(0);
+    check_errors();
+    if (margin == 0) margin0_ctrl_writes();
+  endtask
+
+  bit ctrl_written;
+
+  // one read of stream s, a CTRL write that keeps MARGIN at 0 started lead
+  // cycles before it unless lead is negative, and the cycles from the read
+  // to the AR of the refetch that it makes room for
+  task automatic refetch_after_read(int s, int line, int lead, output longint delay);
+    longint start;
+    ctrl_written = (lead < 0);
+    if (lead >= 0) begin
+      fork
+        begin
+          set_margin(0);
+          ctrl_written = 1;
+        end
+      join_none
+      wait_cycles(lead);
+    end
+    start = cycle;
+    read_lines(s, line, 1);
+    while (spill_of(s, line + 8).ar_cycle < 0 || !ctrl_written) begin
+      @(negedge clk);
+      if (cycle - start > 2000) fail($sformatf("margin: no refetch of stream %0d line %0d after the read of line %0d", s, line + 8, line));
+    end
+    delay = spill_of(s, line + 8).ar_cycle - start;
+    wait_consumed(s, line + 1);
+    wait_quiet(40);
+  endtask
+
+  // Streams 1 to 3 hold full windows of 8 and spilled lines, and each was
+  // refused a refetch, so none is in the refetch rotation. Each read of
+  // stream 3 frees a slot for its oldest spilled line. A CTRL write at
+  // MARGIN 0 changes no refetch, so with the write started 0 to 23 cycles
+  // ahead of the read, which lands it on every cycle around the release,
+  // the refetch AR must leave as long after the read as with no write.
+  task automatic margin0_ctrl_writes();
+    longint reference;
+    longint delay;
+    step("CTRL writes at MARGIN 0 beside streams refused for a full window");
+    for (int s = 1; s <= 3; s++) begin
+      stream_start(s, 8 * s, 8, 6, default_ring(s));
+      write_lines(s, 0, (s == 3) ? 33 : 12);
+    end
+    for (int s = 1; s <= 3; s++) wait_until_taken(s, ap_next[s]);
+    wait_quiet(40);
+    refetch_after_read(3, 0, -1, reference);
+    for (int lead = 0; lead < 24; lead++) begin
+      refetch_after_read(3, lead + 1, lead, delay);
+      if (delay != reference) begin
+        fail($sformatf("margin: the refetch of stream 3 line %0d left %0d cycles after its read, %0d with no CTRL write (write started %0d cycles ahead)",
+                       lead + 9, delay, reference, lead));
+      end
+    end
+    $display("INFO margin: each refetch left %0d cycles after its read, with and without a CTRL write", reference);
+
+    for (int s = 1; s <= 3; s++) begin
+      read_lines(s, ac_next[s], sb_next_wr[s] - ac_next[s]);
+      wait_consumed(s, sb_next_wr[s]);
+    end
+    wait_quiet(40);
+    for (int s = 1; s <= 3; s++) begin
+      check_counts(s);
+      check_level(s);
+    end
+    check_errors();
+  endtask
+
+  // margins written while three streams spill and refetch, then at rest
+  task automatic run_margin_traffic();
+    int margins[8];
+    stream_start(0, 0, 8, 6, default_ring(0));
+    stream_start(1, 8, 12, 6, default_ring(1));
+    stream_start(2, 20, 24, 6, default_ring(2));
+    mem_in_order = 0;
+    mem_r_min = 10;
+    mem_r_max = 50;
+    mem_b_min = 2;
+    mem_b_max = 20;
+    ac_interval = 6;
+    ac_max_lines = 1;
+
+    step("margins written in mid-traffic");
+    margins = '{15, 3, 0, 9, 5, 12, 1, 7};
+    for (int s = 0; s < 3; s++) run_stream(s, 500);
+    foreach (margins[i]) begin
+      set_margin(margins[i]);
+      watch_level(i % 3, 300);
+    end
+    ac_interval = 0;
+    ac_max_lines = 8;
+    finish_streams();
+    for (int s = 0; s < 3; s++) begin
+      check_counts(s);
+      check_level(s);
+      sb_rest_level[s] = 0;
+    end
+    for (int s = 0; s < 3; s++) begin
+      ac_on[s] = 0;
+      ap_on[s] = 0;
+    end
+
+    step("window of 8: a smaller margin refetches with no slot released");
+    set_margin(0);
+    write_at_rest(0, 24);
+    margin_at_rest(15, 0, 0);
+    read_at_rest(0, 8);
+    margin_at_rest(0, 0, 0);
+    margin_at_rest(5, 0, 0);
+    read_at_rest(0, 6);
+    margin_at_rest(2, 0, 0);
+
+    step("window of 24: levels set by the margin");
+    margin_at_rest(9, 2, 2);
+    write_at_rest(2, 40);
+    read_at_rest(2, 12);
+    margin_at_rest(15, 2, 2);
+    read_at_rest(2, 8);
+    margin_at_rest(0, 0, 2);
+
+    step("the rest read out");
+    read_at_rest(0, unread_lines(0));
+    read_at_rest(2, unread_lines(2));
+    check_counts(0);
+    check_counts(2);
+    check_errors();
+  endtask
+
+  // The encoder reads a burst only after its write response. Lines 0 to 7
+  // fill a window of 8, and the lines after them cannot all spill. With
+  // spill_off, burst X sends lines 8 to 11, which spill, SPILL_EN is then
+  // written 0, and lines 12 to 15 follow 400 cycles later. Otherwise lines
+  // 8 to 15 fill a ring of 8 and burst X carries lines 16 to 23. X's write
+  // response must come once lines 0 to 7 are read, with no read of X's
+  // lines.
+  task automatic margin_wait_case(int s, int margin, bit spill_off);
+    wbeat_t later[$];
+    longint start;
+    int last;
+    stream_start(s, 8 * s, 8, spill_off ? 6 : 3, default_ring(s));
+    set_margin(margin);
+    write_lines(s, 0, 8);
+    wait_until_taken(s, 8);
+
+    if (spill_off) begin
+      step("lines 8 to 11 of burst X spill, then SPILL_EN goes to 0");
+      push_prod(s, 8, 8, ap_attempt[s], E_NONE, 0, 4'h8, -1);
+      repeat (8) later.push_front(w_queue.pop_back());
+      wait_spill_write(s, 11, 1, "margin");
+      wait_cycles(400);
+      set_spill_enable(0);
+      expect_no_spill = 1;
+      last = 16;
+    end else begin
+      step("lines 8 to 15 fill the ring, then burst X waits");
+      push_prod(s, 8, 8, ap_attempt[s], E_NONE, 0, 4'h8, -1);
+      wait_until_taken(s, 16);
+      push_prod(s, 16, 8, ap_attempt[s], E_NONE, 0, 4'h9, -1);
+      wait_cycles(400);
+      last = 24;
+    end
+
+    step("lines 0 to 7 read, then X's write response awaited");
+    read_lines(s, 0, 8);
+    wait_consumed(s, 8);
+    foreach (later[i]) w_queue.push_back(later[i]);
+    start = cycle;
+    while (exp_b.size() > 0) begin
+      @(negedge clk);
+      if (cycle - start > 20000) begin
+        if (spill_off) begin
+          fail($sformatf("margin: no write response for burst X of stream %0d with MARGIN %0d and SPILL_EN 0", s, margin));
+        end else begin
+          fail($sformatf("margin: no write response for burst X of stream %0d with MARGIN %0d and a ring of 8 lines", s, margin));
+        end
+      end
+    end
+
+    $display("INFO margin: write response for burst X of stream %0d %0d cycles after lines 0 to 7 were read", s, cycle - start);
+
+    read_lines(s, 8, last - 8);
+    wait_consumed(s, last);
+    expect_no_spill = 0;
+    if (spill_off) set_spill_enable(1);
+    check_counts(s);
+  endtask
+
+  // Failed spill writes keep their tracker entries until their lines are
+  // refetched. The paused stream, whose consumer waits, holds all but seven
+  // spill entries with them. Burst X of stream s (lines 8 to 15) spills six
+  // lines whose writes fail too, so its next line waits for an entry that
+  // only a refetch of X's own lines can free. Reading lines 0 to 7 brings
+  // line 8 back, and X's write response must follow with no read of X.
+  task automatic margin_entries_case(int paused, int s, int margin);
+    longint start;
+    int held;
+    held = ENTRIES - 7;
+    stream_start(paused, 8 * paused, 8, 6, default_ring(paused));
+    stream_start(s, 8 * s, 8, 6, default_ring(s));
+    set_margin(margin);
+
+    step("failed spill writes of a paused stream hold all but seven entries");
+    for (int n = 8; n < 8 + held; n++) mem_b_error_addr.push_back(ring_address(paused, n));
+    write_lines(paused, 0, 8 + held);
+    wait_until_taken(paused, 8 + held);
+    wait_spill_write(paused, 7 + held, 1, "margin");
+
+    step("burst X spills six lines that fail, then waits for an entry");
+    write_lines(s, 0, 8);
+    wait_until_taken(s, 8);
+    for (int n = 8; n < 16; n++) mem_b_error_addr.push_back(ring_address(s, n));
+    push_prod(s, 8, 8, ap_attempt[s], E_NONE, 0, 4'h8, -1);
+    wait_spill_write(s, 13, 1, "margin");
+    wait_cycles(400);
+    if (spill_of(s, 14).aw_cycle >= 0) fail($sformatf("margin: line 14 of stream %0d spilled, so the tracker had a free entry", s));
+
+    step("lines 0 to 7 read, then X's write response awaited");
+    read_lines(s, 0, 8);
+    wait_consumed(s, 8);
+    start = cycle;
+    while (exp_b.size() > 0) begin
+      @(negedge clk);
+      if (cycle - start > 20000) begin
+        fail($sformatf("margin: no write response for burst X of stream %0d with MARGIN %0d and failed spill writes in every entry", s, margin));
+      end
+    end
+
+    $display("INFO margin: write response for burst X of stream %0d %0d cycles after lines 0 to 7 were read", s, cycle - start);
+
+    read_lines(s, 8, 8);
+    wait_consumed(s, 16);
+    read_lines(paused, 0, 8 + held);
+    wait_consumed(paused, 8 + held);
+    check_counts(paused);
+    check_counts(s);
+  endtask
+
+  // one-line bursts of a stream with AWIDs 0 to 7, while writing_turns is set
+  bit writing_turns;
+
+  task automatic write_turns(int s);
+    while (writing_turns) begin
+      if (aw_queue.size() < 2 && w_queue.size() < 8) begin
+        push_prod(s, ap_next[s], 1, ap_attempt[s], E_NONE, 0, 4'(ap_next[s] % 8), -1);
+        ap_next[s] = ap_next[s] + 1;
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // Burst X of stream s as in margin_wait_case with SPILL_EN 0, but its last
+  // lines are sent before lines 0 to 7 are read, while stream other writes
+  // one-line bursts and its consumer reads them. The waiting line 12 then
+  // shares the producer port and is offered only in its turn, so the margin
+  // must stay aside between its showings.
+  task automatic margin_turns_case(int s, int other, int margin);
+    wbeat_t later[$];
+    longint start;
+    int passed;
+    stream_start(s, 8 * s, 8, 6, default_ring(s));
+    stream_start(other, 64, 64, 6, default_ring(other));
+    set_margin(margin);
+    write_lines(s, 0, 8);
+    wait_until_taken(s, 8);
+
+    step("lines 8 to 11 of burst X spill, then SPILL_EN goes to 0");
+    push_prod(s, 8, 8, ap_attempt[s], E_NONE, 0, 4'h8, -1);
+    repeat (8) later.push_front(w_queue.pop_back());
+    wait_spill_write(s, 11, 1, "margin");
+    wait_cycles(400);
+    set_spill_enable(0);
+    expect_no_spill = 1;
+
+    step("lines 12 to 15 wait while another stream writes one-line bursts");
+    foreach (later[i]) w_queue.push_back(later[i]);
+    ac_limit[other] = 1000000;
+    ac_on[other] = 1;
+    writing_turns = 1;
+    fork
+      write_turns(other);
+    join_none
+    wait_until_taken(other, 16, 4000);
+    if (sb_acked[s] > 8) fail($sformatf("margin: burst X of stream %0d was answered with its window full", s));
+
+    step("lines 0 to 7 read, then X's write response awaited");
+    passed = sb_acked[other];
+    read_lines(s, 0, 8);
+    start = cycle;
+    while (sb_acked[s] < 16) begin
+      @(negedge clk);
+      if (cycle - start > 20000) begin
+        fail($sformatf("margin: no write response for burst X of stream %0d with MARGIN %0d and SPILL_EN 0 while stream %0d writes", s, margin, other));
+      end
+    end
+    passed = sb_acked[other] - passed;
+    if (passed == 0) fail($sformatf("margin: no line of stream %0d passed the waiting lines of stream %0d", other, s));
+
+    $display("INFO margin: write response for burst X of stream %0d %0d cycles after the reads of lines 0 to 7 began, with %0d lines of stream %0d answered meanwhile", s, cycle - start, passed, other);
+
+    writing_turns = 0;
+    @(negedge clk);
+    ac_limit[other] = ap_next[other];
+    wait_consumed(s, 8);
+    wait_consumed(other, ap_next[other]);
+    ac_on[other] = 0;
+    read_lines(s, 8, 8);
+    wait_consumed(s, 16);
+    expect_no_spill = 0;
+    set_spill_enable(1);
+    check_counts(s);
+    check_counts(other);
+  endtask
+
+  // producer lines that cannot spill, with the refetch level below the lines spilled
+  task automatic run_margin_wait();
+    margin_wait_case(0, 7, 1);
+    margin_wait_case(1, 5, 1);
+    margin_wait_case(2, 7, 0);
+    margin_wait_case(3, 5, 0);
+    margin_entries_case(4, 5, 7);
+    margin_turns_case(6, 7, 7);
+    wait_quiet(40);
+    for (int s = 0; s < 8; s++) check_level(s);
+    check_errors();
+  endtask
+
+  // the margin field, its reset and both resets alone
+  task automatic run_margin_register();
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+
+    step("reset value and every margin");
+    reg_check(A_CTRL, 32'h1);
+    for (int m = 0; m < 16; m++) begin
+      reg_write(A_CTRL, {20'd0, 4'(m), 7'd0, m[0]});
+      reg_check(A_CTRL, {20'd0, 4'(m), 7'd0, m[0]});
+      reg_write(A_CTRL, {20'hfffff, 4'(15 - m), 7'h7f, 1'b1});
+      reg_check(A_CTRL, {20'd0, 4'(15 - m), 7'd0, 1'b1});
+    end
+
+    step("a fabric reset alone keeps the margin");
+    reg_write(A_CTRL, 32'h0000_0a01);
+    @(posedge hclk);
+    #0.4;
+    hresetn = 1'b0;
+    repeat (2) @(posedge hclk);
+    #0.6;
+    hresetn = 1'b1;
+    reg_check(A_CTRL, 32'h0000_0a01);
+
+    step("a core reset alone clears it");
+    reg_write(A_CTRL, 32'h0000_0600);
+    @(posedge clk);
+    #0.35;
+    rst_n = 1'b0;
+    while (core_reset_cycles < 2) @(negedge clk);
+    #0.5;
+    rst_n = 1'b1;
+    wait_sweep();
+    wait_quiet(40);
+    reg_check(A_CTRL, 32'h1);
+
+    step("writes after the reset, and a halfword write refused");
+    reg_write(A_CTRL, 32'h0000_0c01);
+    reg_check(A_CTRL, 32'h0000_0c01);
+    ahb_transfer(1, A_CTRL, 32'h0000_0300, 3'd1, data, error, aborted);
+    if (!error) fail("margin: a halfword write of CTRL did not end with ERROR");
+    reg_check(A_CTRL, 32'h0000_0c01);
+    set_margin(0);
+  endtask
+
+  // ------------------------------------------------------------------
   // start
 
   initial begin
@@ -3651,6 +4115,11 @@
       "registers": run_registers();
       "hazards": run_hazards();
       "random": run_random(seed);
+      "margin0": run_margin(0);
+      "margin15": run_margin(15);
+      "margin_traffic": run_margin_traffic();
+      "margin_register": run_margin_register();
+      "margin_wait": run_margin_wait();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
