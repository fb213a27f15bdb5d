"""Self-test of scripts/review_output_stage.py on small placed tops written here."""

import json
import os

from review_layouts import components, header, outline, run


def stage_layout(tmp_path, inside):
    layout = str(tmp_path / "layout")
    box = [90.0, 40.0, 95.0, 60.0]
    os.makedirs(os.path.join(layout, "hha_top", "floorplan"))
    with open(os.path.join(layout, "hha_top", "floorplan", "settings.json"), "w") as out:
        json.dump({"output_box": box}, out)
    cells = []
    for index in range(10):
        x = 91.0 if index < inside else 60.0
        cells.append(("u_merge.u_result_port.skid\\[0\\]\\[%d\\]$_DFFE_PP_" % index, "SDFHx1_ASAP7_75t_L", x, 45.0, ""))
    cells.append(("u_merge.u_pair0/g1", "LOGIC", 10.0, 10.0, ""))
    os.makedirs(os.path.join(layout, "hha_top", "place"))
    with open(os.path.join(layout, "hha_top", "place", "place.def"), "w") as out:
        origins, size, _ = outline(10.0, 30.0)
        out.write("\n".join(header(size) + components(origins, cells) + ["END DESIGN"]) + "\n")
    return layout


def test_output_stage_passes_inside_its_box(tmp_path):
    code, output = run("review_output_stage.py", stage_layout(tmp_path, 10))
    assert code == 0, output


def test_output_stage_fails_outside_its_box(tmp_path):
    code, output = run("review_output_stage.py", stage_layout(tmp_path, 7))
    assert code == 1, output
    assert "FAIL 3 of 10 output stage cells" in output


def test_output_stage_error_without_cells(tmp_path):
    layout = stage_layout(tmp_path, 10)
    placed = os.path.join(layout, "hha_top", "place", "place.def")
    with open(placed) as handle:
        text = handle.read().replace("u_result_port", "u_other_port")
    with open(placed, "w") as out:
        out.write(text)
    code, output = run("review_output_stage.py", layout)
    assert code == 1 and "OUTPUT STAGE CHECK ERROR" in output, output
