// Klamath-RBM testbench settings and line data patterns
package rbm_tb_pkg;

  // memory model settings, written by the test before and during a run
  int unsigned mem_awready_pct;
  int unsigned mem_wready_pct;
  int unsigned mem_arready_pct;
  int unsigned mem_b_min;
  int unsigned mem_b_max;
  int unsigned mem_r_min;
  int unsigned mem_r_max;
  int unsigned mem_r_gap_pct;
  bit          mem_fixed_round_trip;
  int unsigned mem_round_trip;
  int unsigned mem_write_round_trip;
  bit          mem_in_order;
  int unsigned mem_b_error_pct;
  int unsigned mem_r_error_pct;
  logic [39:0] mem_b_error_addr[$];
  logic [39:0] mem_r_error_addr[$];
  int unsigned mem_unknown_b;
  int unsigned mem_unknown_r;
  logic [5:0]  mem_unknown_id;
  int unsigned mem_late_beats;
  int unsigned mem_seed;

  // Held transfers for directed cases. A held write is neither performed nor
  // answered until it is released, so a later write to the same address lands
  // first. A held read sends no beat until it is released and then reads the
  // store as it is at that time.
  logic [39:0] mem_hold_w_addr[$];
  logic [39:0] mem_hold_r_addr[$];
  logic [39:0] mem_release_w_addr[$];
  logic [1:0]  mem_release_w_resp[$];
  logic [39:0] mem_release_r_addr[$];
  int unsigned mem_held_writes;
  int unsigned mem_held_reads;

  function automatic void mem_defaults();
    mem_awready_pct = 100;
    mem_wready_pct = 100;
    mem_arready_pct = 100;
    mem_b_min = 4;
    mem_b_max = 4;
    mem_r_min = 12;
    mem_r_max = 12;
    mem_r_gap_pct = 0;
    mem_fixed_round_trip = 0;
    mem_round_trip = 64;
    mem_write_round_trip = 0;
    mem_in_order = 1;
    mem_b_error_pct = 0;
    mem_r_error_pct = 0;
    mem_b_error_addr.delete();
    mem_r_error_addr.delete();
    mem_unknown_b = 0;
    mem_unknown_r = 0;
    mem_unknown_id = 6'h3f;
    mem_late_beats = 0;
    mem_hold_w_addr.delete();
    mem_hold_r_addr.delete();
    mem_release_w_addr.delete();
    mem_release_w_resp.delete();
    mem_release_r_addr.delete();
    mem_held_writes = 0;
    mem_held_reads = 0;
  endfunction

  // xorshift32, each process keeps its own state
  function automatic int unsigned next_random(int unsigned state);
    int unsigned x;
    x = (state == 0) ? 32'h1234_5677 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned mix32(int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // A line tag is {stream, frame, 0, attempt, line}. Word 0 of a beat is the
  // tag with the beat number in bit 24, so a wrong stream, line, beat, frame
  // or resend shows in every word.
  function automatic logic [31:0] line_tag(int stream, int frame, int attempt, int line);
    logic [31:0] tag;
    tag = {stream[3:0], frame[2:0], 1'b0, attempt[3:0], line[19:0]};
    return tag;
  endfunction

  function automatic logic [255:0] beat_data(logic [31:0] tag, bit beat);
    logic [255:0] data;
    logic [31:0] word0;
    word0 = tag | (32'(beat) << 24);
    data[31:0] = word0;
    for (int k = 1; k < 8; k++) begin
      data[32*k +: 32] = mix32(word0 ^ (32'(k) * 32'h9e37_79b9));
    end
    return data;
  endfunction

endpackage
