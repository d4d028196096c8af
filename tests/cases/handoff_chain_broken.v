// Scan chain self-test: the second chain starts at a net that nothing drives.
module chain_case (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input [2:0] d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0;
  wire q1;
  wire cut;
  wire clk_leaf;
  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
  SDFHx1_ASAP7_75t_R \first_q[0]$_DFF_P_  (.CLK(clk_leaf), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R \first_q[1]$_DFF_P_  (.CLK(clk_leaf), .D(d[1]), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_R scan_inverter (.A(q1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R \second_q$_DFF_P_  (.CLK(clk_leaf), .D(d[2]), .SE(scan_en), .SI(cut), .QN(scan_out[1]));
endmodule
