"""GDS dates of the layout merge"""
import importlib.util
import os
import time

import klayout.db as db
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SPEC = importlib.util.spec_from_file_location("gds", os.path.join(ROOT, "flow", "gds.py"))
gds = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(gds)


def small_layout():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("kumasi_tsq")
    inverter = layout.create_cell("INVx1_ASAP7_75t_R")
    inverter.shapes(layout.layer(19, 0)).insert(db.Box(400, 100, 472, 900))
    for x in (0, 4000):
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(x, 0)))
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 500, 8000, 572))
    return layout


class DatedWriter:
    """A layout whose write ignores the options, as a writer that always stamps the time would"""

    def __init__(self, layout):
        self.layout = layout

    def write(self, path, options):
        self.layout.write(path)


def test_same_layout_gives_same_bytes(tmp_path):
    print("gds dates: writing one layout twice, more than a second apart")
    first, second = tmp_path / "first.gds", tmp_path / "second.gds"
    gds.write_stream(small_layout(), first)
    time.sleep(1.2)
    gds.write_stream(small_layout(), second)
    assert gds.dated_records(first) == []
    assert first.read_bytes() == second.read_bytes()


def test_default_writer_is_flagged(tmp_path):
    print("gds dates: a file written with the time must be flagged")
    path = tmp_path / "dated.gds"
    small_layout().write(str(path))
    data = path.read_bytes()
    records = [data[offset + 2] for offset in gds.dated_records(path)]
    assert records == [gds.BGNLIB, gds.BGNSTR, gds.BGNSTR]


def test_one_dated_structure_is_flagged(tmp_path):
    print("gds dates: one BGNSTR with a date in a zero-dated file must be flagged")
    path = tmp_path / "zero.gds"
    gds.write_stream(small_layout(), path)
    data = bytearray(path.read_bytes())
    offset = data.index(bytes([0x00, 0x1C, gds.BGNSTR, 0x02]))
    data[offset + 4:offset + 6] = (1970).to_bytes(2, "big")
    path.write_bytes(data)
    assert gds.dated_records(path) == [offset]


def test_write_stream_fails_on_dated_output(tmp_path):
    print("gds dates: the merge must stop when its output carries dates")
    with pytest.raises(SystemExit) as failure:
        gds.write_stream(DatedWriter(small_layout()), tmp_path / "dated.gds")
    assert "dated BGNLIB or BGNSTR records" in str(failure.value)


def test_broken_record_is_reported(tmp_path):
    print("gds dates: a record shorter than its header must be reported")
    path = tmp_path / "broken.gds"
    path.write_bytes(bytes([0x00, 0x06, 0x00, 0x02, 0x02, 0x58, 0x00, 0x02, 0x01, 0x02]))
    with pytest.raises(ValueError, match="record of 2 bytes"):
        gds.dated_records(path)
