"""Self-test of scripts/review_channel_cuts.py on small routed tops written here."""

import os

from review_layouts import PART_HEIGHT, SOUTH, components, dbu, header, blockages, outline, run, write_abstract


def cut_layout(tmp_path, m4_share):
    layout = str(tmp_path / "layout")
    write_abstract(layout)
    origins, size, keepout = outline(10.0, 30.0)
    row_bottom = SOUTH + PART_HEIGHT
    lines = header(size)
    for layer, pitch, offset in (("M2", 36, 9), ("M4", 48, 12), ("M6", 64, 16)):
        lines.append("TRACKS Y %d DO %d STEP %d LAYER %s ;" % (offset, dbu(size[1]) // pitch, pitch, layer))
    lines += components(origins, [])
    lines += blockages(keepout)
    tracks = [12 + 48 * index for index in range(dbu(size[1]) // 48) if dbu(row_bottom) <= 12 + 48 * index < dbu(row_bottom + 10.0)]
    taken = tracks[:int(len(tracks) * m4_share)]
    lines.append("NETS %d ;" % len(taken))
    for index, y in enumerate(taken):
        lines.append("    - n%d ( PIN a ) + USE SIGNAL" % index)
        lines.append("      + ROUTED M4 ( %d %d ) ( %d * ) ;" % (dbu(1.0), y, dbu(size[0] - 1.0)))
    lines += ["END NETS", "END DESIGN"]
    folder = os.path.join(layout, "hha_top", "final")
    os.makedirs(folder)
    with open(os.path.join(folder, "hha_top.def"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return layout


def test_cuts_pass_below_the_share(tmp_path):
    code, output = run("review_channel_cuts.py", cut_layout(tmp_path, 0.5))
    assert code == 0, output
    assert "CUT CHECK PASS" in output


def test_cuts_fail_above_the_share_on_one_layer(tmp_path):
    code, output = run("review_channel_cuts.py", cut_layout(tmp_path, 0.8))
    assert code == 1, output
    assert "FAIL row P1|centre:" in output and "M4 tracks taken" in output


def test_cuts_error_without_wires(tmp_path):
    code, output = run("review_channel_cuts.py", cut_layout(tmp_path, 0.0))
    assert code == 1 and "CUT CHECK ERROR" in output, output
