"""Power breakdown, held macro models, macro figures of the window power and the release report"""
import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import idle_power

LIMITS = """[power]
corner = "TT"
macro_mw.fakeram_256x64 = 1.875

[[goal]]
figure = "power_mw"
max = 90
"""


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *map(str, args)],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def write(path, text):
    path.write_text(text)
    return path


# A small signed-off design: a gated and an ungated clock branch, one macro, and cells that the
# tools named, each to be placed in a unit by its neighbours

def small_netlist(extra=""):
    lines = ["module kumasi_tsq (clk_core, d, q);", "  input clk_core;", "  input [1:0] d;", "  output q;",
             "  wire c0, g0, g1, low, spare_low, n1, n2, n3, a0, spare_out;", "  wire [63:0] m;",
             "  BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk_core), .Y(c0));",
             "  ICGx4_ASAP7_75t_SL \\u_a/u_gate/u_cell  (.CLK(c0), .ENA(d[0]), .SE(low), .GCLK(g0));",
             "  BUFx4_ASAP7_75t_R clkbuf_1 (.A(g0), .Y(g1));",
             "  TIELOx1_ASAP7_75t_R tie (.L(low));",
             "  INVx1_ASAP7_75t_R _1_ (.A(d[1]), .Y(n1));",
             "  BUFx2_ASAP7_75t_R _2_ (.A(d[0]), .Y(n3));",
             "  AND2x2_ASAP7_75t_R _3_ (.A(m[0]), .B(a0), .Y(n2));",
             "  BUFx2_ASAP7_75t_R output1 (.A(a0), .Y(q));",
             "  TIELOx1_ASAP7_75t_R spare_0_0_tie (.L(spare_low));",
             "  INVx1_ASAP7_75t_R spare_0_0_INVx1 (.A(spare_low), .Y(spare_out));"]
    for bit in range(4):
        output = ".QN(a0)" if bit == 0 else f".QN(a{bit})"
        lines.append(f"  SDFHx1_ASAP7_75t_R \\u_a/r[{bit}]$_DFF_P_  (.CLK(g1), .D(n1), .SE(low), .SI(n3), {output});")
    for bit in range(2):
        lines.append(f"  SDFHx1_ASAP7_75t_R \\u_b/s[{bit}]$_DFFE_PP_  (.CLK(c0), .D(n2), .SE(low), .SI(n3), "
                     f".QN(b{bit}));")
    lines.append("  fakeram_256x64 \\u_m/u_macro  (.rd_out(m), .addr_in(8'h00), .we_in(low), "
                 ".wd_in(64'h0), .clk(c0), .ce_in(d[1]));")
    lines.append(extra)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


CLOCK_CELLS = ("clkbuf_0", "u_a/u_gate/u_cell", "clkbuf_1")
CELLS = {"clkbuf_0": "BUFx4_ASAP7_75t_R", "u_a/u_gate/u_cell": "ICGx4_ASAP7_75t_SL", "clkbuf_1": "BUFx4_ASAP7_75t_R",
         "tie": "TIELOx1_ASAP7_75t_R", "_1_": "INVx1_ASAP7_75t_R", "_2_": "BUFx2_ASAP7_75t_R",
         "_3_": "AND2x2_ASAP7_75t_R", "output1": "BUFx2_ASAP7_75t_R", "spare_0_0_tie": "TIELOx1_ASAP7_75t_R",
         "spare_0_0_INVx1": "INVx1_ASAP7_75t_R", "u_m/u_macro": "fakeram_256x64",
         **{f"u_a/r[{bit}]$_DFF_P_": "SDFHx1_ASAP7_75t_R" for bit in range(4)},
         **{f"u_b/s[{bit}]$_DFFE_PP_": "SDFHx1_ASAP7_75t_R" for bit in range(2)}}


