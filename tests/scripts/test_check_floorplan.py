"""Floorplan and scan check on small layouts"""
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "check_floorplan.py")

# Layout units in nm, as in the flow's DEF
SITE = 54
ROW = 270
MARGIN = 2160
HALO = 2000

# 1680 sites by 504 rows is 90.72 um by 136.08 um, exactly 1:1.5. With the 14 macros and the
# cells this gives 52.00% at the floorplan, the halos not counted.
SITES = 1680
ROWS = 504

# Sizes from the kit's LEFs
CELL_SIZES = {"TAPCELL_ASAP7_75t_R": (0.108, 0.27), "SDFHx1_ASAP7_75t_R": (1.35, 0.27),
              "BUFx2_ASAP7_75t_R": (0.27, 0.27)}

# The check expects the design's 14 macros: two columns of seven, with a 25.64 um channel between
# their halos, on a 1:1.5 core at 52%. The test writes the macro's LEF with this size.
MACRO_MASTER = "fakeram7_64x25"
MACRO_WIDTH = 30540
MACRO_HEIGHT = 15000
MACRO_PITCH = 19000
MACROS_PER_COLUMN = 7

TAP_SITE = 690
FLOP_SITE = 700
FLOP_STEP = 1350
CHAIN_ROWS = [40 + 30 * chain for chain in range(8)]


def write_lefs(folder):
    """A cell LEF and an SRAM LEF holding only the sizes"""
    folder.mkdir()
    cells = ["VERSION 5.8 ;"]
    for master, (width, height) in CELL_SIZES.items():
        cells += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width} BY {height} ;", f"END {master}"]
    (folder / "asap7sc7p5t_28_R_1x_220121a.lef").write_text("\n".join(cells + ["END LIBRARY"]) + "\n")
    sram = ["VERSION 5.8 ;", f"MACRO {MACRO_MASTER}", "  CLASS BLOCK ;",
            f"  SIZE {MACRO_WIDTH / 1000:.3f} BY {MACRO_HEIGHT / 1000:.3f} ;", f"END {MACRO_MASTER}", "END LIBRARY"]
    (folder / f"{MACRO_MASTER}.lef").write_text("\n".join(sram) + "\n")
    return folder


