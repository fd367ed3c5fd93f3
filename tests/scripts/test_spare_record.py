"""Spare gate record on small layouts"""
import csv
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "spare_record.py")

# Masters with their widths and signal pins, as in the kit's LEFs
MASTERS = {
    "TIELOx1_ASAP7_75t_R": (0.162, {"L": "OUTPUT"}),
    "INVx2_ASAP7_75t_R": (0.216, {"A": "INPUT", "Y": "OUTPUT"}),
    "BUFx2_ASAP7_75t_R": (0.27, {"A": "INPUT", "Y": "OUTPUT"}),
    "NAND2x1_ASAP7_75t_R": (0.324, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "NOR2x1_ASAP7_75t_R": (0.324, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "AOI21x1_ASAP7_75t_R": (0.432, {"A1": "INPUT", "A2": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "OAI21x1_ASAP7_75t_R": (0.432, {"A1": "INPUT", "A2": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "AO22x1_ASAP7_75t_R": (0.432, {"A1": "INPUT", "A2": "INPUT", "B1": "INPUT", "B2": "INPUT", "Y": "OUTPUT"}),
    "DFFHQNx1_ASAP7_75t_R": (1.08, {"CLK": "INPUT", "D": "INPUT", "QN": "OUTPUT"}),
    "FILLER_ASAP7_75t_R": (0.054, {}),
}
KINDS = [master.split("_")[0] for master in list(MASTERS)[:8]]
SRAM = "fakeram_16x8"

# A 60 x 40 um die with one macro column in the middle: the west channel, the centre and the
# column's gap below the macro
DIE = (60000, 40000)
ROW_X, ROW_Y, ROWS, SITES = 1080, 1080, 140, 1000
MACRO = (26000, 12000, 8000, 20000)
GROUPS = {(1, 1): (5022, 5400), (3, 1): (40014, 5400)}


def write_lefs(folder):
    lines = ["VERSION 5.8 ;"]
    for master, (width, pins) in MASTERS.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width} BY 0.27 ;"]
        for pin, direction in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
        lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VDD", f"END {master}"]
    (folder / "asap7sc7p5t_28_R_1x_220121a.lef").write_text("\n".join(lines + ["END LIBRARY"]) + "\n")
    sram = ["VERSION 5.8 ;", f"MACRO {SRAM}", "  CLASS BLOCK ;", f"  SIZE {MACRO[2] / 1000} BY {MACRO[3] / 1000} ;",
            "  PIN wd_in", "    DIRECTION INPUT ;", "  END wd_in", f"END {SRAM}", "END LIBRARY"]
    (folder / f"{SRAM}.lef").write_text("\n".join(sram) + "\n")


class Design:
    """Two spare groups, a driver, a register and a macro, every spare input on its group's tie"""

    def __init__(self):
        self.cells = {"u_ram": (SRAM, MACRO[0], MACRO[1]), "u_drv": ("BUFx2_ASAP7_75t_R", 10000, 20000),
                      "u_reg": ("DFFHQNx1_ASAP7_75t_R", 12000, 20000), "FILLER_1": ("FILLER_ASAP7_75t_R", 3000, 3000)}
        self.nets = {"n_drv": [("u_drv", "Y")], "n_reg": [("u_reg", "D")], "clk": [("PIN", "clk"), ("u_reg", "CLK")],
                     "n_in": [("PIN", "in"), ("u_drv", "A")]}
        for (column, row), (x, y) in GROUPS.items():
            group = f"spare_{column}_{row}"
            tie = self.nets.setdefault(f"{group}_tie", [])
            for kind in KINDS:
                master = f"{kind}_ASAP7_75t_R"
                self.cells[f"{group}_{kind}"] = (master, x, y)
                x += int(MASTERS[master][0] * 1000)
                for pin, direction in MASTERS[master][1].items():
                    if kind == "TIELOx1" or direction == "INPUT":
                        tie.append((f"{group}_{kind}", pin))
        self.extra_def = []

    def move(self, instance, pin, net):
        for pins in self.nets.values():
            if (instance, pin) in pins:
                pins.remove((instance, pin))
        self.nets.setdefault(net, []).append((instance, pin))

    def write(self, folder, netlist_nets=None):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kumasi_tsq ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
        for row in range(ROWS):
            lines.append(f"ROW ROW_{row} asap7sc7p5t {ROW_X} {ROW_Y + row * 270} {'FS' if row % 2 else 'N'} "
                         f"DO {SITES} BY 1 STEP 54 0 ;")
        lines.append(f"COMPONENTS {len(self.cells)} ;")
        for name, (master, x, y) in self.cells.items():
            status = "FIXED" if master == SRAM else "PLACED"
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) N ;")
        lines += ["END COMPONENTS", "PINS 2 ;",
                  "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
                  "      + PORT", "        + LAYER M5 ( -12 -12 ) ( 12 12 )", "        + PLACED ( 0 100 ) N ;",
                  "    - in + NET n_in + DIRECTION INPUT + USE SIGNAL ;", "END PINS"]
        lines.append(f"NETS {len(self.nets)} ;")
        for net, pins in self.nets.items():
            lines.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL")
            lines += ["      + ROUTED M2 ( 1000 1000 ) ( 2000 * )", "      NEW M1 ( 1000 1000 ) VIA12 ;"]
        lines += self.extra_def + ["END NETS", "END DESIGN"]
        (folder / "kumasi_tsq.def").write_text("\n".join(lines) + "\n")

        # Write the netlist from the same nets, or from those given
        connected = {}
        for net, pins in (netlist_nets or self.nets).items():
            for instance, pin in pins:
                if instance != "PIN":
                    connected.setdefault(instance, []).append(f".{pin}({net})")
        text = ["module kumasi_tsq (clk, in);", " input clk;", " input in;"]
        text += [f" wire {net};" for net in self.nets]
        for name, (master, _, _) in self.cells.items():
            if not master.startswith("FILLER"):
                text.append(f" {master} {name} (" + ",\n    ".join(connected.get(name, [])) + ");")
        (folder / "kumasi_tsq.v").write_text("\n".join(text + ["endmodule"]) + "\n")


def run(folder, design, netlist_nets=None):
    lefs = folder / "lef"
    lefs.mkdir(exist_ok=True)
    write_lefs(lefs)
    design.write(folder, netlist_nets)
    result = subprocess.run([sys.executable, SCRIPT, "--def", str(folder / "kumasi_tsq.def"),
                             "--netlist", str(folder / "kumasi_tsq.v"), "--lef-dir", str(lefs),
                             "--columns", "C1", "--out", str(folder / "spare_record")],
                            capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result


def record(folder):
    with open(folder / "spare_record.csv") as handle:
        return {row["instance"]: row for row in csv.DictReader(handle)}


def test_unused_spares_pass(tmp_path):
    result = run(tmp_path, Design())
    assert result.returncode == 0
    assert "16 spares in 2 groups: 0 used, 16 left" in result.stdout
    rows = record(tmp_path)
    assert rows["spare_1_1_AO22x1"]["region"] == "west channel"
    assert rows["spare_3_1_AO22x1"]["region"] == "centre"
    assert {row["state"] for row in rows.values()} == {"left"}


def test_used_gate_with_a_tied_input_passes(tmp_path):
    design = Design()
    design.move("spare_3_1_NAND2x1", "A", "n_drv")
    design.move("spare_3_1_NAND2x1", "Y", "n_reg")
    result = run(tmp_path, design)
    assert result.returncode == 0
    assert "1 used, 15 left" in result.stdout
    row = record(tmp_path)["spare_3_1_NAND2x1"]
    assert (row["state"], row["region"], row["output"], row["inputs"], row["tied"]) == \
        ("used", "centre", "Y=n_reg", "A=n_drv", "B")
    table = (tmp_path / "spare_record.txt").read_text()
    assert "NAND2x1                    1     1" in table
    assert "centre                     1     7" in table


def test_tie_cell_driving_a_register_is_used(tmp_path):
    design = Design()
    design.move("u_reg", "D", "spare_1_1_tie")
    result = run(tmp_path, design)
    assert result.returncode == 0
    assert record(tmp_path)["spare_1_1_TIELOx1"]["state"] == "used"
    assert record(tmp_path)["spare_1_1_INVx2"]["state"] == "left"


def test_inputs_used_output_open_is_used(tmp_path):
    design = Design()
    design.move("spare_1_1_INVx2", "A", "n_drv")
    result = run(tmp_path, design)
    assert result.returncode == 0
    assert record(tmp_path)["spare_1_1_INVx2"]["note"] == "inputs connected and output without load"


def test_output_connected_inputs_tied_fails(tmp_path):
    design = Design()
    design.move("spare_1_1_AOI21x1", "Y", "n_reg")
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "spare_1_1_AOI21x1 drives n_reg but every input is on its tie net" in result.stdout


def test_open_input_fails(tmp_path):
    design = Design()
    design.nets["spare_3_1_tie"].remove(("spare_3_1_NOR2x1", "B"))
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "spare_3_1_NOR2x1 input B is not connected" in result.stdout


def test_layout_without_spares_fails(tmp_path):
    design = Design()
    for name in [name for name in design.cells if name.startswith("spare_")]:
        del design.cells[name]
    design.nets = {net: [pin for pin in pins if not pin[0].startswith("spare_")]
                   for net, pins in design.nets.items() if not net.startswith("spare_")}
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "places no spare gate" in result.stdout


def test_unread_line_fails(tmp_path):
    design = Design()
    design.extra_def = ["    this line is not a net"]
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "unread line in NETS" in result.stdout


def test_netlist_unlike_def_fails(tmp_path):
    design = Design()
    netlist_nets = {net: list(pins) for net, pins in design.nets.items()}
    design.move("spare_1_1_BUFx2", "A", "n_drv")
    design.move("spare_1_1_BUFx2", "Y", "n_reg")
    result = run(tmp_path, design, netlist_nets)
    assert result.returncode == 1
    assert "spare_1_1_BUFx2: the netlist and the DEF differ" in result.stdout