def instance_power(name, scale):
    """Internal, switching and leakage power of one instance in watts"""
    if name.startswith("spare"):
        return (0.0, 0.0, 1e-9)
    if name == "u_m/u_macro":
        return (2.7e-3 * scale, 2e-5 * scale, 1.3e-4)
    base = 1e-6 * (1 + len(name) % 5)
    return (base * scale, base * scale / 2, 1e-9)


def signoff_run(folder, scale=1.0, table_edit=None, figure_edit=None):
    """report.json and power/instances.tsv of the small design, its figures from its own table"""
    (folder / "power").mkdir(parents=True)
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    sums = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    classes = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0}
    for name, master in CELLS.items():
        internal, switching, leakage = instance_power(name, scale)
        total = internal + switching + leakage
        rows.append(f"{name}\t{master}\t{internal!r}\t{switching!r}\t{leakage!r}\t{total!r}")
        for kind, value in zip(sums, (internal, switching, leakage)):
            sums[kind] += value * 1e3
        group = ("clock" if name in CLOCK_CELLS else "macro" if master.startswith("fakeram")
                 else "sequential" if master.startswith("SDF") else "combinational")
        classes[group] += total * 1e3
    rows += [f"FILLER_0_{index}\tFILLER_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0" for index in range(3)]
    if table_edit:
        rows = table_edit(rows)
    figures = {f"{kind}_power_mw": value for kind, value in sums.items()}
    figures.update({f"{group}_power_mw": value for group, value in classes.items()})
    figures["macro_power_mw"] += 1.875
    figures["power_mw"] = sum(sums.values()) + 1.875
    figures["workload_ns"] = 16000.0
    if figure_edit:
        figure_edit(figures)
    write(folder / "power" / "instances.tsv", "\n".join(rows) + "\n")
    write(folder / "report.json", json.dumps({"name": "kumasi_small", "figures": figures}))
    return folder


def breakdown(tmp_path, name="run", netlist_extra="", **edits):
    signoff = signoff_run(tmp_path / f"signoff_{name}", **edits)
    netlist = write(tmp_path / f"{name}.v", small_netlist(netlist_extra))
    limits = write(tmp_path / "limits.toml", LIMITS)
    out = tmp_path / f"breakdown_{name}"
    result = run("power_breakdown.py", "--signoff-dir", signoff, "--netlist", netlist, "--limits", limits,
                 "--clock-port", "clk_core", "--out-dir", out)
    return result, out


def test_breakdown_of_a_small_design(tmp_path):
    result, out = breakdown(tmp_path)
    assert result.returncode == 0
    assert "power_breakdown: PASS" in result.stdout
    data = json.loads((out / "power_breakdown.json").read_text())
    assert all(check["ok"] for check in data["checks"])
    assert data["macro_addition"]["mw"] == pytest.approx(1.875)

    # Check the classes against the figures
    classes = {row["group"]: row for row in data["classes"]}
    assert classes["clock"]["cells"] == 3
    assert classes["clock"]["table_mw"] == pytest.approx(classes["clock"]["signoff_mw"])
    assert classes["sequential"]["cells"] == 6

    # Check the units of the cells that the tools named
    units = {row["unit"]: row for row in data["units"]}
    assert units["u_a"]["registers"] == 4
    assert units["u_a"]["cells"] == 8
    assert units["u_b"]["cells"] == 3
    assert units["shared logic"]["cells"] == 2
    assert units["shared clock network"]["cells"] == 1
    assert units["unconnected"]["cells"] == 2
    assert units["physical cells"]["cells"] == 3
    assert data["attribution"] == {"name": 8, "fanout": 3, "fanin": 1, "shared": 3, "none": 2, "physical": 3}

    # Check the clock branches
    branches = {row["branch"]: row for row in data["clock_branches"]}
    assert branches["u_a/u_gate/u_cell"]["gated"] is True
    assert branches["u_a/u_gate/u_cell"]["registers"] == 4
    assert branches["u_a/u_gate/u_cell"]["clock_cells"] == 2
    assert branches["u_a/u_gate/u_cell"]["fed_from"] == "clk_core"
    assert branches["ungated clk_core"]["gated"] is False
    assert (branches["ungated clk_core"]["registers"], branches["ungated clk_core"]["macros"],
            branches["ungated clk_core"]["gates"]) == (2, 1, 1)

    # Check the largest contributors
    groups = {row["group"]: row for row in data["register_groups"]}
    assert groups["u_a/r"]["bits"] == 4
    assert groups["u_b/s"]["bits"] == 2
    assert data["macros"][0]["with_limits_mw"] == pytest.approx(data["macros"][0]["total_mw"] + 1.875)
    text = (out / "power_breakdown.rst").read_text()
    assert "Limits' macro addition" in text
    assert "``u_a/u_gate/u_cell``" in text


