// Bank crossbar between the memory engine, the egress and the ingress
// Slot parity splits the banks into two sides, each with two bank groups and one
// tag bank. A memory R beat takes one group of its side (and the tag bank with the
// last beat), and always wins. A copy, a consumer read or a producer write takes a
// whole side and is granted, in that order, when nothing above it uses the side.
// The winners are registered into the group and tag command registers, the banks are
// accessed in the next cycle, and read data is returned one cycle after that.
module rbm_crossbar
  import rbm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // memory R beats
  input  logic                    rwr_valid,
  input  logic [SLOT_W-1:0]       rwr_slot,
  input  logic                    rwr_beat,
  input  logic [3:0][3:0]         rwr_select,
  input  logic [BEAT_W-1:0]       rwr_data,
  input  logic                    rwr_tag_valid,
  input  logic [1:0]              rwr_tag_state,
  input  logic [STREAM_W-1:0]     rwr_stream,
  input  logic [LINE_W-1:0]       rwr_line,

  // copies from a spill buffer
  input  logic                    copy_valid,
  input  logic [SLOT_W-1:0]       copy_slot,
  input  logic [LINE_BITS-1:0]    copy_data,
  input  logic [1:0]              copy_state,
  input  logic [STREAM_W-1:0]     copy_stream,
  input  logic [LINE_W-1:0]       copy_line,
  output logic                    copy_grant,

  // consumer reads
  input  logic                    rd_valid,
  input  logic [SLOT_W-1:0]       rd_slot,
  output logic                    rd_grant,
  output logic [LINE_BITS-1:0]    rd_data,
  output logic [31:0]             rd_tag,

  // producer writes
  input  logic                    wr_valid,
  input  logic [SLOT_W-1:0]       wr_slot,
  input  logic [LINE_BITS-1:0]    wr_data,
  input  logic [STREAM_W-1:0]     wr_stream,
  input  logic [LINE_W-1:0]       wr_line,
  output logic                    wr_grant,

  // bank groups
  output logic [3:0]              grp_ce,
  output logic [3:0]              grp_we,
  output logic [3:0][7:0]         grp_addr,
  output logic [3:0][BEAT_W-1:0]  grp_wdata,
  input  logic [3:0][BEAT_W-1:0]  grp_rdata,

  // tag banks
  output logic [1:0]              tag_ce,
  output logic [1:0]              tag_we,
  output logic [1:0][7:0]         tag_addr,
  output logic [1:0][31:0]        tag_wdata,
  input  logic [1:0][31:0]        tag_rdata
);

  // side use by priority
  logic [1:0] rwr_side;
  logic [1:0] copy_side;
  logic [1:0] rd_side;
  logic [1:0] wr_side;

  assign rwr_side   = {rwr_valid & rwr_slot[0], rwr_valid & ~rwr_slot[0]};
  assign copy_grant = copy_valid & ~rwr_side[copy_slot[0]];
  assign copy_side  = {copy_grant & copy_slot[0], copy_grant & ~copy_slot[0]};
  assign rd_grant   = rd_valid & ~rwr_side[rd_slot[0]] & ~copy_side[rd_slot[0]];
  assign rd_side    = {rd_grant & rd_slot[0], rd_grant & ~rd_slot[0]};
  assign wr_grant   = wr_valid & ~rwr_side[wr_slot[0]] & ~copy_side[wr_slot[0]] & ~rd_side[wr_slot[0]];
  assign wr_side    = {wr_grant & wr_slot[0], wr_grant & ~wr_slot[0]};

  // group commands
  logic [3:0]             group_rwr;
  logic [3:0]             group_ce_next;
  logic [3:0]             group_we_next;
  logic [3:0][7:0]        group_addr_next;
  logic [3:0][BEAT_W-1:0] group_wdata_next;

  for (genvar g = 0; g < 4; g++) begin : g_group
    localparam int SIDE = g / 2;
    localparam int BEAT = g % 2;

    assign group_rwr[g]        = rwr_side[SIDE] & (rwr_beat == BEAT[0]);
    assign group_ce_next[g]    = group_rwr[g] | copy_side[SIDE] | rd_side[SIDE] | wr_side[SIDE];
    assign group_we_next[g]    = group_rwr[g] | copy_side[SIDE] | wr_side[SIDE];
    assign group_addr_next[g]  = ({8{group_rwr[g]}} & rwr_slot[8:1])
                               | ({8{copy_side[SIDE]}} & copy_slot[8:1])
                               | ({8{rd_side[SIDE]}} & rd_slot[8:1])
                               | ({8{wr_side[SIDE]}} & wr_slot[8:1]);

    // write data, bank by bank, with the beat's select copy for that bank
    for (genvar b = 0; b < 4; b++) begin : g_bank
      localparam int LOW = 64 * b;

      assign group_wdata_next[g][LOW +: 64] = ({64{rwr_select[g][b]}} & rwr_data[LOW +: 64])
                                            | ({64{copy_side[SIDE]}} & copy_data[BEAT_W*BEAT + LOW +: 64])
                                            | ({64{wr_side[SIDE]}} & wr_data[BEAT_W*BEAT + LOW +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_ce <= '0;
      grp_we <= '0;
    end
    else begin
      grp_ce <= group_ce_next;
      grp_we <= group_we_next;
    end
  end

  // address and write data, the data clock gated by the group write
  for (genvar g = 0; g < 4; g++) begin : g_group_command
    logic [7:0]        addr;
    logic              wdata_clk;
    logic [BEAT_W-1:0] wdata;

    always_ff @(posedge clk) begin
      if (group_ce_next[g]) begin
        addr <= group_addr_next[g];
      end
    end

    assign grp_addr[g] = addr;

    rbm_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (group_we_next[g]),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata <= group_wdata_next[g];
    end

    assign grp_wdata[g] = wdata;
  end

  // tag commands
  logic [1:0]       tag_rwr;
  logic [1:0]       tag_ce_next;
  logic [1:0]       tag_we_next;
  logic [1:0][7:0]  tag_addr_next;
  logic [1:0][31:0] tag_wdata_next;
  logic [31:0]      rwr_tag_word;
  logic [31:0]      copy_tag_word;
  logic [31:0]      wr_tag_word;

  assign rwr_tag_word  = {6'b0, rwr_tag_state, rwr_stream, rwr_line};
  assign copy_tag_word = {6'b0, copy_state, copy_stream, copy_line};
  assign wr_tag_word   = {6'b0, TAG_READY, wr_stream, wr_line};

  for (genvar p = 0; p < 2; p++) begin : g_tag
    assign tag_rwr[p]        = rwr_side[p] & rwr_tag_valid;
    assign tag_ce_next[p]    = tag_rwr[p] | copy_side[p] | rd_side[p] | wr_side[p];
    assign tag_we_next[p]    = tag_rwr[p] | copy_side[p] | wr_side[p];
    assign tag_addr_next[p]  = ({8{tag_rwr[p]}} & rwr_slot[8:1])
                             | ({8{copy_side[p]}} & copy_slot[8:1])
                             | ({8{rd_side[p]}} & rd_slot[8:1])
                             | ({8{wr_side[p]}} & wr_slot[8:1]);
    assign tag_wdata_next[p] = ({32{tag_rwr[p]}} & rwr_tag_word)
                             | ({32{copy_side[p]}} & copy_tag_word)
                             | ({32{wr_side[p]}} & wr_tag_word);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_ce <= '0;
      tag_we <= '0;
    end
    else begin
      tag_ce <= tag_ce_next;
      tag_we <= tag_we_next;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_tag_command
    logic [7:0]  addr;
    logic [31:0] wdata;

    always_ff @(posedge clk) begin
      if (tag_ce_next[p]) begin
        addr <= tag_addr_next[p];
      end
      if (tag_we_next[p]) begin
        wdata <= tag_wdata_next[p];
      end
    end

    assign tag_addr[p]  = addr;
    assign tag_wdata[p] = wdata;
  end

  // read return, two cycles after the grant
  logic read_side_access;
  logic read_side_data;

  always_ff @(posedge clk) begin
    if (rd_grant) begin
      read_side_access <= rd_slot[0];
    end
    read_side_data <= read_side_access;
  end

  assign rd_data = read_side_data ? {grp_rdata[3], grp_rdata[2]} : {grp_rdata[1], grp_rdata[0]};
  assign rd_tag  = tag_rdata[read_side_data];

endmodule
