// ============================================================================
// size_report_bad.v
// Netlist with a behavioural assign, for the size report
// ============================================================================

// The assign holds an operator, which a flat netlist never has, so the
// report must stop on it rather than skip it.
module size_report_bad (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;

 DFFHQNx1_ASAP7_75t_R \u_lane0.r_q$_DFF_P_ (.CLK(clk),
    .D(d),
    .QN(n1));
 assign q = n1 & d;
endmodule