def test_breakdown_fails_without_a_figure(tmp_path):
    result, _ = breakdown(tmp_path, figure_edit=lambda figures: figures.pop("clock_power_mw"))
    assert result.returncode == 1
    assert "lacks the figures clock_power_mw" in result.stdout


def test_breakdown_fails_without_a_column(tmp_path):
    result, _ = breakdown(tmp_path, table_edit=lambda rows: [row.rsplit("\t", 1)[0] for row in rows])
    assert result.returncode == 1
    assert "lacks the columns total_w" in result.stdout


def test_breakdown_fails_on_an_unparsed_row(tmp_path):
    result, _ = breakdown(tmp_path, table_edit=lambda rows: rows + ["u_a/extra\tINVx1_ASAP7_75t_R\tnan?\t0\t0\t0"])
    assert result.returncode == 1
    assert "is not a row of the table" in result.stdout


def test_breakdown_fails_on_a_cell_missing_from_the_table(tmp_path):
    result, _ = breakdown(tmp_path, netlist_extra="  INVx1_ASAP7_75t_R _9_ (.A(n1), .Y(n9));")
    assert result.returncode == 1
    assert "not in the instance table, e.g. _9_" in result.stdout


def test_breakdown_fails_when_the_figures_disagree_with_the_table(tmp_path):
    def raise_internal(figures):
        figures["internal_power_mw"] += 0.5
    result, _ = breakdown(tmp_path, figure_edit=raise_internal)
    assert result.returncode == 1
    assert "FAIL internal figure is the table's internal sum" in result.stdout


def test_breakdown_fails_without_a_sign_off_run(tmp_path):
    netlist = write(tmp_path / "small.v", small_netlist())
    result = run("power_breakdown.py", "--signoff-dir", tmp_path / "missing", "--netlist", netlist,
                 "--out-dir", tmp_path / "out")
    assert result.returncode == 1
    assert "FAIL no sign-off report" in result.stdout


# Held macro models

def test_held_models_keep_read_data(tmp_path):
    result = run("held_models.py", "--out-dir", tmp_path / "held")
    assert result.returncode == 0
    names = sorted(name for name in os.listdir(os.path.join(ROOT, "models")) if name.startswith("fakeram"))
    assert sorted(os.listdir(tmp_path / "held")) == names
    for name in names:
        text = (tmp_path / "held" / name).read_text()
        assert text.startswith(f"// Generated by scripts/held_models.py from models/{name}")
        assert "rd_out <= rd_out;" in text
        assert "1'bx" not in text


def test_held_models_fail_on_a_model_without_the_unknown_branch(tmp_path):
    models = tmp_path / "models"
    models.mkdir()
    for name in os.listdir(os.path.join(ROOT, "models")):
        if name.startswith("fakeram"):
            shutil.copy(os.path.join(ROOT, "models", name), models / name)
    changed = models / "fakeram_256x64.v"
    changed.write_text(changed.read_text().replace("{64{1'bx}}", "64'h0"))
    result = run("held_models.py", "--models-dir", models, "--out-dir", tmp_path / "held")
    assert result.returncode == 1
    assert "0 read-data branches that drive x" in result.stdout
    assert not (tmp_path / "held").exists()


