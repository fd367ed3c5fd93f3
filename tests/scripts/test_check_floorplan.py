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

# Sizes and signal pins from the kit's LEFs
CELL_SIZES = {"TAPCELL_ASAP7_75t_R": (0.108, 0.27), "SDFHx1_ASAP7_75t_R": (1.35, 0.27),
              "BUFx2_ASAP7_75t_R": (0.27, 0.27), "TIELOx1_ASAP7_75t_R": (0.162, 0.27),
              "INVx2_ASAP7_75t_R": (0.216, 0.27), "NAND2x1_ASAP7_75t_R": (0.324, 0.27),
              "CKINVDCx16_ASAP7_75t_R": (1.674, 0.27)}
CELL_PINS = {"TIELOx1_ASAP7_75t_R": {"L": "OUTPUT"}, "INVx2_ASAP7_75t_R": {"A": "INPUT", "Y": "OUTPUT"},
             "NAND2x1_ASAP7_75t_R": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}}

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

# The compact outline: 3,200 sites by 960 rows, five columns of one 16.72 um by 42 um macro master
# laid out by the plan below, as the macro stage lays out compact/flow.tcl's plan
COMPACT_SITES = 3200
COMPACT_ROWS = 960
COMPACT_MASTER = "fakeram_256x64"
COMPACT_WIDTH = 16720
COMPACT_HEIGHT = 42000
PLAN = [
    ("column", "W1", [[("u_rob0", "east")], "gap", [("u_rob1", "east")]]),
    ("channel", "west", 15.0),
    ("column", "W2", [[("u_rob2", "west"), ("u_rob3", "east")], "gap", [("u_profile0", "east")], [("u_profile1", "east")]]),
    ("channel", "centre", 22.48),
    ("column", "E3", [[("u_tag_ctx", "west")], [("u_log2", "west")], "gap", [("u_counter0", "west")], [("u_counter1", "west")]]),
    ("column", "E2", [[("u_retained0", "east")], "gap", [("u_retained1", "east")]]),
    ("channel", "east", 15.0),
    ("column", "E1", [[("u_log0", "west")], "gap", [("u_log1", "west")]]),
]

# The centre channel runs from 77.32 um to 99.8 um, and holds the taps, the chains and the logic.
# The spare grid's middle column of points falls in it, the rest on macros.
COMPACT_TAP_SITE = 1420
COMPACT_FLOP_SITE = 1450
LOGIC_SITE = 1460
LOGIC_ROWS = range(300, 330)
SPARE_TIE = "TIELOx1_ASAP7_75t_R"
SPARE_KINDS = ["INVx2_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R"]
SPARE_PITCH = (57600, 86400)

# The floorplan's logic stands in as blocks of 100 um2, which only the utilization counts
STANDIN_MASTER = "LOGIC_STANDIN"
STANDIN_SIZE = (10.0, 10.0)


def write_lefs(folder):
    """A cell LEF with the sizes and the spare cells' pins, and an SRAM LEF of each master"""
    folder.mkdir()
    cells = ["VERSION 5.8 ;"]
    for master, (width, height) in {**CELL_SIZES, STANDIN_MASTER: STANDIN_SIZE}.items():
        cells += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width} BY {height} ;"]
        for pin, direction in CELL_PINS.get(master, {}).items():
            cells += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
        if master in CELL_PINS:
            for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
                cells += [f"  PIN {pin}", "    DIRECTION INOUT ;", f"    USE {use} ;", f"  END {pin}"]
        cells.append(f"END {master}")
    (folder / "asap7sc7p5t_28_R_1x_220121a.lef").write_text("\n".join(cells + ["END LIBRARY"]) + "\n")
    for master, width, height in ((MACRO_MASTER, MACRO_WIDTH, MACRO_HEIGHT), (COMPACT_MASTER, COMPACT_WIDTH, COMPACT_HEIGHT)):
        sram = ["VERSION 5.8 ;", f"MACRO {master}", "  CLASS BLOCK ;",
                f"  SIZE {width / 1000:.3f} BY {height / 1000:.3f} ;", f"END {master}", "END LIBRARY"]
        (folder / f"{master}.lef").write_text("\n".join(sram) + "\n")
    return folder


