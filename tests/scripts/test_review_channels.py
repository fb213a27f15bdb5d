"""Self-test of scripts/review_channels.py on small placed tops written here."""

import os

from review_layouts import PART_HEIGHT, SOUTH, MARGIN, components, header, blockages, outline, run, write_abstract


def channel_layout(tmp_path, row_channel, centre, row_cells):
    layout = str(tmp_path / "layout")
    write_abstract(layout)
    origins, size, keepout = outline(row_channel, centre)
    bottom = SOUTH + PART_HEIGHT
    cells = [("u_merge.u_pair0/g%d" % index, "LOGIC", MARGIN + (index % 100) * 1.0, bottom + 0.27 * (index // 100), "")
             for index in range(row_cells)]
    folder = os.path.join(layout, "hha_top", "place")
    os.makedirs(folder)
    with open(os.path.join(folder, "place.def"), "w") as out:
        out.write("\n".join(header(size) + components(origins, cells) + blockages(keepout) + ["END DESIGN"]) + "\n")
    cells_lef = tmp_path / "cells.lef"
    cells_lef.write_text("MACRO LOGIC\n  SIZE 4.0 BY 0.27 ;\nEND LOGIC\n")
    return layout, dict(os.environ, LEFS=str(cells_lef))


def test_channels_pass_at_plain_widths(tmp_path):
    layout, env = channel_layout(tmp_path, 10.0, 30.0, 0)
    code, output = run("review_channels.py", layout, env=env)
    assert code == 0, output
    assert "CHANNEL CHECK PASS" in output


def test_channels_pass_when_logic_fills_a_wide_channel(tmp_path):
    # 20 um against 12: 8 um of logic at 60% along the 130 um die needs 624 um2, here 648
    layout, env = channel_layout(tmp_path, 20.0, 30.0, 600)
    code, output = run("review_channels.py", layout, env=env)
    assert code == 0, output


def test_channels_fail_on_a_wide_empty_row_channel(tmp_path):
    layout, env = channel_layout(tmp_path, 27.0, 30.0, 100)
    code, output = run("review_channels.py", layout, env=env)
    assert code == 1, output
    assert "FAIL row channel is 27.000 um wide" in output


def test_channels_fail_on_wide_gaps_beside_the_keepout(tmp_path):
    # a 60 um centre column leaves 20 um without cells on each side of the 20 um keep-out
    layout, env = channel_layout(tmp_path, 10.0, 60.0, 0)
    code, output = run("review_channels.py", layout, env=env)
    assert code == 1, output
    assert "FAIL P5|keep-out is 20.000 um wide" in output
    assert "FAIL keep-out|P6 is 20.000 um wide" in output


def test_channels_error_without_a_keepout(tmp_path):
    layout, env = channel_layout(tmp_path, 10.0, 30.0, 0)
    placed = os.path.join(layout, "hha_top", "place", "place.def")
    with open(placed) as handle:
        text = handle.read().replace("- LAYER M1", "- LAYER M3")
    with open(placed, "w") as out:
        out.write(text)
    code, output = run("review_channels.py", layout, env=env)
    assert code == 1 and "CHANNEL CHECK ERROR" in output, output