def test_held_models_fail_on_an_empty_folder(tmp_path):
    (tmp_path / "models").mkdir()
    result = run("held_models.py", "--models-dir", tmp_path / "models", "--out-dir", tmp_path / "held")
    assert result.returncode == 1
    assert "FAIL no fakeram models" in result.stdout


def test_window_power_takes_a_folder_of_macro_models(tmp_path):
    assert run("held_models.py", "--out-dir", tmp_path / "held").returncode == 0
    files = idle_power.model_files(str(tmp_path / "held"))
    assert [path for path in files if os.path.basename(path).startswith("fakeram")] == \
        sorted(str(path) for path in (tmp_path / "held").iterdir())
    assert os.path.join(ROOT, "models", "asap7_cells.v") in files


def test_window_power_refuses_a_folder_that_lacks_a_macro_model(tmp_path):
    assert run("held_models.py", "--out-dir", tmp_path / "held").returncode == 0
    (tmp_path / "held" / "fakeram7_64x256.v").unlink()
    with pytest.raises(LookupError, match="not the macro models"):
        idle_power.model_files(str(tmp_path / "held"))


# Macro figures of the window power, with a stand-in for the power session that prints a report
# in the layout tool's format

STAND_IN = r'''
import os
scale = 0.01 if "idle" in os.environ["POWER_ACTIVITY"] else 1.0
groups = [("Sequential", 2e-3 * scale, 0.0), ("Combinational", 1e-5 * scale, 1e-3 * scale),
          ("Clock", 1e-5 * scale, 5e-4 * scale), ("Macro", 2.7e-3, 2e-5), ("Pad", 0.0, 0.0)]
if os.environ.get("STAND_IN_NO_MACRO"):
    groups = [group for group in groups if group[0] != "Macro"]
print("power: annotated 4 nets, 0 simulated nets not in the design")
print("user 40")
print("unannotated 0")
print("Unannotated pins:")
print("Group                   Internal   Switching     Leakage       Total")
print("-" * 68)
total = [0.0, 0.0, 0.0, 0.0]
for name, internal, switching in groups:
    values = (internal, switching, 1e-6, internal + switching + 1e-6)
    total = [a + b for a, b in zip(total, values)]
    print(f"{name:<20} " + " ".join(f"{value:.5e}" for value in values) + "  10.0%")
print("-" * 68)
print(f"{'Total':<20} " + " ".join(f"{value:.5e}" for value in total) + " 100.0%")
'''


def saif(path, toggles):
    rows = [f"({name} (T0 500000) (T1 500000) (TX 0) (TC {toggles}))" for name in ("clk", "d", "q", "m")]
    return write(path, "\n".join(["(SAIFILE", "(TIMESCALE 1 ps)", "(DURATION 1000000)", "(INSTANCE tsq_tb",
                                  "(INSTANCE dut", "(NET", *rows, ")", ")", ")", ")"]) + "\n")


def window_run(tmp_path, limits_text=LIMITS, environment=None):
    stand_in = write(tmp_path / "stand_in.py", STAND_IN)
    netlist = write(tmp_path / "small.v", small_netlist())
    limits = write(tmp_path / "limits.toml", limits_text)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "idle_power.py"), "--netlist", netlist,
                             "--top", "kumasi_tsq", "--sustained-saif", saif(tmp_path / "sustained.saif", 2000),
                             "--idle-saif", saif(tmp_path / "idle.saif", 10), "--limits", limits,
                             "--engine", f"{sys.executable} {stand_in}", "--out-dir", tmp_path / "run"],
                            cwd=ROOT, capture_output=True, text=True, timeout=120,
                            env={**os.environ, **(environment or {})})
    print(result.stdout, result.stderr)
    return result


def figures(text):
    return {line.split()[1]: float(line.split()[2]) for line in text.splitlines() if line.startswith("FIGURE ")}


