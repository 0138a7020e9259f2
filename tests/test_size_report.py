# ============================================================================
# test_size_report.py
# Size report on a tiny netlist and bad inputs
# ============================================================================

import os
import subprocess
import sys

HERE = os.path.dirname(__file__)
SCRIPT = os.path.join(HERE, "..", "scripts", "size_report.py")
BAD = os.path.join(HERE, "cases", "size_report_bad.v")


def macro(name, inputs, outputs):
    pins = [f"  PIN {pin}\n    DIRECTION {direction} ;\n  END {pin}\n"
            for direction, names in (("INPUT", inputs), ("OUTPUT", outputs)) for pin in names]
    return f"MACRO {name}\n  CLASS CORE ;\n  SIZE 1.0 BY 0.27 ;\n{''.join(pins)}END {name}\n"


LEF = "VERSION 5.8 ;\n" + "".join([
    macro("DFFHQNx1_ASAP7_75t_R", ["CLK", "D"], ["QN"]),
    macro("INVx1_ASAP7_75t_R", ["A"], ["Y"]),
    macro("BUFx2_ASAP7_75t_R", ["A"], ["Y"]),
    macro("AND2x2_ASAP7_75t_R", ["A", "B"], ["Y"]),
    macro("AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], ["Y"]),
]) + "END LIBRARY\n"

# _002_ holds u_lane0.r_q: it takes the inverted QN (_001_) and drives D
# through the inverter _003_.
NETLIST = """module tiny (clk, en, d, q);
  input clk;
  input en;
  input d;
  output q;
  wire n_qn, n_q, n_nen, n_mux, n_d, n_and, n_s;
  DFFHQNx1_ASAP7_75t_R \\u_lane0.r_q$_DFF_P_  (.CLK(clk), .D(n_d), .QN(n_qn));
  DFFHQNx1_ASAP7_75t_R \\u_lane1.r_q$_DFF_P_  (.CLK(clk), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R \\u_tracker.s_q$_DFF_P_  (.CLK(clk), .D(n_and), .QN(n_s));
  INVx1_ASAP7_75t_R _001_ (.A(n_qn), .Y(n_q));
  AO22x1_ASAP7_75t_R _002_ (.A1(en), .A2(d), .B1(n_nen), .B2(n_q), .Y(n_mux));
  INVx1_ASAP7_75t_R _003_ (.A(n_mux), .Y(n_d));
  INVx1_ASAP7_75t_R _004_ (.A(en), .Y(n_nen));
  AND2x2_ASAP7_75t_R _005_ (.A(n_q), .B(d), .Y(n_and));
  BUFx2_ASAP7_75t_R output1 (.A(n_s), .Y(q));
endmodule
"""


def run(tmp_path, netlist):
    library = tmp_path / "tiny.lef"
    library.write_text(LEF)
    return subprocess.run([sys.executable, SCRIPT, "--level", "tiny", "--netlist", str(netlist),
                           "--lef", str(library)], capture_output=True, text=True)


def row(text, unit):
    return next(line.split()[-12:] for line in text.splitlines() if line.startswith(unit + " "))


def test_hold_mux_and_units(tmp_path):
    netlist = tmp_path / "tiny.v"
    netlist.write_text(NETLIST)
    result = run(tmp_path, netlist)
    assert result.returncode == 0, result.stderr
    # flops, hold mux, QN inverters, clock gates, clock tree, repair, hold,
    # port buffers, spares, tie, other logic, total
    assert row(result.stdout, "u_lane0 to u_lane1") == ["2", "1", "1", "0", "0", "0", "0", "0", "0", "0", "2", "6"]
    assert row(result.stdout, "u_tracker") == ["1", "0", "0", "0", "0", "0", "0", "1", "0", "0", "1", "3"]
    assert row(result.stdout, "unassigned")[-1] == "0"
    assert row(result.stdout, "total") == ["3", "1", "1", "0", "0", "0", "0", "1", "0", "0", "3", "9"]


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, BAD)
    assert result.returncode != 0
    assert "size_report: FAIL" in result.stderr
    assert "size_report_bad.v:17: unparsed netlist line: assign q = n1 & d;" in result.stderr


def test_missing_file_fails(tmp_path):
    result = run(tmp_path, tmp_path / "missing.v")
    assert result.returncode != 0 and "cannot read netlist" in result.stderr


def test_instance_without_cell_fails(tmp_path):
    netlist = tmp_path / "nocell.v"
    netlist.write_text(NETLIST.replace("BUFx2_ASAP7_75t_R output1", "output1"))
    assert run(tmp_path, netlist).returncode != 0
    netlist.write_text(NETLIST.replace("BUFx2_ASAP7_75t_R", "BUFx9_UNKNOWN"))
    result = run(tmp_path, netlist)
    assert result.returncode != 0 and "no LEF macro BUFx9_UNKNOWN" in result.stderr
