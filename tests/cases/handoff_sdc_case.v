// Small block with an uneven clock tree, whose mean arrival lies between its registers.
module handoff_sdc_case (clk, in_a, in_b, out_a, out_b);
  input clk;
  input in_a;
  input in_b;
  output out_a;
  output out_b;
  wire clk_root;
  wire clk_near;
  wire clk_far;
  wire clk_farther;
  wire stage_a;
  wire stage_b;
  BUFx2_ASAP7_75t_R u_clock_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R u_clock_near (.A(clk_root), .Y(clk_near));
  BUFx2_ASAP7_75t_R u_clock_far (.A(clk_root), .Y(clk_far));
  BUFx2_ASAP7_75t_R u_clock_farther (.A(clk_far), .Y(clk_farther));
  DFFHQNx1_ASAP7_75t_R r_in_a (.CLK(clk_near), .D(in_a), .QN(stage_a));
  DFFHQNx1_ASAP7_75t_R r_in_b (.CLK(clk_far), .D(in_b), .QN(stage_b));
  DFFHQNx1_ASAP7_75t_R r_out_a (.CLK(clk_farther), .D(stage_a), .QN(out_a));
  DFFHQNx1_ASAP7_75t_R r_out_b (.CLK(clk_root), .D(stage_b), .QN(out_b));
endmodule
