# ============================================================================
# test_repair_cells.py
# Cause classes of repair cells on a tiny layout
# ============================================================================

import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "repair_cells.py")

LEF = """VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.188 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
MACRO fhc_slice
  CLASS BLOCK ;
  SIZE 105 BY 168 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN lookup_context[0]
    DIRECTION INPUT ;
  END lookup_context[0]
  PIN result_data[0]
    DIRECTION OUTPUT ;
  END result_data[0]
END fhc_slice
END LIBRARY
"""

COMPONENTS = [
    ("u_slice0", "fhc_slice", 0, 0),
    ("u_slice1", "fhc_slice", 110000, 0),
    ("clkbuf_0_clk", "BUFx2_ASAP7_75t_R", 50000, 180000),
    ("u_dispatch.launch_q\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 200000, 180000),
    ("u_result_merge.result_q\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 150000, 180000),
    ("u_lane0.a_q$_DFF_P_", "SDFHx1_ASAP7_75t_R", 10000, 190000),
    ("u_lane0.b_q$_DFF_P_", "SDFHx1_ASAP7_75t_R", 12000, 190000),
    ("load_slew1", "BUFx2_ASAP7_75t_R", 100000, 180000),
    ("rebuffer2", "BUFx2_ASAP7_75t_R", 130000, 180000),
    ("wire3", "BUFx2_ASAP7_75t_R", 20000, 20000),
    ("hold4", "BUFx2_ASAP7_75t_R", 11000, 190000),
    ("hold5", "BUFx2_ASAP7_75t_R", 11000, 190270),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0, 190000),
]

NETS = [
    ("clk", "( PIN clk ) ( clkbuf_0_clk A )", None),
    ("clk_leaf", "( clkbuf_0_clk Y ) ( u_slice0 clk ) ( u_slice1 clk ) ( u_dispatch.launch_q\\[0\\]$_DFF_P_ CLK )"
     " ( u_result_merge.result_q\\[0\\]$_DFF_P_ CLK ) ( u_lane0.a_q$_DFF_P_ CLK ) ( u_lane0.b_q$_DFF_P_ CLK )", None),
    ("_001_", "( u_dispatch.launch_q\\[0\\]$_DFF_P_ QN ) ( load_slew1 A )", "( 200000 180000 ) ( 100000 * )"),
    ("_002_", "( load_slew1 Y ) ( u_slice0 lookup_context[0] )", "( 100000 180000 ) ( * 168000 )"),
    ("_003_", "( u_slice1 result_data[0] ) ( rebuffer2 A )", "( 110000 168000 ) ( 130000 * ) ( * 180000 )"),
    ("_004_", "( rebuffer2 Y ) ( u_result_merge.result_q\\[0\\]$_DFF_P_ D )", "( 130000 180000 ) ( 150000 * )"),
    ("_005_", "( wire3 A )", None),
    ("_006_", "( wire3 Y ) ( u_lane0.a_q$_DFF_P_ SE )", None),
    ("_007_", "( u_lane0.a_q$_DFF_P_ QN ) ( hold4 A ) ( hold5 A )", "( 10000 190000 ) ( 11000 * )"),
    ("_008_", "( hold4 Y ) ( u_lane0.b_q$_DFF_P_ D )", "( 11000 190000 ) ( 12000 * )"),
    ("_009_", "( hold5 Y ) ( u_lane0.b_q$_DFF_P_ SI )", "( 11000 190270 ) ( 12000 * )"),
]


def write_case(folder, cut=None):
    lines = ["VERSION 5.8 ;", "DESIGN fhc_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 400000 200000 ) ;", f"COMPONENTS {len(COMPONENTS)} ;"]
    for name, master, x, y in COMPONENTS:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "PINS 1 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 50000 200000 ) N ;",
              "END PINS", f"NETS {len(NETS)} ;"]
    for name, connections, route in NETS:
        if route:
            lines += [f"    - {name} {connections} + USE SIGNAL", f"      + ROUTED M4 {route} ;"]
        else:
            lines.append(f"    - {name} {connections} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    if cut:
        lines = lines[:cut]
    layout = os.path.join(folder, "case.def")
    with open(layout, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    library = os.path.join(folder, "case.lef")
    with open(library, "w") as handle:
        handle.write(LEF)
    return layout, library


def run(layout, library, *extra):
    return subprocess.run([sys.executable, SCRIPT, "--def", layout, "--lef", library] + list(extra),
                          capture_output=True, text=True)


def test_classes(tmp_path):
    layout, library = write_case(str(tmp_path))
    summary = os.path.join(str(tmp_path), "classes.json")
    result = run(layout, library, "--json", summary)
    assert result.returncode == 0, result.stderr
    found = json.load(open(summary))
    classes = found["classes"]
    assert found["repair_cells"] == 3
    assert classes["strip bus into slice 0"]["cells"] == 1
    assert classes["strip bus from slice 1"]["cells"] == 1
    assert classes["other"]["cells"] == 1
    assert classes["strip bus into slice 0"]["length_total"] == 112.0
    assert classes["strip bus from slice 1"]["length_total"] == 52.0
    assert found["hold"] == {"scan shift": 1, "functional": 1}
    group = found["hold_groups"][0]
    assert (group["launch"], group["capture"], group["same_leaf"]) == ("u_lane0", "u_lane0", 1.0)
    assert "Repair cells by cause" in result.stdout


def test_compare(tmp_path):
    layout, library = write_case(str(tmp_path))
    summary = os.path.join(str(tmp_path), "classes.json")
    assert run(layout, library, "--json", summary).returncode == 0
    result = run(layout, library, "--compare", summary)
    assert result.returncode == 0, result.stderr
    assert "Comparison" in result.stdout and "+0" in result.stdout


def test_truncated_layout_fails(tmp_path):
    layout, library = write_case(str(tmp_path), cut=-4)
    result = run(layout, library)
    assert result.returncode != 0
    assert "FAIL" in result.stderr and "NETS" in result.stderr


def test_layout_without_nets_fails(tmp_path):
    layout, library = write_case(str(tmp_path))
    text = open(layout).read()
    start = text.index("NETS ")
    with open(layout, "w") as handle:
        handle.write(text[:start] + "END DESIGN\n")
    result = run(layout, library)
    assert result.returncode != 0
    assert "no complete NETS section" in result.stderr


def test_missing_layout_fails(tmp_path):
    _, library = write_case(str(tmp_path))
    result = run(os.path.join(str(tmp_path), "missing.def"), library)
    assert result.returncode != 0
    assert "FAIL" in result.stderr
