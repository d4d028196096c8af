// Top of the small two-level netlist, with a slow leaf clock and an unclocked register.
module measure_top (clk, other_clk, d, q, late);
  input clk;
  input other_clk;
  input d;
  output q;
  output late;
  wire mid;
  wire back;
  wire leaf_clk;
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(leaf_clk));
  measure_leaf u_leaf_0 (.clk(clk), .d(d), .q(mid));
  measure_leaf u_leaf_1 (.clk(leaf_clk), .d(mid), .q(back));
  DFFHQNx1_ASAP7_75t_R r_top (.CLK(clk), .D(back), .QN(q));
  DFFHQNx1_ASAP7_75t_R r_stray (.CLK(other_clk), .D(back), .QN(late));
endmodule
