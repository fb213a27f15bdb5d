"""Self-test of scripts/review_top_power.py on small sign-off folders written here."""

import json
import os

from review_layouts import run


def power_folder(tmp_path, partition_w, macro_mw, ir_status):
    folder = tmp_path / "signoff"
    (folder / "hha_top" / "power").mkdir(parents=True)
    (folder / "hha_partition").mkdir()
    (folder / "hha_partition" / "report.json").write_text(json.dumps({"figures": {"power_mw": {"value": 49.2}}}))
    figures = {"power_mw": {"value": 18.4 + (macro_mw or 0.0)}}
    if macro_mw is not None:
        figures["macro_power_mw"] = {"value": macro_mw}
    checks = {"power": {"status": "pass"}, "ir": {"status": ir_status}}
    (folder / "hha_top" / "report.json").write_text(json.dumps({"figures": figures, "checks": checks}))
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += ["u_part%d\thha_partition\t0.0\t0.0\t0.0\t%s" % (index, partition_w) for index in range(8)]
    rows.append("u_merge.g1\tNAND2x1_ASAP7_75t_L\t1e-6\t1e-6\t1e-9\t2e-6")
    (folder / "hha_top" / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    return folder


def test_top_power_passes_with_the_partitions_counted(tmp_path):
    code, output = run("review_top_power.py", power_folder(tmp_path, 0.0, 393.6, "pass"))
    assert code == 0, output


def test_top_power_passes_with_the_partitions_in_the_table(tmp_path):
    code, output = run("review_top_power.py", power_folder(tmp_path, 0.0492, None, "pass"))
    assert code == 0, output


def test_top_power_fails_with_the_partitions_at_zero(tmp_path):
    code, output = run("review_top_power.py", power_folder(tmp_path, 0.0, None, "pass"))
    assert code == 1, output
    assert "FAIL the top counts 0.0 mW for its 8 partitions" in output


def test_top_power_fails_when_ir_did_not_pass(tmp_path):
    code, output = run("review_top_power.py", power_folder(tmp_path, 0.0, 393.6, "error"))
    assert code == 1 and "FAIL the top's ir check is error" in output, output


def test_top_power_error_without_the_partition_report(tmp_path):
    folder = power_folder(tmp_path, 0.0, 393.6, "pass")
    os.remove(folder / "hha_partition" / "report.json")
    code, output = run("review_top_power.py", folder)
    assert code == 1 and "TOP POWER CHECK ERROR" in output, output
