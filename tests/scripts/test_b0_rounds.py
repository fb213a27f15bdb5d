"""Self-test of scripts/b0_rounds.py on small netlists written here."""

import csv
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "b0_rounds.py")

TIMING = """level blk round {round} from build/blk/final period_ps 800 setup_margin_ps 20
before func slow setup wns_ps -12.5 tns_ps -40.0
before func slow hold wns_ps 20.0 tns_ps 0.0
before func fast setup wns_ps 150.0 tns_ps 0.0
before func fast hold wns_ps 9.0 tns_ps 0.0
before shift slow setup wns_ps 4500.0 tns_ps 0.0
before shift slow hold wns_ps 20.0 tns_ps 0.0
before shift fast setup wns_ps 4700.0 tns_ps 0.0
before shift fast hold wns_ps 9.0 tns_ps 0.0
after func slow setup wns_ps {setup} tns_ps 0.0
after func slow hold wns_ps 20.0 tns_ps 0.0
after func fast setup wns_ps 151.0 tns_ps 0.0
after func fast hold wns_ps 8.5 tns_ps 0.0
after shift slow setup wns_ps 4510.0 tns_ps 0.0
after shift slow hold wns_ps 20.0 tns_ps 0.0
after shift fast setup wns_ps 4700.0 tns_ps 0.0
after shift fast hold wns_ps 8.5 tns_ps 0.0
changed vt_swap 2
nets_rerouted 0
router_violations 0
"""


def netlist(cells):
    lines = ["module blk (a, y);", " input a;", " output y;"]
    for name, cell in cells.items():
        lines.append(f" {cell} {name} (.A(a), .Y(y));")
    lines.append(" FILLER_ASAP7_75t_R FILLER_0 ();")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def a0_cells(count=100):
    return {f"g{index}": "NAND2x1_ASAP7_75t_L" for index in range(count)} | {"\\u_x/g100": "INVx1_ASAP7_75t_R"}


def write_round(folder, cells, a0, setup=5.0, round_number=1, extra_change=None):
    os.makedirs(folder)
    with open(os.path.join(folder, "blk.v"), "w") as out:
        out.write(netlist(cells))
    rows = ["instance\ta0_master\tb0_master\tkind"]
    for name, cell in cells.items():
        database = name.removeprefix("\\")
        if name not in a0:
            rows.append(f"{database}\t-\t{cell}\tbuffer")
        elif a0[name] != cell:
            rows.append(f"{database}\t{a0[name]}\t{cell}\tvt_swap")
    if extra_change:
        rows.append(extra_change)
    with open(os.path.join(folder, "changes.tsv"), "w") as out:
        out.write("\n".join(rows) + "\n")
    with open(os.path.join(folder, "report.txt"), "w") as out:
        out.write(TIMING.format(round=round_number, setup=setup))


def run(tmp_path, rounds, a0=None):
    a0_path = tmp_path / "a0.v"
    a0_path.write_text(netlist(a0 or a0_cells()))
    out = tmp_path / "rounds.csv"
    command = [sys.executable, SCRIPT, "--level", "blk", str(a0_path), *map(str, rounds), "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, out


def test_one_round_passes(tmp_path):
    a0 = a0_cells()
    b0 = dict(a0, g1="NAND2x1_ASAP7_75t_SL", **{"\\u_x/g100": "INVx1_ASAP7_75t_SL"})
    write_round(tmp_path / "round1", b0, a0)
    result, out = run(tmp_path, [tmp_path / "round1"])
    assert result.returncode == 0, result.stdout + result.stderr
    rows = list(csv.DictReader(open(out)))
    assert [row["stage"] for row in rows] == ["A0 at the B0 period", "B0 ECO round 1"]
    assert rows[0]["func_setup_ss_wns_ps"] == "-12.5"
    assert rows[0]["func_setup_ss_tns_ps"] == "-40.0"
    assert rows[1]["func_setup_ss_wns_ps"] == "5.0"
    assert rows[1]["shift_hold_ff_wns_ps"] == "8.5"
    assert rows[1]["touched"] == "2"
    assert rows[1]["a0_instances"] == "101"
    assert rows[1]["slvt_cells"] == "2"


def test_rounds_count_together(tmp_path):
    # Two rounds of two changes each touch 4 of 101 instances, over 3%, though each
    # round's own list stays at or under 3 once round 2 has swapped one cell back.
    a0 = a0_cells()
    first = dict(a0, g1="NAND2x1_ASAP7_75t_SL", g2="NAND2x1_ASAP7_75t_SL")
    second = dict(a0, g2="NAND2x1_ASAP7_75t_SL", g3="NAND2x1_ASAP7_75t_SL", g4="NAND2x2_ASAP7_75t_L")
    write_round(tmp_path / "round1", first, a0)
    write_round(tmp_path / "round2", second, a0, round_number=2)
    result, out = run(tmp_path, [tmp_path / "round1", tmp_path / "round2"])
    assert result.returncode == 1
    assert "4 instances touched over 2 rounds" in result.stdout
    rows = list(csv.DictReader(open(out)))
    assert rows[-1]["touched"] == "4"


def test_slvt_share_over_limit_fails(tmp_path):
    a0 = a0_cells(3)
    b0 = {name: cell.replace("_L", "_SL").replace("_R", "_SL") for name, cell in a0.items()}
    write_round(tmp_path / "round1", b0, a0)
    result, _ = run(tmp_path, [tmp_path / "round1"], a0=a0)
    assert result.returncode == 1
    assert "SLVT 100.00% of 4 cells" in result.stdout


def test_unlisted_change_fails(tmp_path):
    a0 = a0_cells()
    b0 = dict(a0, g1="NAND2x1_ASAP7_75t_SL")
    write_round(tmp_path / "round1", b0, a0)
    lines = (tmp_path / "round1" / "changes.tsv").read_text().splitlines()
    (tmp_path / "round1" / "changes.tsv").write_text(lines[0] + "\n")
    result, _ = run(tmp_path, [tmp_path / "round1"])
    assert result.returncode == 1
    assert "disagrees with the netlists: 1 changes not listed" in result.stdout


def test_unread_lines_and_missing_figures_fail(tmp_path):
    a0 = a0_cells()
    b0 = dict(a0, g1="NAND2x1_ASAP7_75t_SL")
    write_round(tmp_path / "round1", b0, a0, extra_change="g7\tNAND2x1_ASAP7_75t_L\tNAND2x1_ASAP7_75t_SL\tmoved")
    result, _ = run(tmp_path, [tmp_path / "round1"])
    assert result.returncode == 1
    assert "unread line" in result.stdout

    write_round(tmp_path / "round2", b0, a0)
    report = tmp_path / "round2" / "report.txt"
    report.write_text("".join(line for line in report.read_text().splitlines(True)
                              if not line.startswith("after shift fast hold")))
    result, _ = run(tmp_path, [tmp_path / "round2"])
    assert result.returncode == 1
    assert "no after shift fast hold timing" in result.stdout


def test_missing_round_fails(tmp_path):
    result, _ = run(tmp_path, [tmp_path / "round1"])
    assert result.returncode == 1
    assert "No such file" in result.stdout