class Layout:
    """Two macro columns facing a centre channel, taps on every row and the scan chains in the channel"""

    tap_site = TAP_SITE
    flop_site = FLOP_SITE

    def __init__(self, sites=SITES, rows=ROWS, chain_lengths=(2,) * 8):
        self.sites, self.rows = sites, rows
        self.width = 2 * MARGIN + sites * SITE
        self.height = 2 * MARGIN + rows * ROW
        self.components = {}
        self.floorplan_only = {}
        self.blockages = {}
        self.pins = {}
        self.nets = {}
        self.routing = {}
        self.place_macros()

        # Add a tap on every row
        for row in range(rows):
            self.components[f"tap_{row}"] = dict(master="TAPCELL_ASAP7_75t_R", status="FIXED",
                                                 x=MARGIN + self.tap_site * SITE, y=MARGIN + row * ROW,
                                                 orientation=self.row_orientation(row))

        # Add the ports, the clocks at the middle of their edges
        self.pin("pkt_desc_valid", "INPUT", "west", "M6", self.height / 2000)
        for bit in range(4):
            self.pin(f"pkt_desc_id[{bit}]", "INPUT", "west", "M6", self.height / 2000 - 1.0 - bit)
        self.pin("lnk_rx_valid", "INPUT", "east", "M6", self.height / 2000)
        self.pin("ring_in_valid", "INPUT", "north", "M5", 20.0)
        self.pin("clk_ring", "INPUT", "north", "M7", self.width / 2000)
        self.pin("clk_core", "INPUT", "south", "M7", self.width / 2000)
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
                self.cell(name, "SDFHx1_ASAP7_75t_R", MARGIN + self.flop_site * SITE + flop * FLOP_STEP, row)
                self.nets[source].append((name, "SI"))
                self.nets["clk_core"].append((name, "CLK"))
                self.nets["scan_en"].append((name, "SE"))
                source = f"scan{chain}_n{flop}"
                self.nets[source] = [(name, "QN")]
            buffer = f"scan{chain}_out"
            self.cell(buffer, "BUFx2_ASAP7_75t_R", MARGIN + self.flop_site * SITE + length * FLOP_STEP, row)
            self.nets[source].append((buffer, "A"))
            self.nets[f"scan_out[{chain}]"] = [(buffer, "Y"), ("PIN", f"scan_out[{chain}]")]

    def place_macros(self):
        """Two columns of seven, west column pins east and east column pins west"""
        east = MARGIN + self.sites * SITE - MACRO_WIDTH
        for index in range(MACROS_PER_COLUMN):
            y = MARGIN + index * MACRO_PITCH
            for column, x, orientation in (("w", MARGIN, "FN"), ("e", east, "N")):
                name = f"sram_{column}{index}"
                self.components[name] = dict(master=MACRO_MASTER, status="FIXED", x=x, y=y, orientation=orientation)
                self.blockages[name] = (x - HALO, y - HALO, x + MACRO_WIDTH + HALO, y + MACRO_HEIGHT + HALO)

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

    def write_pins(self, path):
        """A pin file like compact/pins.def: the die and the signal pins, no units, rows or cells"""
        lines = ["# Signal pins", f"DIEAREA ( 0 0 ) ( {self.width} {self.height} ) ;"]
        pins = {name: pin for name, pin in self.pins.items() if not pin["special"]}
        lines.append(f"PINS {len(pins)} ;")
        lines += [self.pin_text(name, pin) for name, pin in pins.items()]
        lines.append("END PINS")
        path.write_text("\n".join(lines) + "\n")
        return path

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
        if not placed:
            components.update(self.floorplan_only)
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


def test_chain_through_clock_inverters_passes(tmp_path):
    """Repair may put a pair of clock-class inverters (CKINVDC) on a scan hop: the chain goes on"""
    layout = Layout()
    net = layout.nets.pop("scan3_n0")
    driver = [term for term in net if term[1] == "QN"]
    loads = [term for term in net if term[1] != "QN"]
    layout.nets["scan3_n0"] = driver + [("scan3_ck0", "A")]
    layout.nets["scan3_m0"] = [("scan3_ck0", "Y"), ("scan3_ck1", "A")]
    layout.nets["scan3_p0"] = [("scan3_ck1", "Y")] + loads
    x = MARGIN + layout.flop_site * SITE + 2 * FLOP_STEP + 2000
    for index in range(2):
        layout.cell(f"scan3_ck{index}", "CKINVDCx16_ASAP7_75t_R", x + index * 2000, CHAIN_ROWS[3])
    result = check(tmp_path, layout)
    assert "chain 3" not in result.stdout, result.stdout
    assert result.returncode == 0, result.stdout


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