class Layout:
    """Two macro columns facing a centre channel, taps on every row and the scan chains in the channel"""

    def __init__(self, sites=SITES, rows=ROWS, chain_lengths=(2,) * 8):
        self.sites, self.rows = sites, rows
        self.width = 2 * MARGIN + sites * SITE
        self.height = 2 * MARGIN + rows * ROW
        self.components = {}
        self.blockages = {}
        self.pins = {}
        self.nets = {}
        self.routing = {}

        # Place the macros, west column pins east and east column pins west
        east = MARGIN + sites * SITE - MACRO_WIDTH
        for index in range(MACROS_PER_COLUMN):
            y = MARGIN + index * MACRO_PITCH
            for column, x, orientation in (("w", MARGIN, "FN"), ("e", east, "N")):
                name = f"sram_{column}{index}"
                self.components[name] = dict(master=MACRO_MASTER, status="FIXED", x=x, y=y, orientation=orientation)
                self.blockages[name] = (x - HALO, y - HALO, x + MACRO_WIDTH + HALO, y + MACRO_HEIGHT + HALO)

        # Add a tap on every row
        for row in range(rows):
            self.components[f"tap_{row}"] = dict(master="TAPCELL_ASAP7_75t_R", status="FIXED",
                                                 x=MARGIN + TAP_SITE * SITE, y=MARGIN + row * ROW,
                                                 orientation=self.row_orientation(row))

        # Add the ports
        self.pin("pkt_desc_valid", "INPUT", "west", "M6", self.height / 2000)
        self.pin("lnk_rx_valid", "INPUT", "east", "M6", self.height / 2000)
        self.pin("ring_in_valid", "INPUT", "north", "M5", 20.0)
        self.pin("clk_core", "INPUT", "south", "M5", 5.0)
        self.pin("scan_en", "INPUT", "south", "M5", 6.0)
        for chain in range(len(chain_lengths)):
            self.pin(f"scan_in[{chain}]", "INPUT", "south", "M5", 10.0 + chain)
            self.pin(f"scan_out[{chain}]", "OUTPUT", "south", "M7", 30.0 + chain)
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            self.pins[supply] = dict(special=True, use=use, layer="M9", x=self.width // 2, y=self.height // 2)

        # Thread the scan chains, each ending on a buffer to its port
        self.nets["clk_core"] = [("PIN", "clk_core")]
        self.nets["scan_en"] = [("PIN", "scan_en")]
        for chain, length in enumerate(chain_lengths):
            row = CHAIN_ROWS[chain]
            source = f"scan_in[{chain}]"
            self.nets[source] = [("PIN", source)]
            for flop in range(length):
                name = f"scan{chain}_q{flop}"
                self.cell(name, "SDFHx1_ASAP7_75t_R", MARGIN + FLOP_SITE * SITE + flop * FLOP_STEP, row)
                self.nets[source].append((name, "SI"))
                self.nets["clk_core"].append((name, "CLK"))
                self.nets["scan_en"].append((name, "SE"))
                source = f"scan{chain}_n{flop}"
                self.nets[source] = [(name, "QN")]
            buffer = f"scan{chain}_out"
            self.cell(buffer, "BUFx2_ASAP7_75t_R", MARGIN + FLOP_SITE * SITE + length * FLOP_STEP, row)
            self.nets[source].append((buffer, "A"))
            self.nets[f"scan_out[{chain}]"] = [(buffer, "Y"), ("PIN", f"scan_out[{chain}]")]

    @staticmethod
    def row_orientation(row):
        return "N" if row % 2 == 0 else "FS"

    def cell(self, name, master, x, row):
        self.components[name] = dict(master=master, status="PLACED", x=x, y=MARGIN + row * ROW,
                                     orientation=self.row_orientation(row))

    def pin(self, name, direction, side, layer, along_um):
        """A port on one edge of the die, along_um from the south or west end of that edge"""
        self.pins[name] = dict(special=False, direction=direction, side=side, layer=layer,
                               along=round(along_um * 1000))

    def move(self, name, x_um):
        self.components[name]["x"] = round(x_um * 1000)

    def pin_text(self, name, pin):
        if pin["special"]:
            return (f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {pin['use']}\n"
                    f"      + PORT\n        + LAYER {pin['layer']} ( -800 -20000 ) ( 800 20000 )\n"
                    f"        + FIXED ( {pin['x']} {pin['y']} ) N ;")
        along = pin["along"]
        if pin["side"] in ("west", "east"):
            shape = "( -42 -12 ) ( 42 12 )"
            x, y = (42 if pin["side"] == "west" else self.width - 42), along
        else:
            shape = "( -12 -42 ) ( 12 42 )"
            x, y = along, (42 if pin["side"] == "south" else self.height - 42)
        return (f"    - {name} + NET {name} + DIRECTION {pin['direction']} + USE SIGNAL\n"
                f"      + PORT\n        + LAYER {pin['layer']} {shape}\n        + PLACED ( {x} {y} ) N ;")

    def write(self, path, placed=True):
        """The placed DEF, or the floorplan DEF with nothing placed and no taps, blockages or supply pins"""
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kumasi_tsq ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {self.width} {self.height} ) ;"]
        for row in range(self.rows):
            lines.append(f"ROW ROW_{row} asap7sc7p5t {MARGIN} {MARGIN + row * ROW} {self.row_orientation(row)} "
                         f"DO {self.sites} BY 1 STEP {SITE} 0 ;")

        components = {name: cell for name, cell in self.components.items()
                      if placed or cell["master"] != "TAPCELL_ASAP7_75t_R"}
        lines.append(f"COMPONENTS {len(components)} ;")
        for name, cell in components.items():
            if placed and cell["status"] != "UNPLACED":
                lines.append(f"    - {name} {cell['master']} + {cell['status']} ( {cell['x']} {cell['y']} ) "
                             f"{cell['orientation']} ;")
            else:
                lines.append(f"    - {name} {cell['master']} ;")
        lines.append("END COMPONENTS")

        pins = {name: pin for name, pin in self.pins.items() if placed or not pin["special"]}
        lines.append(f"PINS {len(pins)} ;")
        lines += [self.pin_text(name, pin) for name, pin in pins.items()]
        lines.append("END PINS")

        if placed:
            lines.append(f"BLOCKAGES {len(self.blockages)} ;")
            for box in self.blockages.values():
                lines.append("    - PLACEMENT RECT ( {} {} ) ( {} {} ) ;".format(*box))
            lines.append("END BLOCKAGES")

        lines.append(f"NETS {len(self.nets)} ;")
        for name, terms in self.nets.items():
            routing = f"\n      + ROUTED {self.routing[name]}" if placed and name in self.routing else ""
            lines.append(f"    - {name} {' '.join(f'( {instance} {pin} )' for instance, pin in terms)}"
                         f"{routing} + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        path.write_text("\n".join(lines) + "\n")
        return path


def write_settings(path, **values):
    """flow/config.tcl with the given settings replaced"""
    with open(os.path.join(ROOT, "flow", "config.tcl")) as source:
        text = source.read()
    for name, value in values.items():
        text, count = re.subn(rf"^set {name} .*$", lambda _: f"set {name} {value}", text, flags=re.M)
        assert count == 1, f"flow/config.tcl has no single-line setting {name}"
    path.write_text(text)
    return path


def run(*args):
    command = [sys.executable, SCRIPT, *map(str, args)]
    print("running", " ".join(command[1:]))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def check(tmp_path, layout=None, floorplan=None, **settings):
    """Run the check on a placed layout, its floorplan and the settings"""
    layout = layout or Layout()
    placed = layout.write(tmp_path / "place.def")
    floorplan = (floorplan or layout).write(tmp_path / "floorplan.def", placed=False)
    config = write_settings(tmp_path / "config.tcl", **settings)
    lefs = write_lefs(tmp_path / "lef")
    return run("--def", placed, "--floorplan-def", floorplan, "--config", config, "--lef-dir", lefs)


def failed(result, summary):
    """Exit 1 with exactly the listed kinds of fault"""
    assert result.returncode == 1
    assert f"check: FAIL, {summary}\n" in result.stdout


def fail_lines(result):
    return [line for line in result.stdout.splitlines() if "FAIL" in line]


# Good layout

def test_small_layout_passes(tmp_path):
    result = check(tmp_path)
    assert result.returncode == 0
    assert "height over width 1.500" in result.stdout
    assert "floorplan utilization 52.00%" in result.stdout
    assert "signals on M2 to M7" in result.stdout
    assert "chain lengths [2, 2, 2, 2, 2, 2, 2, 2]" in result.stdout
    assert result.stdout.endswith("check: PASS\n")


# Outline and utilization

def test_low_utilization_fails(tmp_path):
    # Keep the aspect at 1:1.5 and grow the core to 98.28 um by 147.42 um
    result = check(tmp_path, Layout(sites=1820, rows=546))
    failed(result, "1 outline")
    assert "FAIL utilization at the floorplan is 44.31%, target 52% +- 1" in result.stdout


def test_core_sized_with_halos_fails(tmp_path):
    # The core that 52% gives when the macro halos are counted as macro area: 9,195 um2 of macros
    # with halos and cells over 17,680 um2 (108.594 um by 162.81 um). Utilization is cell and
    # macro area over core area, so this outline is far too large.
    result = check(tmp_path, Layout(sites=2011, rows=603))
    failed(result, "1 outline")
    assert "FAIL utilization at the floorplan is 36.31%, target 52% +- 1" in result.stdout


def test_wrong_aspect_fails(tmp_path):
    # Keep the area and make the core 93.42 um by 132.3 um
    result = check(tmp_path, Layout(sites=1730, rows=490))
    failed(result, "1 outline")
    assert "FAIL aspect 1.416 is off 1:1.5" in result.stdout


def test_unplaced_cell_fails(tmp_path):
    layout = Layout()
    layout.components["scan5_q1"]["status"] = "UNPLACED"
    result = check(tmp_path, layout)
    failed(result, "1 outline")
    assert "FAIL 1 instances are not placed, such as scan5_q1" in result.stdout


# Settings

@pytest.mark.parametrize("name, value, text", [
    ("target_utilization", "0.60", "target_utilization is 0.60, the target is 0.52"),
    ("aspect_height_over_width", "1.0", "aspect_height_over_width is 1.0, the target is 1.5"),
    ("side_pin_layers", "{M4}", "side_pin_layers is ['M4'], the target is ['M6']"),
    ("macro_halo", "1.0", "macro_halo 1.0 um is under 2 um"),
    ("min_channel", "10.0", "min_channel 10.0 um is under 15 um"),
    ("west_pin_span", "120.0", "the west pins spread over 120.0 um, over 110.0 um"),
    ("row_min_width", "10.0", "row_min_width 10.0 um lets short rows without taps stand"),
])
def test_setting_off_target_fails(tmp_path, name, value, text):
    result = check(tmp_path, **{name: value})
    assert result.returncode == 1
    assert f"FAIL {text}" in result.stdout
    assert "check: FAIL, 1 settings" in result.stdout


# Macros, rows and taps

def test_macro_without_halo_blockage_fails(tmp_path):
    layout = Layout()
    del layout.blockages["sram_e3"]
    result = check(tmp_path, layout)
    failed(result, "1 macros")
    assert "FAIL sram_e3 has no placement blockage over its halo" in result.stdout


def test_cell_in_macro_halo_fails(tmp_path):
    # Chain 0 sits on row 40, beside the first west macro, whose halo ends 34.7 um from the die edge
    layout = Layout()
    layout.move("scan0_q0", 33.66)
    result = check(tmp_path, layout)
    failed(result, "1 macros")
    assert "FAIL scan0_q0 stands in the halo of sram_w0" in result.stdout


def test_cells_far_from_taps_fail(tmp_path):
    layout = Layout()
    for row in range(CHAIN_ROWS[3] - 1, CHAIN_ROWS[3] + 2):
        del layout.components[f"tap_{row}"]
    result = check(tmp_path, layout)
    failed(result, "1 rows_and_taps")
    assert "FAIL 3 cells are over 30.0 um from a tap" in result.stdout


# Pins

def test_pin_on_wrong_side_fails(tmp_path):
    layout = Layout()
    layout.pin("pkt_desc_valid", "INPUT", "east", "M6", layout.height / 2000)
    result = check(tmp_path, layout)
    failed(result, "1 pins")
    assert "FAIL pkt_desc_valid is on the east edge, not the west" in result.stdout


def test_side_pin_on_wrong_layer_fails(tmp_path):
    layout = Layout()
    layout.pins["pkt_desc_valid"]["layer"] = "M4"
    result = check(tmp_path, layout)
    failed(result, "1 pins")
    assert "FAIL pkt_desc_valid is on M4, not M6" in result.stdout


def test_edge_pin_on_wrong_layer_fails(tmp_path):
    layout = Layout()
    layout.pins["scan_out[3]"]["layer"] = "M6"
    result = check(tmp_path, layout)
    failed(result, "1 pins")
    assert "FAIL scan_out[3] is on M6, not M5 or M7" in result.stdout


def test_supply_pin_on_wrong_layer_fails(tmp_path):
    layout = Layout()
    layout.pins["VDD"]["layer"] = "M8"
    result = check(tmp_path, layout)
    failed(result, "1 pins")
    assert "FAIL supply pin VDD is on M8" in result.stdout


# Signal routing layers

def test_signal_layers_above_m7_fail(tmp_path):
    result = check(tmp_path, signal_layers="M1-M8")
    failed(result, "1 layers")
    assert "signals on M1 to M8" in result.stdout
    assert "FAIL signal routing stops at M8, the target is M7" in result.stdout


def test_signal_wire_on_m8_fails(tmp_path):
    layout = Layout()
    layout.routing["scan0_n0"] = "M8 ( 20520 12960 ) ( 22000 * )"
    result = check(tmp_path, layout)
    failed(result, "1 layers")
    assert "FAIL signal wires on M8" in result.stdout


def test_unreadable_signal_layers_fail(tmp_path):
    result = check(tmp_path, signal_layers="M3")
    assert result.returncode != 0
    assert "signal_layers M3 is not a range" in result.stdout
    assert fail_lines(result), "no FAIL line for a check that cannot run"


def test_braced_signal_layers_read_as_the_range(tmp_path):
    # Tcl reads {M2-M7} exactly as M2-M7, and the router takes either
    result = check(tmp_path, signal_layers="{M2-M7}")
    assert "signals on M2 to M7" in result.stdout
    assert result.returncode == 0


# Scan chains

def test_unbalanced_chains_fail(tmp_path):
    result = check(tmp_path, Layout(chain_lengths=(4,) + (2,) * 7))
    failed(result, "1 chains")
    assert "chain lengths [4, 2, 2, 2, 2, 2, 2, 2]" in result.stdout
    assert "FAIL chains differ by 2 flops" in result.stdout


def test_missing_chain_fails(tmp_path):
    result = check(tmp_path, Layout(chain_lengths=(2,) * 7))
    failed(result, "1 chains")
    assert "FAIL chain 7 breaks after 0 flops" in result.stdout


def test_chain_count_setting_off_target_fails(tmp_path):
    result = check(tmp_path, scan_chains="6")
    failed(result, "1 settings, 1 chains")
    assert "FAIL scan_chains is 6, the target is 8" in result.stdout
    assert "FAIL 4 scan flops are on no chain, such as scan6_q0" in result.stdout


def test_cut_chain_fails(tmp_path):
    layout = Layout()
    layout.nets["scan2_n0"] = [("scan2_q0", "QN")]
    result = check(tmp_path, layout)
    failed(result, "2 chains")
    assert "FAIL chain 2 breaks after 1 flops" in result.stdout
    assert "FAIL 1 scan flops are on no chain, such as scan2_q1" in result.stdout


# Missing inputs

@pytest.mark.parametrize("missing", ["--def", "--floorplan-def", "--config", "--lef-dir"])
def test_missing_input_fails(tmp_path, missing):
    layout = Layout()
    inputs = {"--def": layout.write(tmp_path / "place.def"),
              "--floorplan-def": layout.write(tmp_path / "floorplan.def", placed=False),
              "--config": write_settings(tmp_path / "config.tcl"),
              "--lef-dir": write_lefs(tmp_path / "lef")}
    inputs[missing] = tmp_path / "missing"
    result = run(*[word for pair in inputs.items() for word in pair])
    assert result.returncode != 0
    assert "check: PASS" not in result.stdout
    assert str(tmp_path / "missing") in result.stdout
    assert fail_lines(result), "no FAIL line for a check that cannot run"


# Another grade's place

def check_same_as(tmp_path, layout, other):
    placed = layout.write(tmp_path / "place.def")
    floorplan = layout.write(tmp_path / "floorplan.def", placed=False)
    kept = other.write(tmp_path / "other.def")
    config = write_settings(tmp_path / "config.tcl")
    lefs = write_lefs(tmp_path / "lef")
    return run("--def", placed, "--floorplan-def", floorplan, "--config", config, "--lef-dir", lefs,
               "--same-as", kept)


def test_same_place_passes_and_records_utilization(tmp_path):
    result = check_same_as(tmp_path, Layout(sites=1820, rows=546), Layout(sites=1820, rows=546))
    assert result.returncode == 0
    assert "pins compared, 0 differ in layer, shape or place" in result.stdout
    assert "floorplan utilization 44.31%" in result.stdout
    assert "recorded, not judged" in result.stdout


def test_moved_pin_fails_same_place(tmp_path):
    layout, other = Layout(), Layout()
    layout.pin("pkt_desc_valid", "INPUT", "west", "M6", layout.height / 2000 + 1.0)
    other.pin("pkt_desc_valid", "INPUT", "west", "M6", other.height / 2000)
    result = check_same_as(tmp_path, layout, other)
    failed(result, "1 same_place")
    assert "FAIL pin pkt_desc_valid is" in result.stdout


def test_other_die_fails_same_place(tmp_path):
    result = check_same_as(tmp_path, Layout(), Layout(sites=1820, rows=546))
    assert result.returncode == 1
    assert "FAIL die" in result.stdout
