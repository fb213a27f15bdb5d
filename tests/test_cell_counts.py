import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "cell_counts.py"

LEF = """VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_L
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.296 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_L
MACRO TIEHIx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN H
    DIRECTION OUTPUT ;
  END H
END TIEHIx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLER_ASAP7_75t_L
MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 8.0 BY 20.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END fakeregfile_64x64
MACRO hha_partition
  CLASS BLOCK ;
  SIZE 90.0 BY 140.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END hha_partition
END LIBRARY
"""

PARTITION_NETLIST = """/* small partition */
module hha_partition(clk, d, q);
  input clk;
  input d;
  output q;
  wire _1_;
  wire _2_;
  DFFHQNx1_ASAP7_75t_L \\first[0]$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .QN(_1_)
  );
  DFFHQNx1_ASAP7_75t_L \\second[0]$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(_2_)
  );
  INVx1_ASAP7_75t_L _3_ (
    .A(_2_),
    .Y(q)
  );
  TIEHIx1_ASAP7_75t_L _4_ (
    .H(_5_)
  );
  fakeregfile_64x64 \\u_bank.u_macro  (
    .clk(clk)
  );
  assign _6_ = _5_;
endmodule
"""

TOP_NETLIST = """module hha_merge(clk, a, y);
  input clk;
  input a;
  output y;
  INVx1_ASAP7_75t_L _1_ (
    .A(a),
    .Y(y)
  );
endmodule

module hha_top(clk, a, y);
  input clk;
  input a;
  output y;
  hha_partition u_part0 (
    .clk(clk)
  );
  hha_partition u_part1 (
    .clk(clk)
  );
  hha_merge \\u_merge.u_add  (
    .clk(clk),
    .a(a),
    .y(y)
  );
endmodule
"""

PARTITION_CELLS = {
    "place": [
        r"first\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L",
        r"second\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L",
        "_3_ INVx1_ASAP7_75t_L",
        "_4_ TIEHIx1_ASAP7_75t_L",
        r"u_bank.u_macro fakeregfile_64x64",
        "input1 BUFx2_ASAP7_75t_R",
        "rebuffer2 BUFx2_ASAP7_75t_R",
        "TAP_0 TAPCELL_ASAP7_75t_L",
    ],
    "cts": ["clkbuf_leaf_0_clk BUFx2_ASAP7_75t_R", "clkbuf_leaf_1_clk BUFx2_ASAP7_75t_R", "hold3 BUFx2_ASAP7_75t_R"],
    "grt": [],
    "route": ["FILLER_0 FILLER_ASAP7_75t_L", "FILLER_1 FILLER_ASAP7_75t_L"],
    "final": [],
}

TOP_CELLS = {
    "place": [
        "u_part0 hha_partition",
        "u_part1 hha_partition",
        "u_merge.u_add/_1_ INVx1_ASAP7_75t_L",
        "u_merge.u_add/load_slew7 BUFx2_ASAP7_75t_R",
        "TAP_0 TAPCELL_ASAP7_75t_L",
    ],
    "cts": ["u_part0_clock_delay08 BUFx2_ASAP7_75t_R", "clkbuf_0_clk BUFx2_ASAP7_75t_R"],
    "grt": ["hold9 BUFx2_ASAP7_75t_R"],
    "route": ["FILLER_0 FILLER_ASAP7_75t_L"],
    "final": [],
}

PARTITION_NETS = [
    r"clknet_leaf_0 ( clkbuf_leaf_0_clk Y ) ( first\[0\]$_DFF_P_ CLK )",
    r"clknet_leaf_1 ( clkbuf_leaf_1_clk Y ) ( second\[0\]$_DFF_P_ CLK )",
    r"_1_ ( first\[0\]$_DFF_P_ QN ) ( hold3 A )",
    r"net3 ( hold3 Y ) ( second\[0\]$_DFF_P_ SI ) ( second\[0\]$_DFF_P_ D )",
]

TOP_NETS = [
    "a ( PIN a ) ( hold9 A )",
    "net9 ( hold9 Y ) ( u_merge.u_add/_1_ A )",
]

LOGS = {
    "place": "[INFO RSZ-0027] Inserted 1 BUFx2_ASAP7_75t_R input buffers.\n"
             "[INFO RSZ-0038] Inserted 1 buffers in 1 nets.\n",
    "cts": "read constraints/level.func.sdc\n"
           "[INFO CTS-0018]     Created 2 clock buffers.\n"
           "[INFO RSZ-0032] Inserted 1 hold buffers.\n"
           "read constraints/level.shift.sdc\n"
           "[INFO RSZ-0032] Inserted 0 hold buffers.\n",
    "grt": "read constraints/level.func.sdc\n[INFO RSZ-0040] Inserted 0 buffers.\n",
    "route": "[INFO DPL-0001] Placed 2 filler instances.\n",
    "final": "final_func fast hold: WNS 9.7 ps TNS 0.0 ps\n",
}


