"""Hand-off check on canned session tables and small hand-off sets"""
import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "handoff_check.py")
MODES = ["func", "scan"]
CORNERS = ["SS", "TT", "FF"]
SESSIONS = [("written", "handoff"), ("project", "handoff"), ("written", "signoff")]

# Sign-off's worst slack by mode and corner in ps, and how far the sessions on the set's SPEF lie
# from it, as another reference register can put them
FIGURES = {("func", "SS"): (54.102, 25.497), ("func", "TT"): (183.213, 14.649), ("func", "FF"): (237.242, 8.652),
           ("scan", "SS"): (89.715, 25.497), ("scan", "TT"): (184.731, 14.649), ("scan", "FF"): (236.810, 6.859)}
EXTRACTION = {"setup": -2.8, "hold": 0.6}
GROUPS = [("clk_core", "clk_core", "setup"), ("clk_pkt", "clk_core", "setup"), ("clk_ring", "clk_core", "max delay")]
PORTS = {"pkt_res_data[0]": (412.5, 96.25), "pkt_res_data[1]": (415.0, 97.5), "lnk_tx_word[0]": (720.25, 114.5),
         "div_sync": (233.5, 69.75), "scan_out[0]": ("inf", "inf")}


def session_table(mode, corner, sdc, spef, shift=None):
    """Lines of one session's table; shift moves one item's slack by (item, ps)"""
    setup, hold = FIGURES[(mode, corner)]
    if spef == "handoff":
        setup, hold = setup + EXTRACTION["setup"], hold + EXTRACTION["hold"]
    spef_name = f"kumasi_tsq_{corner.lower()}.spef" if spef == "handoff" else f"{corner}.spef"
    lines = [f"session\t{mode}\t{corner}\t{sdc}\t{spef_name}", f"worst\tsetup\t{setup:.4f}", f"worst\thold\t{hold:.4f}"]
    for number, (launch, capture, role) in enumerate(GROUPS):
        lines.append(f"group\tsetup\t{launch}\t{capture}\t{role}\t{setup + 100 * number:.4f}")
        lines.append(f"group\thold\t{launch}\t{capture}\t{role}\t{hold + 10 * number:.4f}")
    for port, (port_setup, port_hold) in PORTS.items():
        if shift and shift[0] == port:
            port_setup += shift[1]
        lines.append(f"port\t{port}\t{port_setup}\t{port_hold}")
    reference = "reference\tclk_core\tu_issue/queue[1701]$_DFFE_PP_/CLK\t298.7110\t352.7980"
    if sdc == "project":
        reference += "\tu_issue/queue[552]$_DFFE_PP_/CLK\t298.7600\t353.1330\t325.9470"
    lines.append(reference)
    lines.append(f"end\t{len(lines)}")
    return lines


def write_case(folder, change=None, figures=None):
    """Session tables under folder/check/sessions and sign-off's report in folder/signoff. change
    maps a (mode, corner, sdc, spef) session to a function of its lines, which may return None to
    leave the table out."""
    sessions = folder / "check" / "sessions"
    sessions.mkdir(parents=True)
    for mode in MODES:
        for corner in CORNERS:
            for sdc, spef in SESSIONS:
                lines = session_table(mode, corner, sdc, spef)
                if change and (mode, corner, sdc, spef) in change:
                    lines = change[(mode, corner, sdc, spef)](lines)
                if lines is not None:
                    (sessions / f"{mode}_{corner}_{sdc}_{spef}.tsv").write_text("\n".join(lines) + "\n")
    signoff = folder / "signoff"
    signoff.mkdir()
    values = {}
    for (mode, corner), (setup, hold) in FIGURES.items():
        values[f"setup_slack_{mode}_{corner}_ns"] = setup / 1000
        values[f"hold_slack_{mode}_{corner}_ns"] = hold / 1000
    if figures:
        figures(values)
    (signoff / "report.json").write_text(json.dumps({"verdict": "PASS", "figures": values, "inputs": {}}))
    return folder / "check", signoff