# Compact outline

class CompactLayout(Layout):
    """The compact core: five macro columns by the plan, taps, chains, logic and spare groups in the
    centre channel, and stand-ins for the rest of the logic in the floorplan"""

    tap_site = COMPACT_TAP_SITE
    flop_site = COMPACT_FLOP_SITE

    def __init__(self, plan=PLAN, utilization=0.60, logic_cells=870):
        self.plan = plan
        super().__init__(sites=COMPACT_SITES, rows=COMPACT_ROWS)

        # Fill rows of the centre channel with logic
        for index in range(logic_cells):
            row = LOGIC_ROWS[index % len(LOGIC_ROWS)]
            self.cell(f"logic_{index}", "BUFx2_ASAP7_75t_R",
                      MARGIN + LOGIC_SITE * SITE + (index // len(LOGIC_ROWS)) * 540, row)

        # Put a spare group at each grid point of the channel
        for row in range(3):
            self.spare_group(1, row)

        # Bring the floorplan to the utilization with stand-ins
        area = sum(CELL_SIZES[cell["master"]][0] * CELL_SIZES[cell["master"]][1] if cell["master"] in CELL_SIZES
                   else COMPACT_WIDTH * COMPACT_HEIGHT / 1e6
                   for cell in self.components.values() if cell["master"] != "TAPCELL_ASAP7_75t_R")
        core = COMPACT_SITES * SITE * COMPACT_ROWS * ROW / 1e6
        count = round((utilization * core - area) / (STANDIN_SIZE[0] * STANDIN_SIZE[1]))
        self.floorplan_only = {f"standin_{index}": dict(master=STANDIN_MASTER, status="UNPLACED")
                               for index in range(count)}

    def place_macros(self):
        """The plan's columns from the west edge, each stacked from the top and the bottom to its gap"""
        x = MARGIN - HALO
        for kind, _, body in self.plan:
            if kind == "channel":
                x += round(body * 1000)
                continue
            span = max(len(row) * (COMPACT_WIDTH + 2 * HALO) for row in body if row != "gap")
            gap = body.index("gap")
            top = MARGIN + self.rows * ROW
            for row in body[:gap]:
                self.macro_row(row, x, x + span, top - COMPACT_HEIGHT)
                top -= COMPACT_HEIGHT + 2 * HALO
            bottom = MARGIN
            for row in reversed(body[gap + 1:]):
                self.macro_row(row, x, x + span, bottom)
                bottom += COMPACT_HEIGHT + 2 * HALO
            x += span

    def macro_row(self, row, left, right, bottom):
        cursor = left + HALO
        for wrapper, side in row:
            x = right - HALO - COMPACT_WIDTH if len(row) == 1 and side == "east" else cursor
            cursor += COMPACT_WIDTH + 2 * HALO
            name = f"{wrapper}/u_macro"
            self.components[name] = dict(master=COMPACT_MASTER, status="FIXED", x=x, y=bottom,
                                         orientation="FN" if side == "east" else "N")
            self.blockages[name] = (x - HALO, bottom - HALO, x + COMPACT_WIDTH + HALO, bottom + COMPACT_HEIGHT + HALO)

    def shift_macro(self, wrapper, dx_um):
        name = f"{wrapper}/u_macro"
        dx = round(dx_um * 1000)
        self.components[name]["x"] += dx
        left, bottom, right, top = self.blockages[name]
        self.blockages[name] = (left + dx, bottom, right + dx, top)

    def spare_group(self, column, row):
        """A tie cell and the gates side by side, centred in their grid square, inputs on the tie net"""
        masters = [SPARE_TIE] + SPARE_KINDS
        group_width = sum(round(CELL_SIZES[master][0] * 1000) for master in masters)
        x = MARGIN + column * SPARE_PITCH[0] + (SPARE_PITCH[0] - group_width) // 2
        bottom = MARGIN + row * SPARE_PITCH[1] + SPARE_PITCH[1] // 2
        bottom -= (bottom - MARGIN) % ROW
        prefix = f"spare_{column}_{row}"
        self.nets[f"{prefix}_tie"] = []
        for master in masters:
            name = f"{prefix}_{master.split('_')[0]}"
            self.cell(name, master, x, (bottom - MARGIN) // ROW)
            tied = "OUTPUT" if master == SPARE_TIE else "INPUT"
            self.nets[f"{prefix}_tie"] += [(name, pin) for pin, direction in CELL_PINS[master].items() if direction == tied]
            x += round(CELL_SIZES[master][0] * 1000)


def plan_text(plan):
    """The plan as compact/flow.tcl writes it"""
    lines = []
    for kind, name, body in plan:
        if kind == "channel":
            lines.append(f"    channel {name} {body}")
        else:
            rows = ["gap" if row == "gap" else "{" + " ".join(f"{wrapper} {side}" for wrapper, side in row) + "}"
                    for row in body]
            lines.append(f"    column {name} {{{' '.join(rows)}}}")
    return "{\n" + "\n".join(lines) + "\n}"


def compact_settings(path, **values):
    """The compact outline's settings, read after flow/config.tcl"""
    settings = {"fixed_core_sites_rows": "{3200 960}", "target_utilization": "0.60", "macro_plan": plan_text(PLAN),
                "spare_tie": SPARE_TIE, "spare_group": "{" + " ".join(SPARE_KINDS) + "}",
                "spare_pitch": "{" + " ".join(f"{pitch / 1000:g}" for pitch in SPARE_PITCH) + "}", **values}
    path.write_text("# Compact outline\n" + "".join(f"set {name} {value}\n" for name, value in settings.items()))
    return path


def check_compact(tmp_path, layout=None, floorplan=None, order_as=(), base=None, **values):
    """Run the check on a compact layout with the base settings, the compact settings and pin orders"""
    layout = layout or CompactLayout()
    placed = layout.write(tmp_path / "place.def")
    floorplan = (floorplan or layout).write(tmp_path / "floorplan.def", placed=False)
    config = write_settings(tmp_path / "config.tcl", **(base or {}))
    compact = compact_settings(tmp_path / "compact.tcl", **values)
    lefs = write_lefs(tmp_path / "lef")
    orders = [word for index, other in enumerate(order_as)
              for word in ("--order-as", other(tmp_path / f"order_{index}.def"))]
    return run("--def", placed, "--floorplan-def", floorplan, "--config", config, "--config", compact,
               "--lef-dir", lefs, *orders)


def test_compact_layout_passes(tmp_path):
    # Hold the pin order to a pin file on release 2.0's larger die and to a whole DEF on the base die
    reference = Layout()
    result = check_compact(tmp_path, order_as=[reference.write_pins, reference.write])
    assert result.returncode == 0
    assert "target utilization 0.60, the compact core's" in result.stdout
    assert "die 177.12 x 263.52 um, core 172.80 x 259.20 um, height over width 1.500" in result.stdout
    assert "floorplan utilization 60.0" in result.stdout
    assert "west channel between W1 and W2: 15.000 um, planned 15.00 um" in result.stdout
    assert "centre channel between W2 and E3: 22.480 um, planned 22.48 um" in result.stdout
    assert "E3 and E2 back to back, 0.000 um between their halos" in result.stdout
    assert "W1 flush with the core's west edge and E1 with its east edge" in result.stdout
    assert "signal pins: west 5, east 1, north 2, south 18" in result.stdout
    assert "from the middle of their edges: clk_core +0.000 um, clk_ring +0.000 um" in result.stdout
    assert result.stdout.count("west edge: 5 pins, order the same") == 2
    assert "grid 57.6 x 86.4 um from the core's south-west corner, 3 x 3 points, 3 with a group" in result.stdout
    assert "9 spare cells, 1.00% of 903 placed cells" in result.stdout
    assert result.stdout.endswith("check: PASS\n")


def test_old_outline_skips_the_compact_parts(tmp_path):
    result = check(tmp_path)
    assert result.returncode == 0
    assert "the core is sized by the target utilization, so no outline is given to compare" in result.stdout
    assert "the settings give no macro_plan" in result.stdout
    assert "the settings give no spare_group, so the layout has no spare cells to check" in result.stdout


# Compact outline and utilization

def test_compact_floorplan_at_52_percent_fails(tmp_path):
    result = check_compact(tmp_path, floorplan=CompactLayout(utilization=0.52))
    failed(result, "1 outline")
    assert re.search(r"FAIL utilization at the floorplan is 52\.\d\d%, target 60% \+- 1\n", result.stdout)


def test_compact_core_at_the_base_target_fails(tmp_path):
    result = check_compact(tmp_path, target_utilization="0.52")
    failed(result, "1 settings, 1 outline")
    assert "FAIL target_utilization is 0.52, the target is 0.60" in result.stdout


def test_die_off_the_settings_fails(tmp_path):
    # A 2.0 um margin gives a die of 176.8 um by 263.2 um round the same core
    result = check_compact(tmp_path, base={"core_margin": "2.0"})
    failed(result, "4 outline")
    assert "the settings give 3200 sites by 960 rows with a 2.0 um margin" in result.stdout
    assert "FAIL the die of" in result.stdout
    assert "the settings give (0.0, 0.0, 176.8, 263.2)" in result.stdout


# Macro plan

def test_narrow_channel_fails(tmp_path):
    # The plan and the layout agree on a 14 um west channel, which the centre takes up
    plan = list(PLAN)
    plan[1], plan[3] = ("channel", "west", 14.0), ("channel", "centre", 23.48)
    result = check_compact(tmp_path, CompactLayout(plan=plan), macro_plan=plan_text(plan))
    failed(result, "2 macros, 1 macro_plan")
    assert "FAIL u_rob2/u_macro has its pins to the west, with 14.0 um of room there, under 15.0 um" in result.stdout
    assert "west channel between W1 and W2: 14.000 um, planned 14.00 um" in result.stdout
    assert "FAIL the west channel is 14.000 um wide, under 15.0 um" in result.stdout


def test_channel_off_the_plan_fails(tmp_path):
    # The layout was built with the centre 1 um narrower and the east channel 1 um wider than planned,
    # which moves E3 and E2 off their places too
    plan = list(PLAN)
    plan[3], plan[6] = ("channel", "centre", 21.48), ("channel", "east", 16.0)
    result = check_compact(tmp_path, CompactLayout(plan=plan))
    failed(result, "8 macro_plan")
    assert "FAIL u_retained0 of E2 is at x 121.520 um, the plan puts it at 122.520 um" in result.stdout
    assert "FAIL the centre channel is 21.480 um wide, the plan gives 22.48 um" in result.stdout
    assert "FAIL the east channel is 16.000 um wide, the plan gives 15.00 um" in result.stdout


def test_moved_macro_fails(tmp_path):
    layout = CompactLayout()
    layout.shift_macro("u_profile0", -1.0)
    result = check_compact(tmp_path, layout)
    failed(result, "1 macro_plan")
    assert "FAIL u_profile0 of W2 is at x 57.600 um, the plan puts it at 58.600 um" in result.stdout


def test_macro_facing_the_wrong_way_fails(tmp_path):
    layout = CompactLayout()
    layout.components["u_log2/u_macro"]["orientation"] = "FN"
    result = check_compact(tmp_path, layout)
    failed(result, "1 macro_plan")
    assert "FAIL u_log2 of E3 is placed FN, so its pins face east, not west" in result.stdout


def test_column_off_the_core_edge_fails(tmp_path):
    # Move E1 a halo west and let the east channel shrink to 13 um
    layout = CompactLayout()
    for wrapper in ("u_log0", "u_log1"):
        layout.shift_macro(wrapper, -2.0)
    result = check_compact(tmp_path, layout)
    assert result.returncode == 1
    assert "FAIL column E1 ends at 172.960 um, not flush with the core's east edge 174.960 um" in result.stdout
    assert "FAIL the east channel is 13.000 um wide, under 15.0 um" in result.stdout


def test_unreadable_plan_fails(tmp_path):
    result = check_compact(tmp_path, macro_plan="{column W1 {{u_rob0 north}}}")
    assert result.returncode == 2
    assert "row {u_rob0 north} of column W1 is not pairs of a macro and the side its pins face" in result.stdout
    assert fail_lines(result), "no FAIL line for a check that cannot run"


# Compact pins

def test_clock_pin_off_the_middle_fails(tmp_path):
    layout = CompactLayout()
    layout.pin("clk_core", "INPUT", "south", "M7", layout.width / 2000 + 3.0)
    result = check_compact(tmp_path, layout)
    failed(result, "1 pins")
    assert "FAIL clk_core is +3.000 um from the middle of its edge, over 2.0 um" in result.stdout


def test_swapped_pins_fail_the_order(tmp_path):
    layout = CompactLayout()
    middle = layout.height / 2000
    layout.pin("pkt_desc_id[1]", "INPUT", "west", "M6", middle - 3.0)
    layout.pin("pkt_desc_id[2]", "INPUT", "west", "M6", middle - 2.0)
    result = check_compact(tmp_path, layout, order_as=[Layout().write_pins])
    failed(result, "1 order")
    assert "FAIL the west edge's order differs from" in result.stdout
    assert "at pin 1: pkt_desc_id[1] where it has pkt_desc_id[2]" in result.stdout


def test_pin_on_another_edge_fails_the_order(tmp_path):
    # The reference has the ring pin on the south edge, the layout on the north
    reference = Layout()
    reference.pin("ring_in_valid", "INPUT", "south", "M5", 40.0)
    result = check_compact(tmp_path, order_as=[reference.write_pins])
    failed(result, "1 order")
    assert "FAIL ring_in_valid is on the north edge, in" in result.stdout


def test_missing_port_fails_the_order(tmp_path):
    reference = Layout()
    reference.pin("pkt_desc_id[4]", "INPUT", "west", "M6", reference.height / 2000 - 5.0)
    result = check_compact(tmp_path, order_as=[reference.write_pins])
    failed(result, "1 order")
    assert "FAIL port pkt_desc_id[4] of" in result.stdout


# Spare cells

def test_spare_group_missing_a_kind_fails(tmp_path):
    layout = CompactLayout()
    del layout.components["spare_1_1_INVx2"]
    layout.nets["spare_1_1_tie"].remove(("spare_1_1_INVx2", "A"))
    result = check_compact(tmp_path, layout)
    failed(result, "1 spares")
    assert "FAIL spare_1_1 lacks INVx2_ASAP7_75t_R" in result.stdout


def test_spare_input_not_tied_fails(tmp_path):
    layout = CompactLayout()
    layout.nets["spare_1_1_tie"].remove(("spare_1_1_NAND2x1", "B"))
    result = check_compact(tmp_path, layout)
    failed(result, "1 spares")
    assert "FAIL spare_1_1_NAND2x1 B is on no net, not spare_1_1_tie" in result.stdout


def test_spare_used_by_a_change_passes(tmp_path):
    layout = CompactLayout()
    layout.nets["spare_1_1_tie"].remove(("spare_1_1_NAND2x1", "B"))
    layout.nets["logic_net"] = [("spare_1_1_NAND2x1", "B")]
    result = check_compact(tmp_path, layout)
    assert result.returncode == 0, result.stdout
    assert "1 spare gates used by a change" in result.stdout


def test_spare_tie_net_reaching_logic_fails(tmp_path):
    layout = CompactLayout()
    layout.nets["spare_1_0_tie"].append(("logic_0", "A"))
    result = check_compact(tmp_path, layout)
    failed(result, "1 spares")
    assert "FAIL spare_1_0_tie reaches 1 pins outside its group, such as logic_0 A" in result.stdout


def test_spare_off_its_grid_point_fails(tmp_path):
    # Move the top group's tie cell 180 rows down, into the middle grid square
    layout = CompactLayout()
    layout.components["spare_1_2_TIELOx1"]["y"] -= 180 * ROW
    result = check_compact(tmp_path, layout)
    failed(result, "1 spares")
    assert "FAIL spare_1_2_TIELOx1 is at (88.290, 169.695) um, over half a pitch from its grid point (88.560, 218.160) um" in result.stdout


def test_spare_in_a_macro_halo_fails(tmp_path):
    # W2's lowest macro ends at 75.32 um and 44.16 um, so its halo covers the bottom group's row here
    layout = CompactLayout()
    layout.move("spare_1_0_INVx2", 76.5)
    result = check_compact(tmp_path, layout)
    failed(result, "1 macros, 1 spares")
    assert "FAIL spare_1_0_INVx2 stands in the halo of u_profile1/u_macro" in result.stdout


def test_spare_share_off_one_percent_fails(tmp_path):
    result = check_compact(tmp_path, CompactLayout(logic_cells=0))
    failed(result, "1 spares")
    assert "FAIL the spare cells are 27.27% of the placed cells, outside 0.8% to 1.5%" in result.stdout
