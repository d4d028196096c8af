// Leaf of the small two-level netlist that the flat timing self-test reads.
module measure_leaf (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_SL u1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n2), .QN(q));
endmodule