def write_def(path, design, cells, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;"]
    lines.append(f"COMPONENTS {len(cells)} ;")
    for index, cell in enumerate(cells):
        if index == 0:
            lines += [f"    - {cell}", "      + PLACED ( 0 0 ) N ;"]
        else:
            lines.append(f"    - {cell} + PLACED ( 0 0 ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"NETS {len(nets)} ;")
    for net in nets:
        lines += [f"    - {net} + USE SIGNAL", "      + ROUTED M2 ( 0 0 ) ( 10 * ) ;"]
    lines += ["END NETS", "END DESIGN"]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def write_build(root):
    for level, netlist, cells, nets in (
        ("hha_partition", PARTITION_NETLIST, PARTITION_CELLS, PARTITION_NETS),
        ("hha_top", TOP_NETLIST, TOP_CELLS, TOP_NETS),
    ):
        synth = root / level / "synth"
        synth.mkdir(parents=True)
        (synth / f"{level}.v").write_text(netlist)
        present = []
        for stage, added in cells.items():
            present = present + added
            path = root / level / (f"final/{level}.def" if stage == "final" else f"{stage}/{stage}.def")
            write_def(path, level, present, nets if stage == "final" else [])
            (path.parent / f"{stage}.log").write_text(LOGS[stage])
    (root / "cells.lef").write_text(LEF)


class CellCountsTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.root = Path(self.folder.name)
        self.build = self.root / "build"
        write_build(self.build)

    def tearDown(self):
        self.folder.cleanup()

    def run_script(self):
        return subprocess.run(
            [sys.executable, str(SCRIPT), str(self.build), "--lef", str(self.build / "cells.lef"),
             "--out", str(self.root / "cells")],
            capture_output=True, text=True, timeout=60)

    def assert_fails(self, text):
        result = self.run_script()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(text, result.stderr)
        self.assertFalse((self.root / "cells" / "cell_counts.json").exists())

    def test_good_build(self):
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stderr)
        report = json.loads((self.root / "cells" / "cell_counts.json").read_text())
        partition = report["levels"]["hha_partition"]
        synth = partition["stages"]["synth"]
        self.assertEqual(synth["cells"], 4)
        self.assertEqual(synth["macros"], 1)
        final = partition["stages"]["final"]
        self.assertEqual(final["kinds"], {"synthesis": 3, "tie": 1, "input": 1, "output": 0, "repair": 1,
                                          "rebuilt": 0, "hold": 1, "clock_tree": 2, "clock_delay": 0})
        self.assertEqual(final["cells"], 9)
        self.assertEqual((final["taps"], final["fillers"], final["scan_swapped"]), (1, 2, 2))
        self.assertAlmostEqual(final["area_um2"], 0.27 * (1.296 * 2 + 0.162 * 2 + 0.27 * 5), places=3)
        repairs = partition["logs"]["cts"]["repairs"]
        self.assertEqual(repairs["hold functional"]["inserted"], 1)
        self.assertEqual(repairs["hold scan shift"]["inserted"], 0)
        self.assertEqual(repairs["clock_tree"]["inserted"], 2)
        self.assertEqual(partition["hold"]["by_end"], {"several kinds": 1})
        self.assertEqual(partition["hold"]["scan_links"]["other clock net, buffered"], 1)

        top = report["levels"]["hha_top"]
        self.assertEqual(top["stages"]["synth"]["cells"], 1)
        self.assertEqual(top["stages"]["synth"]["blocks"], {"hha_partition": 2})
        self.assertEqual(top["stages"]["final"]["kinds"]["clock_delay"], 1)
        self.assertEqual(top["stages"]["final"]["kinds"]["repair"], 1)
        self.assertEqual(top["hold"]["by_end"], {"logic inputs": 1})

        flat = report["flat"]
        self.assertEqual(flat["blocks"], 2)
        self.assertEqual(flat["stages"]["final"]["cells"], 2 * 9 + top["stages"]["final"]["cells"])
        self.assertEqual(flat["stages"]["final"]["kinds"]["hold"], 3)
        self.assertIn("flat (2 x hha_partition + hha_top)", (self.root / "cells" / "cell_counts.txt").read_text())

    def test_missing_stage_file(self):
        (self.build / "hha_partition" / "cts" / "cts.def").unlink()
        self.assert_fails("cts.def: missing")

    def test_missing_stage_log(self):
        (self.build / "hha_top" / "grt" / "grt.log").unlink()
        self.assert_fails("has no stage log")

    def test_unparsed_def_line(self):
        path = self.build / "hha_top" / "grt" / "grt.def"
        path.write_text(path.read_text().replace("    - hold9 BUFx2_ASAP7_75t_R", "    hold9 BUFx2_ASAP7_75t_R"))
        self.assert_fails("line not understood: hold9")

    def test_unparsed_netlist_line(self):
        path = self.build / "hha_partition" / "synth" / "hha_partition.v"
        path.write_text(path.read_text().replace("  INVx1_ASAP7_75t_L _3_ (", "  INVx1_ASAP7_75t_L _3_ = ("))
        self.assert_fails("hha_partition.v:18: line not understood")

    def test_unknown_instance(self):
        path = self.build / "hha_partition" / "final" / "hha_partition.def"
        path.write_text(path.read_text().replace("rebuffer2 BUF", "mystery2 BUF"))
        self.assert_fails("instance mystery2 (BUFx2_ASAP7_75t_R) is of no known kind")

    def test_unparsed_repair_line(self):
        path = self.build / "hha_partition" / "grt" / "grt.log"
        path.write_text(path.read_text() + "[INFO RSZ-0099] Inserted 5 spare cells.\n")
        self.assert_fails("repair line not understood")

    def test_master_without_lef(self):
        path = self.build / "cells.lef"
        path.write_text(path.read_text().replace("MACRO INVx1_ASAP7_75t_L", "MACRO INVx2_ASAP7_75t_L"))
        self.assert_fails("master INVx1_ASAP7_75t_L of _3_ is in no LEF given")


if __name__ == "__main__":
    unittest.main()
