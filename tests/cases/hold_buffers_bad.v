// ============================================================================
// hold_buffers_bad.v
// Netlist with a behavioural line, for the size scripts
// ============================================================================

// The always line is neither a declaration nor an instance, so both scripts
// must stop on it rather than skip it.
module hold_buffers_bad (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;

 BUFx2_ASAP7_75t_R hold1 (.A(d),
    .Y(n1));
 always @(posedge clk) n2 <= n1;
 SDFHx1_ASAP7_75t_R r0 (.CLK(clk),
    .D(n1),
    .SE(1'b0),
    .SI(n1),
    .QN(n2));
 INVx1_ASAP7_75t_R u0 (.A(n2),
    .Y(q));
endmodule
