/* ECO synthesis of a two-bit margin field, written when the 20-bit address matches */

module margin_register(clk, write, addr, wdata, margin);
  input clk;
  input write;
  input [19:0] addr;
  input [1:0] wdata;
  output [1:0] margin;
  wire [1:0] margin_q;
  wire [1:0] margin_qn;
  wire [1:0] margin_next;
  wire addr4_n;
  wire addr9_n;
  wire [4:0] group;
  wire match_low;
  wire match;
  wire select;
  wire select_n;
  INVx1_ASAP7_75t_L _01_ (.A(addr[4]), .Y(addr4_n));
  INVx1_ASAP7_75t_L _02_ (.A(addr[9]), .Y(addr9_n));
  AND4x1_ASAP7_75t_L _03_ (.A(addr[0]), .B(addr[1]), .C(addr[2]), .D(addr[3]), .Y(group[0]));
  AND4x1_ASAP7_75t_L _04_ (.A(addr4_n), .B(addr[5]), .C(addr[6]), .D(addr[7]), .Y(group[1]));
  AND4x1_ASAP7_75t_L _05_ (.A(addr[8]), .B(addr9_n), .C(addr[10]), .D(addr[11]), .Y(group[2]));
  AND4x1_ASAP7_75t_L _06_ (.A(addr[12]), .B(addr[13]), .C(addr[14]), .D(addr[15]), .Y(group[3]));
  AND4x1_ASAP7_75t_L _07_ (.A(addr[16]), .B(addr[17]), .C(addr[18]), .D(addr[19]), .Y(group[4]));
  AND4x1_ASAP7_75t_L _08_ (.A(group[0]), .B(group[1]), .C(group[2]), .D(group[3]), .Y(match_low));
  AND2x2_ASAP7_75t_L _09_ (.A(match_low), .B(group[4]), .Y(match));
  AND2x2_ASAP7_75t_L _10_ (.A(match), .B(write), .Y(select));
  INVx1_ASAP7_75t_L _11_ (.A(select), .Y(select_n));
  INVx1_ASAP7_75t_L _12_ (.A(margin_qn[0]), .Y(margin_q[0]));
  INVx1_ASAP7_75t_L _13_ (.A(margin_qn[1]), .Y(margin_q[1]));
  AO22x1_ASAP7_75t_L _14_ (.A1(select), .A2(wdata[0]), .B1(select_n), .B2(margin_q[0]), .Y(margin_next[0]));
  AO22x1_ASAP7_75t_L _15_ (.A1(select), .A2(wdata[1]), .B1(select_n), .B2(margin_q[1]), .Y(margin_next[1]));
  DFFHQNx1_ASAP7_75t_L \margin_reg[0]  (.CLK(clk), .D(margin_next[0]), .QN(margin_qn[0]));
  DFFHQNx1_ASAP7_75t_L \margin_reg[1]  (.CLK(clk), .D(margin_next[1]), .QN(margin_qn[1]));
  assign margin[0] = margin_q[0];
  assign margin[1] = margin_q[1];
endmodule