def compare(out_dir, signoff):
    result = subprocess.run([sys.executable, SCRIPT, "--compare-only", "--signoff-dir", str(signoff),
                             "--out-dir", str(out_dir)], capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def shifted(item, ps):
    return lambda lines: session_table(*lines[0].split("\t")[1:4], "handoff", shift=(item, ps))


def test_matching_tables_pass(tmp_path):
    print("handoff check test: every session as sign-off and the project's constraints")
    result = compare(*write_case(tmp_path))
    assert result.returncode == 0
    assert "handoff check: 18 session tables read" in result.stdout
    assert result.stdout.rstrip().splitlines()[-1].startswith("handoff check: PASS, both modes at SS, TT, FF")
    assert (tmp_path / "check" / "handoff_check.tsv").read_text().count("\n") == 1 + 2 * 3 * 2
    assert (tmp_path / "check" / "handoff_check_ports.tsv").read_text().count("\n") == 1 + 6 * len(PORTS) * 2


def test_changed_output_delay_fails(tmp_path):
    print("handoff check test: the written SDC at FF in scan gives pkt_res_data[1] 0.1 ps less setup slack")
    change = {("scan", "FF", "written", "handoff"): shifted("pkt_res_data[1]", -0.1)}
    result = compare(*write_case(tmp_path, change=change))
    assert result.returncode == 1
    assert ("handoff check: scan FF: port pkt_res_data[1] setup slack 414.900 ps with the written SDC, 415.000 ps "
            "with the project's, more than 0.01 ps apart") in result.stdout
    assert "handoff check: FAIL 1 comparisons beyond their tolerance" in result.stdout


def test_rounding_within_tolerance_passes(tmp_path):
    print("handoff check test: div_sync 0.005 ps apart in func at SS, as the tables round")
    change = {("func", "SS", "written", "handoff"): shifted("div_sync", 0.005)}
    result = compare(*write_case(tmp_path, change=change))
    assert result.returncode == 0
    assert "  func  SS         5      6    0.005  port div_sync setup" in result.stdout


def test_register_far_from_the_mean_fails(tmp_path):
    print("handoff check test: the written reference register 1.5 ps late of the mean arrival in func at TT")
    change = {(mode_sdc[0], "TT", mode_sdc[1], "handoff"):
              (lambda lines: [line.replace("\t298.7110\t352.7980", "\t300.2110\t354.2980") for line in lines])
              for mode_sdc in [("func", "written"), ("func", "project")]}
    result = compare(*write_case(tmp_path, change=change))
    assert result.returncode == 1
    assert ("handoff check: func TT: u_issue/queue[1701]$_DFFE_PP_/CLK is +1.308 ps from the mean arrival of "
            "clk_core, and the helper's u_issue/queue[552]$_DFFE_PP_/CLK +0.000 ps, more than 1 ps nearer") \
        in result.stdout


def test_register_as_far_as_the_helpers_passes(tmp_path):
    print("handoff check test: a clock of few registers, whose nearest one is 1.3 ps from the mean in scan at FF")
    change = {("scan", "FF", sdc, "handoff"):
              (lambda lines: [line.replace("\t325.9470", "\t324.6470") for line in lines]) for sdc in ("written", "project")}
    result = compare(*write_case(tmp_path, change=change))
    assert result.returncode == 0
    assert "  scan  FF     clk_core    +1.108   +1.300  u_issue/queue[1701]$_DFFE_PP_/CLK" in result.stdout


def test_other_register_fails(tmp_path):
    print("handoff check test: the project's session counts from another register than the written SDC")
    change = {("scan", "SS", "project", "handoff"):
              lambda lines: [line.replace("queue[1701]", "queue[1702]") for line in lines]}
    result = compare(*write_case(tmp_path, change=change))
    assert result.returncode == 1
    assert ("handoff check: scan SS: the two sessions count the port delays of clk_core from "
            "u_issue/queue[1701]$_DFFE_PP_/CLK and u_issue/queue[1702]$_DFFE_PP_/CLK") in result.stdout


def test_port_timed_in_one_session_only_fails(tmp_path):
    print("handoff check test: scan_out[0] unconstrained with the project's SDC only")
    change = {("func", "TT", "written", "handoff"):
              lambda lines: [line.replace("scan_out[0]\tinf\tinf", "scan_out[0]\t812.0\t41.0") for line in lines]}
    result = compare(*write_case(tmp_path, change=change))
    assert result.returncode == 1
    assert "port scan_out[0] setup slack 812.000 ps with the written SDC, inf ps with the project's" in result.stdout


def test_signoff_spef_off_sign_off_fails(tmp_path):
    print("handoff check test: the written SDC on sign-off's SPEF 5 ps short of sign-off's func SS setup")
    change = {("func", "SS", "written", "signoff"):
              lambda lines: [lines[0], "worst\tsetup\t49.1020"] + lines[2:]}
    result = compare(*write_case(tmp_path, change=change))
    assert result.returncode == 1
    assert ("handoff check: func setup at SS on sign-off's SPEF is -5.000 ps from sign-off's 54.102 ps, "
            "more than 4 ps") in result.stdout


def test_handoff_spef_far_from_sign_off_fails(tmp_path):
    print("handoff check test: the set's SPEF 5 ps above sign-off's func FF hold")
    change = {("func", "FF", sdc, "handoff"): lambda lines: [lines[0], lines[1], "worst\thold\t13.6520"] + lines[3:]
              for sdc in ("written", "project")}
    result = compare(*write_case(tmp_path, change=change))
    assert result.returncode == 1
    assert ("handoff check: func hold at FF on the hand-off SPEF is +5.000 ps from sign-off's 8.652 ps, "
            "more than 4 ps") in result.stdout
    assert "handoff check: FAIL 1 comparisons beyond their tolerance" in result.stdout


def test_handoff_spef_within_tolerance_passes(tmp_path):
    print("handoff check test: the set's SPEF 3.9 ps below sign-off's scan SS setup")
    change = {("scan", "SS", sdc, "handoff"): lambda lines: [lines[0], "worst\tsetup\t85.8150"] + lines[2:]
              for sdc in ("written", "project")}
    result = compare(*write_case(tmp_path, change=change))
    assert result.returncode == 0
    assert "  scan  SS     setup    89.715        85.815   -3.900        89.715   +0.000" in result.stdout


def test_missing_session_fails(tmp_path):
    print("handoff check test: no table of the project's SDC in scan at TT")
    out_dir, signoff = write_case(tmp_path, change={("scan", "TT", "project", "handoff"): lambda lines: None})
    result = compare(out_dir, signoff)
    assert result.returncode == 1
    assert f"handoff check: FAIL there is no table {out_dir / 'sessions' / 'scan_TT_project_handoff.tsv'}" \
        in result.stdout


def test_unfinished_session_fails(tmp_path):
    print("handoff check test: a session that stopped before its end line")
    out_dir, signoff = write_case(tmp_path, change={("func", "FF", "written", "signoff"): lambda lines: lines[:-1]})
    result = compare(out_dir, signoff)
    assert result.returncode == 1
    assert f"{out_dir / 'sessions' / 'func_FF_written_signoff.tsv'} was not finished" in result.stdout


def test_unparsed_line_fails(tmp_path):
    print("handoff check test: a line of another kind in a table")
    change = {("func", "TT", "project", "handoff"): lambda lines: lines[:3] + ["slack\tsetup\t12.0"] + lines[3:]}
    out_dir, signoff = write_case(tmp_path, change=change)
    result = compare(out_dir, signoff)
    assert result.returncode == 1
    assert "func_TT_project_handoff.tsv line 4 is not a line of a session table: slack" in result.stdout


def test_word_for_a_slack_fails(tmp_path):
    print("handoff check test: a port slack that is not a number")
    change = {("scan", "SS", "written", "handoff"):
              lambda lines: [line.replace("\t233.5\t", "\tlate\t") for line in lines]}
    result = compare(*write_case(tmp_path, change=change))
    assert result.returncode == 1
    assert "has a slack that is not a number: port\tdiv_sync\tlate" in result.stdout


def test_missing_figure_fails(tmp_path):
    print("handoff check test: sign-off's report without its TT scan hold figure")
    result = compare(*write_case(tmp_path, figures=lambda values: values.pop("hold_slack_scan_TT_ns")))
    assert result.returncode == 1
    assert "has no figure hold_slack_scan_TT_ns" in result.stdout


SPEF = "*SPEF \"ieee 1481-1999\"\n*DESIGN \"kumasi_tsq\"\n*DIVIDER /\n"


def write_set(folder, func_sdc="", judged=True, layout_from=None, extracted=None):
    """A small hand-off set, a DEF, and a sign-off run of it with its layout script, extraction script,
    parasitics and report. layout_from names the DEF that the layout script reads, extracted the
    database that the extraction reads."""
    handoff = folder / "handoff"
    handoff.mkdir()
    (handoff / "kumasi_tsq.v").write_text("module kumasi_tsq ();\nendmodule\n")
    for stem in ("slow", "typical", "fast"):
        (handoff / f"kumasi_tsq_{stem}.spef").write_text(SPEF)
    delay = "set_output_delay 500.000000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {scan_out[0]}]\n"
    (handoff / "kumasi_tsq_func.sdc").write_text(func_sdc + delay)
    (handoff / "kumasi_tsq_scan.sdc").write_text(delay)
    design = folder / "kumasi_tsq.def"
    design.write_text("DESIGN kumasi_tsq ;\n")
    frozen = folder / "frozen.def"
    frozen.write_text("DESIGN kumasi_tsq ;\nDIEAREA ( 0 0 ) ( 1000 1000 ) ;\n")

    signoff = folder / "signoff"
    (signoff / "parasitics").mkdir(parents=True)
    (signoff / "layout").mkdir()
    (signoff / "layout" / "export.tcl").write_text(
        f'set ::so::here "{signoff / "layout"}"\nset ::so::odb ""\nset ::so::def "{layout_from or design}"\n'
        'read_def $::so::def\n')
    (signoff / "parasitics" / "SS.tcl").write_text(
        f'set ::so::here "{signoff / "parasitics"}"\n'
        f'set ::so::odb "{extracted or signoff / "layout" / "final.odb"}"\nread_db $::so::odb\n')
    for corner in CORNERS:
        (signoff / "parasitics" / f"{corner}.spef").write_text(SPEF)
    digest = hashlib.sha256(design.read_bytes()).hexdigest() if judged else "0" * 64
    inputs = {os.path.relpath(design, ROOT): digest,
              os.path.relpath(frozen, ROOT): hashlib.sha256(frozen.read_bytes()).hexdigest()}
    values = {f"{check}_slack_{mode}_{corner}_ns": 0.05 for check in ("setup", "hold") for mode in MODES
              for corner in CORNERS}
    (signoff / "report.json").write_text(json.dumps({"verdict": "PASS", "figures": values, "inputs": inputs}))
    return handoff, design, signoff


def check_set(folder, handoff, design, signoff):
    result = subprocess.run([sys.executable, SCRIPT, "--handoff-dir", str(handoff), "--signoff-dir", str(signoff),
                             "--def", str(design), "--core-period", "1000", "--out-dir", str(folder / "check")],
                            capture_output=True, text=True, timeout=60, env=dict(os.environ, PATH="/nonexistent"))
    print(result.stdout, result.stderr)
    return result


def test_sdc_that_sources_the_helper_fails(tmp_path):
    print("handoff check test: a written func SDC that still sources the mean-arrival helper")
    result = check_set(tmp_path, *write_set(tmp_path, "create_clock -name clk_core -period 1000\n"
                                            "source /opt/signoff/sdc.tcl\n"))
    assert result.returncode == 1
    assert "kumasi_tsq_func.sdc line 2 sources a file: source /opt/signoff/sdc.tcl" in result.stdout
    assert "started" not in result.stdout


def test_sdc_that_reads_the_period_fails(tmp_path):
    print("handoff check test: a written func SDC that reads CORE_PERIOD_PS")
    result = check_set(tmp_path, *write_set(tmp_path, "create_clock -name clk_core -period $::env(CORE_PERIOD_PS)\n"))
    assert result.returncode == 1
    assert "kumasi_tsq_func.sdc line 1 reads the environment" in result.stdout


def test_generated_clock_source_is_no_script(tmp_path):
    print("handoff check test: -source of a generated clock passes the SDC check, and the missing sta fails")
    result = check_set(tmp_path, *write_set(tmp_path, "create_generated_clock -name clk_link -source "
                                            "[get_ports {clk_core}] -divide_by 2 [get_pins {u_mux/Y}]\n"))
    assert result.returncode == 1
    assert "kumasi_tsq_func.sdc stands alone, 1 port delays" in result.stdout
    assert "read its layout from" in result.stdout and "and extracted it, verdict PASS" in result.stdout
    assert "handoff check: the set's SPEF files are sign-off's SS.spef, TT.spef, FF.spef" in result.stdout
    assert "handoff check: FAIL Liberty files at SS could not start sta" in result.stdout


def test_layout_that_sign_off_did_not_judge_fails(tmp_path):
    print("handoff check test: sign-off's report names the DEF with another hash")
    result = check_set(tmp_path, *write_set(tmp_path, judged=False))
    assert result.returncode == 1
    assert "judged another" in result.stdout and "sha256 00000000" in result.stdout


def test_layout_read_from_the_frozen_def_fails(tmp_path):
    print("handoff check test: sign-off read its layout from the frozen DEF, which its report also lists")
    result = check_set(tmp_path, *write_set(tmp_path, layout_from=tmp_path / "frozen.def"))
    assert result.returncode == 1
    assert f"read its layout from {tmp_path / 'frozen.def'}, not from" in result.stdout
    assert "started" not in result.stdout


def test_extraction_of_another_layout_fails(tmp_path):
    print("handoff check test: sign-off's extraction reads the database of another run")
    result = check_set(tmp_path, *write_set(tmp_path, extracted=tmp_path / "other" / "layout" / "final.odb"))
    assert result.returncode == 1
    assert f"SS.tcl extracts {tmp_path / 'other' / 'layout' / 'final.odb'}, not the layout of its own run" \
        in result.stdout


def test_missing_signoff_spef_fails(tmp_path):
    print("handoff check test: sign-off's run without its TT parasitics")
    handoff, design, signoff = write_set(tmp_path)
    (signoff / "parasitics" / "TT.spef").unlink()
    result = check_set(tmp_path, handoff, design, signoff)
    assert result.returncode == 1
    assert f"handoff check: FAIL there is no {signoff / 'parasitics' / 'TT.spef'}" in result.stdout


def test_missing_signoff_run_fails(tmp_path):
    print("handoff check test: no sign-off run in the folder named")
    handoff, design, signoff = write_set(tmp_path)
    result = check_set(tmp_path, handoff, design, tmp_path / "signoff-none")
    assert result.returncode == 1
    assert f"handoff check: FAIL there is no sign-off run {tmp_path / 'signoff-none'}" in result.stdout


def test_set_spef_that_is_not_sign_offs_fails(tmp_path):
    print("handoff check test: the set's FF SPEF is another extraction than sign-off's")
    handoff, design, signoff = write_set(tmp_path)
    (handoff / "kumasi_tsq_fast.spef").write_text(SPEF + "*C_UNIT 1 PF\n")
    result = check_set(tmp_path, handoff, design, signoff)
    assert result.returncode == 1
    assert f"handoff check: FAIL {handoff / 'kumasi_tsq_fast.spef'} is not sign-off's " \
        f"{signoff / 'parasitics' / 'FF.spef'}" in result.stdout
    assert "started" not in result.stdout


def signoff_only(design, signoff, record=None):
    command = [sys.executable, SCRIPT, "--signoff-only", "--signoff-dir", str(signoff), "--def", str(design)]
    result = subprocess.run(command + (["--record", str(record)] if record else []), capture_output=True, text=True,
                            timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_signoff_only_writes_the_record_once(tmp_path):
    print("handoff check test: the sign-off record is written, then left as it is")
    handoff, design, signoff = write_set(tmp_path)
    record = tmp_path / "signoff_parasitics.txt"
    first = signoff_only(design, signoff, record)
    assert first.returncode == 0
    assert f"handoff check: wrote {record}" in first.stdout
    lines = record.read_text().splitlines()
    assert lines[0] == f"run: {signoff}, verdict PASS"
    assert lines[1].startswith(f"layout: {os.path.relpath(design, ROOT)}, sha256 ")
    assert lines[2].startswith(f"parasitics: {signoff / 'parasitics' / 'SS.spef'}, sha256 ") and len(lines) == 5
    stamp = record.stat().st_mtime_ns
    second = signoff_only(design, signoff, record)
    assert second.returncode == 0
    assert f"handoff check: {record} unchanged" in second.stdout and record.stat().st_mtime_ns == stamp


def test_signoff_only_of_another_layout_fails(tmp_path):
    print("handoff check test: no record from a sign-off run of the frozen DEF")
    handoff, design, signoff = write_set(tmp_path, layout_from=tmp_path / "frozen.def")
    record = tmp_path / "signoff_parasitics.txt"
    result = signoff_only(design, signoff, record)
    assert result.returncode == 1
    assert "not from" in result.stdout and not record.exists()
