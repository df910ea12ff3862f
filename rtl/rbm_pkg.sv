// Klamath-RBM shared sizes and codes
package rbm_pkg;

  // ring geometry
  localparam int STREAMS      = 16;
  localparam int STREAM_W     = 4;
  localparam int SLOTS        = 512;
  localparam int SLOT_W       = 9;
  localparam int LINE_W       = 20;
  localparam int WINDOW_W     = 10;
  localparam int RING_LOG2_W  = 5;
  localparam int BEAT_W       = 256;
  localparam int LINE_BITS    = 512;
  localparam int MIN_WINDOW   = 8;
  localparam int MIN_RING_LOG2 = 3;
  localparam int MAX_RING_LOG2 = 19;

  // tracker depth (its line buffers), chosen from the first synthesis, and
  // the entries that a tracker holds beyond its depth
  localparam int TRACKER_BUFFERS = 16;
  localparam int TRACKER_EXTRA_ENTRIES = 8;

  // burst limits on the producer and consumer ports
  localparam int MAX_BURST_LINES = 8;

  // memory port
  localparam int MEM_ID_W     = 6;
  localparam int MEM_ADDR_W   = 40;
  localparam int DRAM_BASE_W  = 34;

  // AXI response codes
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // tag states, as stored in the tag banks
  localparam logic [1:0] TAG_FREE  = 2'b00;
  localparam logic [1:0] TAG_READY = 2'b01;
  localparam logic [1:0] TAG_ERROR = 2'b10;

  // stream states
  localparam logic [1:0] STREAM_IDLE     = 2'b00;
  localparam logic [1:0] STREAM_ACTIVE   = 2'b01;
  localparam logic [1:0] STREAM_DRAINING = 2'b10;

endpackage
