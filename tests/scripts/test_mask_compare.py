"""Mask comparison on small GDS files"""
import os
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "mask_compare.py")
ROUTING = ["M1", "V1", "M2", "V2", "M3", "V3", "M4"]

# Layers by number, as the kit's layer map gives them
WELL, ACTIVE, GATE, M1, M2, M2_PIN, M3, V1 = (1, 0), (11, 0), (7, 0), (19, 0), (20, 0), (20, 251), (30, 0), (21, 0)
PLACEMENT_BLOCKAGE = (31, 0)

# The frozen table of release 3.1's sign-off configuration
FROZEN = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]


@pytest.fixture(scope="module")
def platform():
    assert "FLOW_HOME" in os.environ, "FLOW_HOME must name the flow folder with platforms/asap7"
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def write_gds(path, move=0, shapes=(), label=(100, 536), empty=False, dbu=None):
    """A top cell with a row of three inverters, M2 and M3 wires, a via, a pin label and a placement
    blockage. move shifts the second inverter in x, and shapes adds (layer, box) in the top cell."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("kumasi_tsq")
    if not empty:
        inverter = layout.create_cell("INVx1_ASAP7_75t_R")
        for layer, box in ((WELL, (0, 0, 864, 1080)), (ACTIVE, (72, 100, 792, 980)), (GATE, (200, 0, 272, 1080)),
                           (M1, (400, 100, 472, 900))):
            inverter.shapes(layout.layer(*layer)).insert(db.Box(*box))
        for index, x in enumerate((0, 40000, 80000)):
            top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(x + (move if index == 1 else 0), 0)))
        via = layout.create_cell("VIA12")
        via.shapes(layout.layer(*V1)).insert(db.Box(-36, -36, 36, 36))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(436, 536)))
        top.shapes(layout.layer(*M2)).insert(db.Box(0, 500, 200000, 572))
        top.shapes(layout.layer(*M3)).insert(db.Box(1000, 0, 1072, 4000))
        top.shapes(layout.layer(*M2_PIN)).insert(db.Box(0, 500, 200, 572))
        top.shapes(layout.layer(*M2_PIN)).insert(db.Text("req", db.Trans(*label)))
        top.shapes(layout.layer(*PLACEMENT_BLOCKAGE)).insert(db.Box(0, 2000, 8000, 4000))
    for layer, box in shapes:
        top.shapes(layout.layer(*layer)).insert(db.Box(*box))
    options = db.SaveLayoutOptions()
    if dbu:
        options.dbu = dbu
    layout.write(str(path), options)
    return path


def compare(platform, start, final, may_change=ROUTING, out=None, frozen=None):
    command = [sys.executable, SCRIPT, "--start", str(start), "--final", str(final), "--platform", str(platform),
               "--threads", "2"]
    command += ["--frozen", *frozen] if frozen is not None else ["--may-change", *may_change]
    if out:
        command += ["--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result


def layer_line(result, layer):
    return next(line for line in result.stdout.splitlines() if line.split()[2:3] == [layer])


def test_identical_files_pass(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds")
    result = compare(platform, start, final, out=tmp_path / "report.txt")
    assert result.returncode == 0
    assert "mask compare: PASS" in result.stdout
    report = (tmp_path / "report.txt").read_text()
    assert "9 layers compared, 0 differ, 0 faults" in report
    assert "PLACEMENT_BLK" in report


def test_allowed_metal_change_passes_and_is_named(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds", shapes=[(M2, (0, 2000, 4000, 2072))])
    result = compare(platform, start, final)
    assert result.returncode == 0
    line = layer_line(result, "20/0")
    assert "M2 (M2 drawing)" in line and "differs, may change" in line
    assert "1 shapes, 0.0180 um2" in line and "(0.000 0.500) (1.000 0.518)" in line


def test_layer_in_one_file_only_is_compared(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds", shapes=[((25, 0), (800, 400, 872, 472))])
    result = compare(platform, start, final)
    assert result.returncode == 0
    line = layer_line(result, "25/0")
    assert "V2 (V2 drawing)" in line and "differs, may change" in line and "1 shapes, 0.0003 um2" in line


def test_other_database_unit_passes(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds", dbu=0.001)
    result = compare(platform, start, final)
    assert result.returncode == 0
    assert "dbu 0.001 um" in result.stdout


def test_wire_across_tiles_is_one_shape(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds", shapes=[(M2, (0, 8000, 200000, 8072))])
    result = compare(platform, start, final)
    assert result.returncode == 0
    line = layer_line(result, "20/0")
    assert "1 shapes, 0.9000 um2" in line


def test_metal_change_on_other_layer_fails(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds", shapes=[(M3, (8000, 0, 8072, 4000))])
    result = compare(platform, start, final, may_change=["M1", "V1", "M2"])
    assert result.returncode == 1
    assert "metal layer 30/0 M3 differs and is not one that may change" in result.stdout


def test_moved_cell_fails_on_base_layers(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds", move=216)
    result = compare(platform, start, final)
    assert result.returncode == 1
    for layer in ("1/0 well drawing", "11/0 Active drawing", "7/0 GATE"):
        assert f"base layer {layer} differs" in result.stdout
    line = layer_line(result, "19/0")
    assert "differs, may change" in line


def test_moved_label_fails(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds", label=(120, 536))
    result = compare(platform, start, final)
    assert result.returncode == 1
    assert "metal layer 20/251 M2.PIN differs" in result.stdout
    line = layer_line(result, "20/251")
    assert "0 shapes, 0.0000 um2, 2 labels" in line


def test_unreadable_file_fails(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds")
    final = tmp_path / "final.gds"
    final.write_bytes(b"\x00\x06\x00\x02\x02\x58" + b"not a stream file" * 20)
    result = compare(platform, start, final, out=tmp_path / "report.txt")
    assert result.returncode == 1
    assert "is not read" in result.stdout
    assert "mask compare: FAIL" in (tmp_path / "report.txt").read_text()


def test_missing_file_fails(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds")
    result = compare(platform, start, tmp_path / "final.gds")
    assert result.returncode == 1
    assert "no file" in result.stdout


def test_empty_top_cell_fails(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds", empty=True)
    result = compare(platform, start, final)
    assert result.returncode == 1
    assert "the cell kumasi_tsq is empty" in result.stdout


def test_unnamed_layer_fails(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds", shapes=[((250, 7), (0, 0, 100, 100))])
    final = write_gds(tmp_path / "final.gds", shapes=[((250, 7), (0, 0, 100, 100))])
    result = compare(platform, start, final)
    assert result.returncode == 1
    assert "250/7 has no name in the layer map" in result.stdout


def test_missing_layer_map_fails(tmp_path):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds")
    result = compare(tmp_path / "no_kit", start, final)
    assert result.returncode == 1
    assert "no technology file" in result.stdout


@pytest.mark.parametrize("name, text", [("M22", "which the layer map does not have"),
                                        ("GATE", "which is not a metal or via layer")])
def test_bad_layer_list_fails(tmp_path, platform, name, text):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds")
    result = compare(platform, start, final, may_change=["M2", name])
    assert result.returncode == 1
    assert text in result.stdout


def test_frozen_upper_layers_leave_lower_ones_free(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds", shapes=[(M3, (8000, 0, 8072, 4000))])
    result = compare(platform, start, final, frozen=FROZEN)
    assert result.returncode == 0
    assert "so M1 V1 M2 V2 M3 V3 M4 may change" in result.stdout


def test_change_on_frozen_layer_fails(tmp_path, platform):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds", shapes=[((50, 0), (8000, 0, 8072, 4000))])
    result = compare(platform, start, final, frozen=FROZEN)
    assert result.returncode == 1
    assert "metal layer 50/0 M5 differs and is not one that may change" in result.stdout


@pytest.mark.parametrize("frozen, text", [(["M55"], "which the technology LEF has no routing or cut layer for"),
                                          ([], "--frozen names no layer")])
def test_bad_frozen_list_fails(tmp_path, platform, frozen, text):
    start = write_gds(tmp_path / "start.gds")
    final = write_gds(tmp_path / "final.gds")
    result = compare(platform, start, final, frozen=frozen)
    assert result.returncode == 1
    assert text in result.stdout
