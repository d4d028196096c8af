// Clock gating self-test: spare_q is clocked without a gate and has no reason.
module gating_case (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input [1:0] d;
  output [5:0] q;
  wire clk_buffered;
  wire clk_gated;
  wire clk_leaf;
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_buffered), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_R gated_buffer (.A(clk_gated), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R \flit_q[0]$_DFF_P_  (.CLK(clk_leaf), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \flit_q[1]$_DFF_P_  (.CLK(clk_leaf), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \valid_q[0]$_DFF_P_  (.CLK(clk_buffered), .D(d[0]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R \valid_q[1]$_DFF_P_  (.CLK(clk_buffered), .D(d[1]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R \spare_q[0]$_DFF_P_  (.CLK(clk), .D(d[0]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R \spare_q[1]$_DFF_P_  (.CLK(clk), .D(d[1]), .QN(q[5]));
endmodule
