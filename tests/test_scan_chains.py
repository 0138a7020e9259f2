# ============================================================================
# test_scan_chains.py
# Chain tracing through repeaters of the repair
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))

import scan_chains  # noqa: E402

NETLIST = """module top (scan_in, scan_out);
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire a, b, c, d;
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(x), .SE(se), .SI(scan_in[0]), .QN(a));
  %s one (.A(a), .Y(b));
  %s two (.A(b), .Y(c));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(y), .SE(se), .SI(c), .QN(d));
  BUFx2_ASAP7_75t_R out (.A(d), .Y(scan_out[0]));
endmodule
"""


def write(tmp_path, first, second):
    path = tmp_path / "chain.v"
    path.write_text(NETLIST % (first, second))
    return str(path)


def test_hop_through_clock_inverters_is_traced(tmp_path):
    plain = scan_chains.trace(write(tmp_path, "INVx1_ASAP7_75t_L", "INVx2_ASAP7_75t_L"), 1)
    clock = scan_chains.trace(write(tmp_path, "CKINVDCx16_ASAP7_75t_L", "CKINVDCx8_ASAP7_75t_L"), 1)
    assert clock == plain
    (index, flops, inverters, end, problem), = clock
    assert problem == "" and flops == ["first", "second"]


def test_hop_through_a_gate_is_broken(tmp_path):
    path = write(tmp_path, "NAND2x1_ASAP7_75t_L", "INVx1_ASAP7_75t_L")
    (index, flops, inverters, end, problem), = scan_chains.trace(path, 1)
    assert problem != ""
