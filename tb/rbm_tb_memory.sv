// DRAM model on the memory port: AXI4 slave with latency, reordering, held transfers and error injection
module rbm_tb_memory
  import rbm_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic         wvalid,
  output logic         wready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct {
    logic [5:0]  id;
    logic [39:0] addr;
    int          beats;
    longint      aw_cycle;
  } write_t;

  typedef struct {
    logic [5:0]  id;
    logic [1:0]  resp;
    longint      due;
  } response_t;

  typedef struct {
    logic [5:0]  id;
    logic [39:0] addr;
    int          beats;
    int          sent;
    longint      due;
    int          error_beat;
    logic [1:0]  error_resp;
    bit          held;
  } read_t;

  typedef struct {
    logic [5:0]   id;
    logic [39:0]  addr;
    int           beats;
    logic [255:0] data[16];
  } held_write_t;

  // beats stored by 32-byte address
  logic [255:0] store[logic [34:0]];

  write_t    write_queue[$];
  logic [255:0] wdata_queue[$];
  response_t b_pending[$];
  read_t     r_pending[$];
  held_write_t held_writes[$];
  longint    cycle;
  int unsigned random_state;
  int        r_current_id;

  function automatic int unsigned draw(int unsigned range);
    random_state = next_random(random_state);
    return (range == 0) ? 0 : random_state % range;
  endfunction

  function automatic bit chance(int unsigned pct);
    return draw(100) < pct;
  endfunction

  function automatic bit take_address(ref logic [39:0] list[$], input logic [39:0] addr);
    for (int i = 0; i < list.size(); i++) begin
      if (list[i] == addr) begin
        list.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit id_busy(logic [5:0] id);
    foreach (write_queue[i]) if (write_queue[i].id == id) return 1;
    foreach (b_pending[i]) if (b_pending[i].id == id) return 1;
    foreach (r_pending[i]) if (r_pending[i].id == id) return 1;
    foreach (held_writes[i]) if (held_writes[i].id == id) return 1;
    return 0;
  endfunction

  initial begin
    random_state = 32'h5eed_0001;
    cycle = 0;
    r_current_id = -1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      // the memory path resets with the core
      write_queue.delete();
      wdata_queue.delete();
      b_pending.delete();
      r_pending.delete();
      held_writes.delete();
      mem_held_writes = 0;
      mem_held_reads = 0;
      r_current_id = -1;
      random_state = next_random(mem_seed ^ 32'h0bad_cafe);
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      bid <= '0;
      bresp <= '0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
    end else begin
      logic b_free;
      logic r_free;

      // requests
      if (awvalid && awready) begin
        write_t w;
        w.id = awid;
        w.addr = awaddr;
        w.beats = int'(awlen) + 1;
        w.aw_cycle = cycle;
        write_queue.push_back(w);
      end
      if (wvalid && wready) begin
        wdata_queue.push_back(wdata);
      end
      if (arvalid && arready) begin
        read_t r;
        r.id = arid;
        r.addr = araddr;
        r.beats = int'(arlen) + 1;
        r.sent = 0;
        if (mem_fixed_round_trip) begin
          r.due = cycle + longint'(mem_round_trip) - longint'(r.beats);
        end else begin
          r.due = cycle - 1 + longint'(mem_r_min + draw(mem_r_max - mem_r_min + 1));
        end
        r.error_beat = -1;
        r.error_resp = 2'b10;
        if (take_address(mem_r_error_addr, araddr) || chance(mem_r_error_pct)) begin
          r.error_beat = int'(draw(r.beats));
          r.error_resp = chance(50) ? 2'b10 : 2'b11;
        end
        r.held = take_address(mem_hold_r_addr, araddr);
        r_pending.push_back(r);
      end

      // writes land as soon as their data is in, ahead of any older read
      while (write_queue.size() > 0 && wdata_queue.size() >= write_queue[0].beats) begin
        write_t w;
        response_t b;
        w = write_queue.pop_front();
        if (take_address(mem_hold_w_addr, w.addr)) begin
          held_write_t h;
          h.id = w.id;
          h.addr = w.addr;
          h.beats = w.beats;
          for (int k = 0; k < w.beats; k++) begin
            logic [255:0] beat;
            beat = wdata_queue.pop_front();
            if (k < 16) h.data[k] = beat;
          end
          held_writes.push_back(h);
          continue;
        end
        b.id = w.id;
        b.resp = 2'b00;
        if (take_address(mem_b_error_addr, w.addr) || chance(mem_b_error_pct)) begin
          b.resp = chance(50) ? 2'b10 : 2'b11;
        end
        for (int k = 0; k < w.beats; k++) begin
          logic [255:0] beat;
          beat = wdata_queue.pop_front();
          if (b.resp == 2'b00) begin
            store[35'((w.addr >> 5) + 40'(k))] = beat;
          end
        end
        // a write round trip counts from the AW handshake, else from the data
        if (mem_write_round_trip != 0) begin
          b.due = w.aw_cycle - 1 + longint'(mem_write_round_trip);
        end else begin
          b.due = cycle - 1 + longint'(mem_b_min + draw(mem_b_max - mem_b_min + 1));
        end
        b_pending.push_back(b);
      end

      // released writes land now and answer with the response given
      for (int i = 0; i < mem_release_w_addr.size(); i++) begin
        int found;
        found = -1;
        foreach (held_writes[j]) begin
          if (found < 0 && held_writes[j].addr == mem_release_w_addr[i]) found = j;
        end
        if (found >= 0) begin
          response_t b;
          b.id = held_writes[found].id;
          b.resp = mem_release_w_resp[i];
          b.due = cycle;
          if (b.resp == 2'b00) begin
            for (int k = 0; k < held_writes[found].beats && k < 16; k++) begin
              store[35'((held_writes[found].addr >> 5) + 40'(k))] = held_writes[found].data[k];
            end
          end
          b_pending.push_back(b);
          held_writes.delete(found);
          mem_release_w_addr.delete(i);
          mem_release_w_resp.delete(i);
          i--;
        end
      end

      // released reads are sent from now on
      for (int i = 0; i < mem_release_r_addr.size(); i++) begin
        int found;
        found = -1;
        foreach (r_pending[j]) begin
          if (found < 0 && r_pending[j].held && r_pending[j].addr == mem_release_r_addr[i]) found = j;
        end
        if (found >= 0) begin
          r_pending[found].held = 0;
          if (r_pending[found].due < cycle) r_pending[found].due = cycle;
          mem_release_r_addr.delete(i);
          i--;
        end
      end
      mem_held_writes = held_writes.size();
      mem_held_reads = 0;
      foreach (r_pending[i]) if (r_pending[i].held) mem_held_reads++;

      // write response
      b_free = !bvalid || bready;
      if (b_free) begin
        int pick;
        pick = -1;
        for (int i = 0; i < b_pending.size(); i++) begin
          if (b_pending[i].due <= cycle) begin
            if (pick < 0) begin
              pick = i;
            end else if (!mem_in_order && chance(40)) begin
              pick = i;
            end
          end
          if (mem_in_order) break;
        end
        if (mem_unknown_b > 0 && !awvalid && !arvalid && !id_busy(mem_unknown_id) && chance(30)) begin
          mem_unknown_b = mem_unknown_b - 1;
          bvalid <= 1'b1;
          bid <= mem_unknown_id;
          bresp <= 2'b00;
        end else if (pick >= 0) begin
          bvalid <= 1'b1;
          bid <= b_pending[pick].id;
          bresp <= b_pending[pick].resp;
          b_pending.delete(pick);
        end else begin
          bvalid <= 1'b0;
        end
      end

      // read data is taken from the store as each beat is sent
      r_free = !rvalid || rready;
      if (r_free) begin
        int pick;
        pick = -1;
        // stay on the current burst more often than not
        if (r_current_id >= 0 && !mem_in_order && chance(60)) begin
          foreach (r_pending[i]) begin
            if (r_pending[i].id == r_current_id[5:0] && r_pending[i].due <= cycle && !r_pending[i].held) pick = i;
          end
        end
        if (pick < 0) begin
          // in order means the oldest read that is not held
          for (int i = 0; i < r_pending.size(); i++) begin
            if (r_pending[i].held) continue;
            if (r_pending[i].due <= cycle) begin
              if (pick < 0) begin
                pick = i;
              end else if (!mem_in_order && !mem_fixed_round_trip && chance(40)) begin
                pick = i;
              end
            end
            if (mem_in_order) break;
          end
        end
        if (mem_unknown_r > 0 && !awvalid && !arvalid && !id_busy(mem_unknown_id) && chance(30)) begin
          mem_unknown_r = mem_unknown_r - 1;
          rvalid <= 1'b1;
          rid <= mem_unknown_id;
          rresp <= 2'b00;
          rlast <= 1'b1;
          rdata <= {8{32'hbad0_1d00}};
        end else if (pick >= 0 && chance(100 - mem_r_gap_pct)) begin
          read_t r;
          logic [34:0] beat_addr;
          r = r_pending[pick];
          if (mem_fixed_round_trip && r.due < cycle) mem_late_beats = mem_late_beats + 1;
          beat_addr = 35'((r.addr >> 5) + 40'(r.sent));
          rvalid <= 1'b1;
          rid <= r.id;
          rlast <= (r.sent == r.beats - 1);
          if (r.sent == r.error_beat) begin
            rresp <= r.error_resp;
            rdata <= {8{32'hdead_beef}};
          end else begin
            rresp <= 2'b00;
            rdata <= store.exists(beat_addr) ? store[beat_addr] : {8{32'h0bad_f00d}};
          end
          r.sent = r.sent + 1;
          r.due = r.due + 1;
          if (r.sent == r.beats) begin
            r_pending.delete(pick);
            r_current_id = -1;
          end else begin
            r_pending[pick] = r;
            r_current_id = int'(r.id);
          end
        end else begin
          rvalid <= 1'b0;
        end
      end

      // ready stalls
      awready <= chance(mem_awready_pct);
      wready <= chance(mem_wready_pct);
      arready <= chance(mem_arready_pct);
    end
  end

endmodule