def test_window_power_reports_the_macros_beside_the_cells(tmp_path):
    result = window_run(tmp_path)
    assert result.returncode == 0
    found = figures(result.stdout)
    assert found["sustained_power_mw"] == pytest.approx(3.523, abs=0.001)
    assert found["sustained_macro_liberty_mw"] == pytest.approx(2.721, abs=0.001)
    assert found["sustained_macro_limits_mw"] == pytest.approx(1.875)
    assert found["sustained_with_macros_mw"] == pytest.approx(3.523 + 2.721 + 1.875, abs=0.002)
    assert found["idle_ratio_pct"] < 15.0
    assert "idle_ratio_with_macros_pct" in found
    assert "switching 0.020" in result.stdout


def test_window_power_fails_without_the_macro_row(tmp_path):
    result = window_run(tmp_path, environment={"STAND_IN_NO_MACRO": "1"})
    assert result.returncode == 1
    assert "power log has no Macro row" in result.stdout


def test_window_power_fails_on_limits_without_macro_power(tmp_path):
    result = window_run(tmp_path, limits_text="[power]\ncorner = \"TT\"\n")
    assert result.returncode == 1
    assert "has no [power] macro_mw" in result.stdout


# Release report

def effect_log(path, netlist, held, sustained, liberty, verdict="PASS", drop=None, switching=0.2):
    lines = [f"idle_power: simulating the workload on {netlist}, log in x/workload.log"]
    if switching is not None:
        lines.append(f"idle_power: sustained: macros' Liberty power {liberty:.3f} mW (internal {liberty - 2.0:.3f}, "
                     f"switching {switching:.3f}, leakage 1.805)")
    if held:
        lines.insert(0, "idle_power: macro models from build/held_models in place of those in models/")
    values = {"sustained_power_mw": sustained, "sustained_macro_liberty_mw": liberty,
              "sustained_macro_limits_mw": 43.125, "sustained_with_macros_mw": sustained + liberty + 43.125,
              "idle_power_mw": 1.5, "idle_with_macros_mw": 1.5 + liberty + 43.125,
              "idle_ratio_pct": 100 * 1.5 / sustained,
              "idle_ratio_with_macros_pct": 100 * (1.5 + liberty + 43.125) / (sustained + liberty + 43.125)}
    lines += [f"FIGURE {name} {value:.3f}" for name, value in values.items() if name != drop]
    lines.append(f"idle_power: {verdict} idle power within 15.0% of sustained")
    return write(path, "\n".join(lines) + "\n")


def report_inputs(tmp_path):
    before = breakdown(tmp_path, "before")
    after = breakdown(tmp_path, "after", scale=0.5)
    assert before[0].returncode == 0 and after[0].returncode == 0
    return before[1] / "power_breakdown.json", after[1] / "power_breakdown.json"


def report_run(tmp_path, before, after, locked, held):
    return run("power_report.py", "--before", "3.1", before, "--after", "4.0", after,
               "--model-effect", "3.1", locked, held, "--out-dir", tmp_path / "report")


def test_report_puts_two_releases_side_by_side(tmp_path):
    before, after = report_inputs(tmp_path)
    locked = effect_log(tmp_path / "locked.log", "final/kumasi_tsq.v", False, 26.0, 39.6)
    held = effect_log(tmp_path / "held.log", "final/kumasi_tsq.v", True, 27.0, 39.9)
    result = report_run(tmp_path, before, after, locked, held)
    assert result.returncode == 0
    assert "FIGURE model_effect_3_1_mw 1.300" in result.stdout
    data = json.loads((tmp_path / "report" / "power_report.json").read_text())
    total = next(row for row in data["groups"] if row["group"] == "total")
    assert total["change_mw"] < 0
    assert data["goal_mw"] == 90
    units = {row["unit"]: row for row in data["units"]}
    assert units["u_m"]["change_mw"] < 0
    assert units["limits' macro addition"]["change_mw"] == pytest.approx(0.0)
    text = (tmp_path / "report" / "power_report.rst").read_text()
    assert "Sustained, with the macros" in text
    assert "meets the goal of at most 90 mW" in text


