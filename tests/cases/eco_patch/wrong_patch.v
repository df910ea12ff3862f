/* Patched netlist whose margin bit 1 keeps its old value on a write */

module margin_register(clk, write, addr, wdata, margin);
  input clk;
  input write;
  input [19:0] addr;
  input [1:0] wdata;
  output [1:0] margin;
  wire [1:0] margin_q;
  wire [1:0] margin_qn;
  wire [1:0] margin_next;
  wire take;
  wire [1:0] keep;
  wire [4:0] group;
  wire address_zeros;
  wire wdata0_n;
  wire match_high;
  wire select_n;
  AND4x1_ASAP7_75t_L eco_cell_1 (.A(addr[0]), .B(addr[1]), .C(addr[2]), .D(addr[3]), .Y(group[0]));
  NOR2xp33_ASAP7_75t_L eco_cell_2 (.A(addr[4]), .B(addr[9]), .Y(address_zeros));
  AND4x1_ASAP7_75t_L eco_cell_3 (.A(address_zeros), .B(addr[5]), .C(addr[6]), .D(addr[7]), .Y(group[1]));
  AND4x1_ASAP7_75t_L eco_cell_4 (.A(addr[8]), .B(addr[10]), .C(addr[11]), .D(addr[12]), .Y(group[2]));
  AND4x1_ASAP7_75t_L eco_cell_5 (.A(addr[13]), .B(addr[14]), .C(addr[15]), .D(addr[16]), .Y(group[3]));
  AND4x1_ASAP7_75t_L eco_cell_6 (.A(addr[17]), .B(addr[18]), .C(addr[19]), .D(write), .Y(group[4]));
  AND4x1_ASAP7_75t_L eco_cell_7 (.A(group[1]), .B(group[2]), .C(group[3]), .D(group[4]), .Y(match_high));
  NAND2xp5_ASAP7_75t_L eco_cell_8 (.A(match_high), .B(group[0]), .Y(select_n));
  INVx1_ASAP7_75t_L eco_cell_9 (.A(margin_qn[0]), .Y(margin_q[0]));
  INVx1_ASAP7_75t_L eco_cell_10 (.A(margin_qn[1]), .Y(margin_q[1]));
  NOR2xp33_ASAP7_75t_L eco_cell_11 (.A(select_n), .B(wdata0_n), .Y(take));
  INVx1_ASAP7_75t_L eco_cell_12 (.A(wdata[0]), .Y(wdata0_n));
  AND2x2_ASAP7_75t_L eco_cell_13 (.A(select_n), .B(margin_q[0]), .Y(keep[0]));
  OR2x2_ASAP7_75t_L eco_cell_14 (.A(take), .B(keep[0]), .Y(margin_next[0]));
  BUFx2_ASAP7_75t_L eco_cell_15 (.A(margin_q[1]), .Y(margin_next[1]));
  DFFHQNx1_ASAP7_75t_L \margin_reg[0]  (.CLK(clk), .D(margin_next[0]), .QN(margin_qn[0]));
  DFFHQNx1_ASAP7_75t_L \margin_reg[1]  (.CLK(clk), .D(margin_next[1]), .QN(margin_qn[1]));
  assign margin[0] = margin_q[0];
  assign margin[1] = margin_q[1];
endmodule
