# ============================================================================
# test_pin_rules.py
# Pin-side rules of the floorplan check
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))

import check_floorplan  # noqa: E402


def test_ranged_rule_takes_its_indices_only():
    assert check_floorplan.rule_matches("scan_in[70-181]", "scan_in[70]")
    assert check_floorplan.rule_matches("scan_in[70-181]", "scan_in[181]")
    assert not check_floorplan.rule_matches("scan_in[70-181]", "scan_in[69]")
    assert not check_floorplan.rule_matches("scan_in[70-181]", "scan_out[75]")
    assert not check_floorplan.rule_matches("scan_in[70-181]", "scan_in")


def test_plain_rule_takes_the_whole_bus():
    assert check_floorplan.rule_matches("scan_*", "scan_in[3]")
    assert check_floorplan.rule_matches("test_mode", "test_mode")
    assert not check_floorplan.rule_matches("req_*", "rsp_data[0]")


def test_ranged_rule_rejects_a_top_chain_port_on_the_north_edge():
    rules = check_floorplan.words("{ {scan_in[70-181] top} {scan_* right 173.0 221.2} }")
    rule = next(r for r in rules if check_floorplan.rule_matches(r[0], "scan_in[12]"))
    assert rule[1] == "right"