def test_report_fails_without_the_held_run(tmp_path):
    before, after = report_inputs(tmp_path)
    locked = effect_log(tmp_path / "locked.log", "final/kumasi_tsq.v", False, 26.0, 39.6)
    result = report_run(tmp_path, before, after, locked, tmp_path / "held.log")
    assert result.returncode == 1
    assert "FAIL no window power log" in result.stdout


def test_report_fails_on_a_missing_figure(tmp_path):
    before, after = report_inputs(tmp_path)
    locked = effect_log(tmp_path / "locked.log", "final/kumasi_tsq.v", False, 26.0, 39.6,
                        drop="sustained_macro_limits_mw")
    held = effect_log(tmp_path / "held.log", "final/kumasi_tsq.v", True, 27.0, 39.9)
    result = report_run(tmp_path, before, after, locked, held)
    assert result.returncode == 1
    assert "lacks the figures sustained_macro_limits_mw" in result.stdout


def test_report_fails_on_a_run_with_the_wrong_models(tmp_path):
    before, after = report_inputs(tmp_path)
    locked = effect_log(tmp_path / "locked.log", "final/kumasi_tsq.v", False, 26.0, 39.6)
    result = report_run(tmp_path, before, after, locked, locked)
    assert result.returncode == 1
    assert "not with held models" in result.stdout


def test_report_fails_on_a_failed_run(tmp_path):
    before, after = report_inputs(tmp_path)
    locked = effect_log(tmp_path / "locked.log", "final/kumasi_tsq.v", False, 26.0, 39.6, verdict="FAIL")
    held = effect_log(tmp_path / "held.log", "final/kumasi_tsq.v", True, 27.0, 39.9)
    result = report_run(tmp_path, before, after, locked, held)
    assert result.returncode == 1
    assert "the run did not pass" in result.stdout


def test_report_fails_on_a_breakdown_without_units(tmp_path):
    before, after = report_inputs(tmp_path)
    data = json.loads(after.read_text())
    del data["units"]
    after.write_text(json.dumps(data))
    locked = effect_log(tmp_path / "locked.log", "final/kumasi_tsq.v", False, 26.0, 39.6)
    held = effect_log(tmp_path / "held.log", "final/kumasi_tsq.v", True, 27.0, 39.9)
    result = report_run(tmp_path, before, after, locked, held)
    assert result.returncode == 1
    assert "lacks units" in result.stdout


def both_runs(tmp_path, held_switching=0.2):
    before, after = report_inputs(tmp_path)
    logs = []
    for release, scale in (("3.1", 1.0), ("4.0", 0.5)):
        logs += ["--model-effect", release,
                 effect_log(tmp_path / f"locked_{release}.log", f"{release}/kumasi_tsq.v", False, 26.0 * scale, 39.6 * scale),
                 effect_log(tmp_path / f"held_{release}.log", f"{release}/kumasi_tsq.v", True, 27.0 * scale, 39.9 * scale,
                            switching=held_switching)]
    return run("power_report.py", "--before", "3.1", before, "--after", "4.0", after, *logs,
               "--out-dir", tmp_path / "report")


def test_report_splits_the_saving_into_real_and_model_parts(tmp_path):
    result = both_runs(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "FIGURE saving_model_part_mw -0.650" in result.stdout
    data = json.loads((tmp_path / "report" / "power_report.json").read_text())
    assert data["saving"]["macro_switching"]["3.1"]["held_mw"] == pytest.approx(0.2)
    assert "of sign-off's saving is the models' effect at the macro outputs" in \
        (tmp_path / "report" / "power_report.rst").read_text()


def test_report_fails_without_the_held_runs_macro_switching(tmp_path):
    result = both_runs(tmp_path, held_switching=None)
    assert result.returncode == 1
    assert "does not give the macros' switching" in result.stdout
