"""Self-tests of scripts/eco_patch.py and scripts/eco_windows.py on small files written here."""

import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PATCH = os.path.join(ROOT, "scripts", "eco_patch.py")
WINDOWS = os.path.join(ROOT, "scripts", "eco_windows.py")

LEF = """MACRO INVx1_T
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_T
MACRO AND2x2_T
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_T
MACRO OR2x2_T
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END OR2x2_T
MACRO DFFHQNx1_T
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_T
"""

LIBERTY = "library (t) {\n" + "".join(
    f"  cell ({cell}) {{\n    pin (Y) {{\n      function : \"{function}\";\n    }}\n  }}\n"
    for cell, function in (("INVx1_T", "!A"), ("AND2x2_T", "(A * B)"), ("OR2x2_T", "(A + B)"))) + "}\n"

# The new logic of r: (a & b) | c, where the frozen netlist already has a & b.
NEW = """module top (clk, a, b, c);
  input clk;
  input a;
  input b;
  input c;
  wire n1;
  wire n2;
  wire q;
  AND2x2_T g1 (.A(a), .B(b), .Y(n1));
  OR2x2_T g2 (.A(n1), .B(c), .Y(n2));
  DFFHQNx1_T \\r$_DFF_P_  (.CLK(clk), .D(n2), .QN(q));
endmodule
"""

FROZEN = """module top (clk, a, b, c);
  input clk;
  input a;
  input b;
  input c;
  wire m1;
  wire m2;
  wire q;
  AND2x2_T h1 (.A(a), .B(b), .Y(m1));
  INVx1_T h2 (.A(m1), .Y(m2));
  DFFHQNx1_T \\r$_DFF_P_  (.CLK(clk), .D(m2), .QN(q));
endmodule
"""


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as out:
        out.write(text)
    return path


def run_patch(tmp_path, extra):
    folder = str(tmp_path)
    registers = write(folder, "registers.txt", "r\n")
    command = [sys.executable, PATCH, "--netlist", write(folder, "new.v", NEW), "--top", "top",
               "--registers", registers, "--lef", write(folder, "cells.lef", LEF),
               "--prefix", "eco_", "--out", os.path.join(folder, "patch.json"),
               "--tcl", os.path.join(folder, "patch.tcl")] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    return result, os.path.join(folder, "patch.json")


def test_whole_cone_without_frozen_netlist(tmp_path):
    result, path = run_patch(tmp_path, [])
    assert result.returncode == 0, result.stderr
    with open(path) as source:
        patch = json.load(source)
    assert sorted(cell["from"] for cell in patch["cells"]) == ["g1", "g2"]
    assert patch["registers"] == [{"instance": "r$_DFF_P_", "pin": "D", "new": "eco_n2"}]
    assert {leaf["kind"] for leaf in patch["leaves"].values()} == {"port"}


def test_cone_cut_where_frozen_netlist_matches(tmp_path):
    folder = str(tmp_path)
    frozen = write(folder, "frozen.v", FROZEN)
    liberty = write(folder, "cells.lib", LIBERTY)
    result, path = run_patch(tmp_path, ["--frozen", frozen, "--liberty", liberty, "--prefer-local",
                                        "--vectors", "256"])
    assert result.returncode == 0, result.stderr
    with open(path) as source:
        patch = json.load(source)
    assert [cell["from"] for cell in patch["cells"]] == ["g2"]
    assert patch["cells"][0]["pins"]["A"] == {"leaf": "n1"}
    assert patch["leaves"]["n1"] == {"kind": "net", "name": "m1"}


def test_register_missing_from_netlist_fails(tmp_path):
    folder = str(tmp_path)
    write(folder, "registers.txt", "nothing\n")
    command = [sys.executable, PATCH, "--netlist", write(folder, "new.v", NEW), "--top", "top",
               "--registers", os.path.join(folder, "registers.txt"), "--lef", write(folder, "cells.lef", LEF),
               "--prefix", "eco_", "--out", os.path.join(folder, "p.json"), "--tcl", os.path.join(folder, "p.tcl")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode != 0
    assert "matches 0 cells" in result.stderr


DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 2 ;
    - eco_g2 OR2x2_T + PLACED ( 5000 5000 ) N ;
    - other INVx1_T + PLACED ( 30000 20000 ) N ;
END COMPONENTS
NETS 2 ;
    - eco_n2 ( eco_g2 Y ) ( r D ) + USE SIGNAL
      + ROUTED M2 ( 5200 5100 ) ( 15500 * ) RECT ( -30000 -30000 30 30 )
      NEW M3 ( 15500 5100 ) ( * 6000 ) ;
    - untouched ( other Y ) + USE SIGNAL
      + ROUTED M2 ( 30000 20000 ) ( 39000 * ) ;
END NETS
END DESIGN
"""


def test_windows_touched_and_none_drawn_fails(tmp_path):
    folder = str(tmp_path)
    command = [sys.executable, WINDOWS, "--def", write(folder, "eco.def", DEF),
               "--added", write(folder, "added.txt", "eco_g2\tOR2x2_T\n"),
               "--rerouted", write(folder, "rerouted.txt", "eco_n2\n"),
               "--out", os.path.join(folder, "windows.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    # The wire from x 5.2 to 15.5 um crosses two of the 4 x 3 windows; its patch, given
    # relative to the point before it, must not stretch it back to the origin.
    assert result.returncode == 1, result.stderr
    with open(os.path.join(folder, "windows.txt")) as source:
        report = source.read()
    assert "windows touched 2" in report
    assert "not drawn: 0,0 1,0" in report


def test_windows_added_cell_missing_from_layout_fails(tmp_path):
    folder = str(tmp_path)
    command = [sys.executable, WINDOWS, "--def", write(folder, "eco.def", DEF),
               "--added", write(folder, "added.txt", "eco_absent\tOR2x2_T\n"),
               "--rerouted", write(folder, "rerouted.txt", "eco_n2\n"),
               "--out", os.path.join(folder, "windows.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode != 0
    assert "not placed" in result.stderr
