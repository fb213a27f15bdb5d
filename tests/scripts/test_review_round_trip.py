"""Self-test of scripts/review_round_trip.py on the RTL and small timing tables written here."""

import os
import shutil

from review_layouts import ROOT, run


HOPS = [
    ("u_part0/probe_key[1]", "u_merge.u_chain_centre/out_walk_key[1]$_DFF_P_/QN"),
    ("u_part4/probe_key[1]", "u_merge.u_chain_centre/out_walk_key[1]$_DFF_P_/QN"),
    ("u_part3/probe_valid", "u_merge.u_chain_centre/out_walk_key_valid$_DFF_P_/QN"),
    ("u_part7/probe_valid", "u_merge.u_chain_centre/out_walk_key_valid$_DFF_P_/QN"),
    ("u_merge.u_pair0/pair_sum[3]$_DFF_P_/D", "u_part0/probe_sum[0]"),
    ("u_merge.u_pair0/pair_sum[4]$_DFF_P_/D", "u_part4/probe_sum[0]"),
    ("u_merge.u_pair3/pair_sum[3]$_DFF_P_/D", "u_part3/probe_sum[0]"),
    ("u_merge.u_pair3/pair_sum[4]$_DFF_P_/D", "u_part7/probe_sum[0]"),
    ("u_merge.u_chain_west/out_sum[9]$_DFF_P_/D", "u_merge.u_pair0/pair_sum[0]$_DFF_P_/QN"),
    ("u_merge.u_chain_east/out_sum[9]$_DFF_P_/D", "u_merge.u_pair3/pair_sum[0]$_DFF_P_/QN"),
    ("u_merge.u_chain_centre/out_sum[9]$_DFF_P_/D", "u_merge.u_chain_west/out_sum[0]$_DFF_P_/QN"),
    ("u_merge.u_chain_centre/out_sum[8]$_DFF_P_/D", "u_merge.u_chain_east/out_sum[0]$_DFF_P_/QN"),
]


def timing_folder(tmp_path, worst_ns):
    folder = tmp_path / "signoff" / "hha_top"
    (folder / "timing" / "func" / "SS").mkdir(parents=True)
    rows = ["sdc\tcreate_clock\t-name\tcore_clk\t-period\t0.833333\tports:clk"]
    for index, (end, start) in enumerate(HOPS):
        slack = worst_ns if index == 6 else 0.060
        rows.append("slack\tmax\tsetup\t0\t%.6f\t%s\t%s" % (slack, end, start))
    rows.append("slack\tmax\tsetup\t0\t-0.200000\tu_merge.u_chain_west/out_sum[1]$_DFF_P_/SI\tscan_in[3]")
    (folder / "timing" / "func" / "SS" / "sta.tsv").write_text("\n".join(rows) + "\n")
    return folder


def test_round_trip_passes_with_slack_at_the_period(tmp_path):
    code, output = run("review_round_trip.py", timing_folder(tmp_path, 0.040), "--period", "0.8",
                       "--rtl", os.path.join(ROOT, "rtl"))
    assert code == 0, output
    assert "round trip 8 cycles" in output


def test_round_trip_fails_on_a_hop_that_misses_at_the_period(tmp_path):
    # 20 ps at 0.833 ns is -13.3 ps at 0.8 ns
    code, output = run("review_round_trip.py", timing_folder(tmp_path, 0.020), "--period", "0.8",
                       "--rtl", os.path.join(ROOT, "rtl"))
    assert code == 1, output
    assert "FAIL P3 answer to pair 3: -13.3 ps" in output


def test_round_trip_fails_when_the_count_disagrees(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    merge = rtl / "hha_merge.sv"
    merge.write_text(merge.read_text().replace("ROUND_TRIP = 8;", "ROUND_TRIP = 10;"))
    code, output = run("review_round_trip.py", timing_folder(tmp_path, 0.040), "--period", "0.8", "--rtl", rtl)
    assert code == 1, output
    assert "ROUND_TRIP says 10" in output


def test_round_trip_error_without_a_hop(tmp_path):
    folder = timing_folder(tmp_path, 0.040)
    table = folder / "timing" / "func" / "SS" / "sta.tsv"
    table.write_text("\n".join(line for line in table.read_text().splitlines() if "u_pair3" not in line) + "\n")
    code, output = run("review_round_trip.py", folder, "--period", "0.8", "--rtl", os.path.join(ROOT, "rtl"))
    assert code == 1 and "no timed path" in output, output
