# ============================================================================
# test_worst_paths.py
# Worst-path excerpts of a sign-off run
# ============================================================================

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "worst_paths.py")


def path_text(start, end, slack):
    return ("Startpoint: %s\n            (rising edge-triggered flip-flop clocked by clk)\n"
            "Endpoint: %s\n          (rising edge-triggered flip-flop clocked by clk)\n"
            "Path Group: clk\n\n                                        %.4f   slack (MET)\n\n" % (start, end, slack))


def write_run(folder, setup_paths, hold_paths):
    for corner, name, paths in (("SS", "setup.rpt", setup_paths), ("FF", "hold.rpt", hold_paths)):
        os.makedirs(os.path.join(folder, "timing", "func", corner), exist_ok=True)
        with open(os.path.join(folder, "timing", "func", corner, name), "w") as report:
            report.write("".join(path_text(*path) for path in paths))


def run(folder):
    return subprocess.run([sys.executable, SCRIPT, folder], capture_output=True, text=True)


def test_three_worst_of_each_check(tmp_path):
    paths = [("a_q", "b_q", 0.040), ("c_q", "d_q", 0.012), ("e_q", "f_q", 0.030), ("g_q", "h_q", 0.050)]
    write_run(str(tmp_path), paths, paths)
    result = run(str(tmp_path))
    assert result.returncode == 0
    assert "+12.0" in result.stdout and "+30.0" in result.stdout and "+40.0" in result.stdout
    assert "+50.0" not in result.stdout


def test_short_report_fails(tmp_path):
    write_run(str(tmp_path), [("a_q", "b_q", 0.040)], [("a_q", "b_q", 0.010)] * 3)
    assert run(str(tmp_path)).returncode != 0


def test_missing_reports_fail(tmp_path):
    assert run(str(tmp_path)).returncode != 0
