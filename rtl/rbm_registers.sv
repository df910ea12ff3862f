// Register file in the core domain
//
// We see the slave's request level through a synchronizer, copy the held
// address and data into our own registers, and step through the access:
// flop registers answer at once, while descriptors and committed counts take
// one stream table read and, for a descriptor write, one table write. The
// result is held on ack_rdata and ack_error until the next access ends, and
// ack falls once the synchronized request has fallen.
module rbm_registers
  import rbm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_ready,

  // handshake with the AHB slave
  input  logic                   req,
  input  logic [11:0]            req_addr,
  input  logic                   req_write,
  input  logic [31:0]            req_wdata,
  output logic                   ack,
  output logic [31:0]            ack_rdata,
  output logic                   ack_error,

  // stream control to the allocator
  output logic                   enable_valid,
  output logic [STREAM_W-1:0]    enable_stream,
  output logic [SLOT_W-1:0]      enable_base,
  output logic [WINDOW_W-1:0]    enable_window,
  output logic [RING_LOG2_W-1:0] enable_ring_log2,
  output logic                   disable_valid,
  output logic [STREAM_W-1:0]    disable_stream,
  output logic                   spill_enable,
  input  logic [STREAMS-1:0]     active,
  input  logic [STREAMS-1:0]     draining,
  output logic [STREAM_W-1:0]    status_stream,
  input  logic [WINDOW_W-1:0]    status_occupancy,
  input  logic [LINE_W-1:0]      status_spilled,

  // stream table port
  output logic                   st_req,
  output logic                   st_bank,
  output logic                   st_write,
  output logic [4:0]             st_addr,
  output logic [45:0]            st_wdata,
  input  logic                   st_grant,
  // bits [45:40] of both banks are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0]            st_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // error events
  input  logic                   ing_err_valid,
  input  logic [STREAM_W-1:0]    ing_err_stream,
  input  logic                   egr_err_valid,
  input  logic [STREAM_W-1:0]    egr_err_stream,
  input  logic                   me_err_valid,
  input  logic [STREAM_W-1:0]    me_err_stream,
  input  logic                   me_err_unknown_id
);

  // register offsets
  localparam logic [1:0] GLOBAL_CTRL     = 2'd0;
  localparam logic [1:0] GLOBAL_STATUS   = 2'd1;
  localparam logic [1:0] GLOBAL_ERR_MEM  = 2'd2;
  localparam logic [1:0] GLOBAL_ERR_PORT = 2'd3;

  localparam logic [2:0] STREAM_CTRL       = 3'd0;
  localparam logic [2:0] STREAM_WINDOW     = 3'd1;
  localparam logic [2:0] STREAM_DRAM_LO    = 3'd2;
  localparam logic [2:0] STREAM_DRAM_HI    = 3'd3;
  localparam logic [2:0] STREAM_LEVEL      = 3'd4;
  localparam logic [2:0] STREAM_PROD_COUNT = 3'd5;
  localparam logic [2:0] STREAM_CONS_COUNT = 3'd6;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_READ,
    ACCESS_CAPTURE,
    ACCESS_CHECK,
    ACCESS_WRITE,
    ACCESS_ACK
  } access_t;

  access_t                 step;
  access_t                 decode_step;
  logic                    req_sync;
  logic                    req_seen_low;
  logic                    start;
  logic                    aborted;
  logic [11:0]             access_addr;
  logic                    access_write;
  logic [31:0]             access_wdata;
  logic [39:0]             table_data;
  logic [16:0]             err_mem;
  logic [31:0]             err_port;
  logic [16:0]             err_mem_set;
  logic [31:0]             err_port_set;
  logic [16:0]             err_mem_clear;
  logic [31:0]             err_port_clear;

  logic                    global_hit;
  logic                    stream_hit;
  logic [1:0]              global_offset;
  logic [2:0]              stream_offset;
  logic [STREAM_W-1:0]     stream;
  logic                    stream_active;
  logic                    stream_draining;
  logic                    stream_idle;
  logic [31:0]             decode_rdata;
  logic                    decode_error;
  logic                    decode_table_write;
  logic                    decode_disable;

  logic [SLOT_W-1:0]       desc_base;
  logic [WINDOW_W-1:0]     desc_size;
  logic [RING_LOG2_W-1:0]  desc_ring_log2;
  logic [WINDOW_W:0]       desc_end;
  logic                    desc_valid;
  logic [25:0]             dram_low;
  logic [7:0]              dram_high;
  logic [31:0]             check_rdata;
  logic                    check_error;
  logic                    check_table_write;
  logic                    finishing;
  logic [31:0]             finish_rdata;
  logic                    finish_error;

  // request level from the slave
  rbm_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // an access starts once the request is seen after an idle level
  assign start = (step == ACCESS_IDLE) & req_sync & req_seen_low & core_ready;

  // address decode
  assign global_hit = (access_addr[11:4] == 8'h00) & (access_addr[1:0] == 2'b00);
  assign stream_hit = (access_addr[11:10] == 2'b00) & (access_addr[9] ^ access_addr[8]) & (access_addr[1:0] == 2'b00);
  assign global_offset = access_addr[3:2];
  assign stream_offset = access_addr[4:2];
  assign stream = {access_addr[9], access_addr[7:5]};

  assign stream_active = active[stream];
  assign stream_draining = draining[stream];
  assign stream_idle = !stream_active & !stream_draining;

  assign status_stream = stream;
  assign enable_stream = stream;
  assign disable_stream = stream;

  // stream table address follows the held access
  assign st_bank = (stream_offset == STREAM_PROD_COUNT) | (stream_offset == STREAM_CONS_COUNT);
  assign st_addr = st_bank ? {1'b0, stream} : {stream, stream_offset[1]};

  // first step of an access
  always_comb begin
    decode_step = ACCESS_ACK;
    decode_rdata = '0;
    decode_error = 1'b0;
    decode_table_write = 1'b0;
    decode_disable = 1'b0;

    if (global_hit) begin
      case (global_offset)
        GLOBAL_CTRL: begin
          decode_rdata[0] = spill_enable;
        end
        GLOBAL_STATUS: begin
          decode_rdata = {draining, active};
        end
        GLOBAL_ERR_MEM: begin
          decode_rdata[16:0] = err_mem;
        end
        default: begin
          decode_rdata = err_port;
        end
      endcase
    end else if (stream_hit) begin
      case (stream_offset)
        STREAM_CTRL: begin
          // ENABLE reads as the enabled state, which only these writes change
          decode_rdata[2:0] = {stream_draining, stream_active, stream_active};
          if (access_write) begin
            if (access_wdata[0]) begin
              decode_error = stream_draining;
              if (stream_idle) begin
                decode_step = ACCESS_READ;
              end
            end else begin
              decode_disable = stream_active;
            end
          end
        end

        STREAM_WINDOW: begin
          if (!access_write) begin
            decode_step = ACCESS_READ;
          end else if (!stream_idle) begin
            decode_error = 1'b1;
          end else begin
            decode_step = ACCESS_WRITE;
            decode_table_write = 1'b1;
          end
        end

        STREAM_DRAM_LO,
        STREAM_DRAM_HI: begin
          if (access_write && !stream_idle) begin
            decode_error = 1'b1;
          end else begin
            decode_step = ACCESS_READ;
          end
        end

        STREAM_LEVEL: begin
          decode_rdata = {status_spilled, 2'b00, status_occupancy};
        end

        STREAM_PROD_COUNT,
        STREAM_CONS_COUNT: begin
          if (!access_write) begin
            decode_step = ACCESS_READ;
          end
        end

        default: begin
          decode_step = ACCESS_ACK;
        end
      endcase
    end
  end

  // descriptor fields of a table read
  assign desc_base = table_data[8:0];
  assign desc_size = table_data[18:9];
  assign desc_ring_log2 = table_data[23:19];
  assign desc_end = {2'b00, desc_base} + {1'b0, desc_size};
  assign dram_low = table_data[25:0];
  assign dram_high = table_data[33:26];

  assign desc_valid = (desc_size >= WINDOW_W'(MIN_WINDOW))
                    & (desc_size <= WINDOW_W'(SLOTS))
                    & (desc_end <= (WINDOW_W + 1)'(SLOTS))
                    & (desc_ring_log2 >= RING_LOG2_W'(MIN_RING_LOG2))
                    & (desc_ring_log2 <= RING_LOG2_W'(MAX_RING_LOG2));

  // table write data, from the held write and the word read before it
  always_comb begin
    case (stream_offset)
      STREAM_DRAM_LO: begin
        st_wdata = {12'b0, dram_high, access_wdata[31:6]};
      end
      STREAM_DRAM_HI: begin
        st_wdata = {12'b0, access_wdata[7:0], dram_low};
      end
      default: begin
        st_wdata = {22'b0, access_wdata[23:0]};
      end
    endcase
  end

  assign enable_base = desc_base;
  assign enable_window = desc_size;
  assign enable_ring_log2 = desc_ring_log2;

  // step after a table read
  always_comb begin
    check_rdata = '0;
    check_error = 1'b0;
    check_table_write = 1'b0;

    case (stream_offset)
      STREAM_CTRL: begin
        check_error = !desc_valid;
      end
      STREAM_WINDOW: begin
        check_rdata[23:0] = table_data[23:0];
      end
      STREAM_DRAM_LO: begin
        check_rdata = {dram_low, 6'b000000};
        check_table_write = access_write;
      end
      STREAM_DRAM_HI: begin
        check_rdata[7:0] = dram_high;
        check_table_write = access_write;
      end
      STREAM_PROD_COUNT: begin
        check_rdata[19:0] = table_data[19:0];
      end
      default: begin
        check_rdata[19:0] = table_data[39:20];
      end
    endcase
  end

  // end of an access
  always_comb begin
    finishing = 1'b0;
    finish_rdata = '0;
    finish_error = 1'b0;

    case (step)
      ACCESS_DECODE: begin
        finishing = (decode_step == ACCESS_ACK);
        finish_rdata = decode_rdata;
        finish_error = decode_error;
      end
      ACCESS_CHECK: begin
        finishing = !check_table_write;
        finish_rdata = check_rdata;
        finish_error = check_error;
      end
      ACCESS_WRITE: begin
        finishing = st_grant;
      end
      default: begin
        finishing = 1'b0;
      end
    endcase
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= ACCESS_IDLE;
      req_seen_low <= 1'b0;
      aborted <= 1'b0;
      ack <= 1'b0;
      st_req <= 1'b0;
      st_write <= 1'b0;
      spill_enable <= 1'b1;
      enable_valid <= 1'b0;
      disable_valid <= 1'b0;
    end else begin
      enable_valid <= 1'b0;
      disable_valid <= 1'b0;

      if (!req_sync) begin
        req_seen_low <= 1'b1;
      end

      // the slave dropped the request, so the result must not be acknowledged
      if (!req_sync && step != ACCESS_IDLE && step != ACCESS_ACK) begin
        aborted <= 1'b1;
      end

      case (step)
        ACCESS_IDLE: begin
          if (start) begin
            aborted <= 1'b0;
            step <= ACCESS_DECODE;
          end
        end

        ACCESS_DECODE: begin
          if (access_write && global_hit && global_offset == GLOBAL_CTRL) begin
            spill_enable <= access_wdata[0];
          end
          disable_valid <= decode_disable;
          step <= decode_step;
          st_req <= 1'b1;
          st_write <= decode_table_write;
        end

        ACCESS_READ: begin
          if (st_grant) begin
            st_req <= 1'b0;
            step <= ACCESS_CAPTURE;
          end
        end

        ACCESS_CAPTURE: begin
          step <= ACCESS_CHECK;
        end

        ACCESS_CHECK: begin
          if (stream_offset == STREAM_CTRL) begin
            enable_valid <= desc_valid;
          end
          step <= ACCESS_WRITE;
          st_req <= 1'b1;
          st_write <= 1'b1;
        end

        ACCESS_ACK: begin
          if (!req_sync) begin
            ack <= 1'b0;
            step <= ACCESS_IDLE;
          end
        end

        default: begin
        end
      endcase

      // The last step of every access ends here and overrides the moves
      // above. An aborted access ends without an acknowledge.
      if (finishing) begin
        st_req <= 1'b0;
        if (req_sync && !aborted) begin
          ack <= 1'b1;
          step <= ACCESS_ACK;
        end else begin
          step <= ACCESS_IDLE;
        end
      end
    end
  end

  // held access, table data and result
  //
  // The result has no reset, since the slave can still see ack high through
  // its synchronizer after a core reset has cleared it, and then takes the
  // result.
  always_ff @(posedge clk) begin
    if (start) begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata;
    end

    if (step == ACCESS_CAPTURE) begin
      table_data <= st_rdata[39:0];
    end

    if (finishing) begin
      ack_rdata <= finish_rdata;
      ack_error <= finish_error;
    end
  end

  // error flags
  always_comb begin
    err_mem_set = '0;
    err_port_set = '0;
    err_mem_set[15:0] = STREAMS'(me_err_valid) << me_err_stream;
    err_mem_set[16] = me_err_unknown_id;
    err_port_set[15:0] = STREAMS'(ing_err_valid) << ing_err_stream;
    err_port_set[31:16] = STREAMS'(egr_err_valid) << egr_err_stream;
  end

  assign err_mem_clear = (step == ACCESS_DECODE && access_write && global_hit && global_offset == GLOBAL_ERR_MEM) ? access_wdata[16:0] : '0;
  assign err_port_clear = (step == ACCESS_DECODE && access_write && global_hit && global_offset == GLOBAL_ERR_PORT) ? access_wdata : '0;

  // an event in the cycle of its clearing write stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_mem <= '0;
      err_port <= '0;
    end else begin
      err_mem <= (err_mem & ~err_mem_clear) | err_mem_set;
      err_port <= (err_port & ~err_port_clear) | err_port_set;
    end
  end

endmodule
