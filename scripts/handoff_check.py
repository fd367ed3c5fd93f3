#!/usr/bin/env python3
"""Hand-off set timed alone, against sign-off and the project's constraints"""
import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_SCRIPT = os.path.join(ROOT, "scripts", "handoff_check.tcl")
MODES = ["func", "scan"]
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
CHECKS = ["setup", "hold"]

# Sessions of each mode and corner: the constraints read and the parasitics timed
SESSIONS = [("written", "handoff"), ("project", "handoff"), ("written", "signoff")]

# Tolerances in ps, derived in the integration notes (section Checking the set)
SPEF_TOLERANCE = 4.0
PROJECT_TOLERANCE = 0.01
REGISTER_TOLERANCE = 1.0

# What a resolved SDC must not hold
FORBIDDEN = [
    (re.compile(r"(^|[;\[])\s*source\s", re.M), "sources a file"),
    (re.compile(r"env\("), "reads the environment"),
    (re.compile(r"\$::"), "reads a global variable"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "calls the mean-arrival helper"),
]
SET_FILES = ["kumasi_tsq.v", "kumasi_tsq_func.sdc", "kumasi_tsq_scan.sdc"] + \
    [f"kumasi_tsq_{name}.spef" for name in CORNERS.values()]
LOG_TROUBLE = re.compile(r"^(Warning|Error)\b")


class Failure(Exception):
    pass


def session_name(mode, corner, sdc, spef):
    return f"{mode}_{corner}_{sdc}_{spef}"


def check_set(handoff_dir):
    """Files of the hand-off set that the sessions read, and SDC that stands alone"""
    if not os.path.isdir(handoff_dir):
        raise Failure(f"there is no hand-off set {handoff_dir}")
    for name in SET_FILES:
        path = os.path.join(handoff_dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Failure(f"there is no {path}")
    for mode in MODES:
        path = os.path.join(handoff_dir, f"kumasi_tsq_{mode}.sdc")
        with open(path) as handle:
            text = handle.read()
        for pattern, meaning in FORBIDDEN:
            match = pattern.search(text)
            if match:
                number = text.count("\n", 0, match.start()) + 1
                line = text.splitlines()[number - 1].strip()
                raise Failure(f"{path} line {number} {meaning}: {line}")
        delays = len(re.findall(r"^set_(input|output)_delay ", text, re.M))
        if not delays:
            raise Failure(f"{path} has no port delays")
        print(f"handoff check: {path} stands alone, {delays} port delays")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_figures(signoff_dir):
    """Sign-off's worst setup and hold slack of each mode and corner, in ps"""
    if not os.path.isdir(signoff_dir):
        raise Failure(f"there is no sign-off run {signoff_dir}")
    path = os.path.join(signoff_dir, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"there is no {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} has no figures that can be read") from None
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                name = f"{check}_slack_{mode}_{corner}_ns"
                value = figures.get(name)
                if not isinstance(value, (int, float)):
                    raise Failure(f"{path} has no figure {name}")
                found[(mode, corner, check)] = value * 1000
    return report, found


def script_value(path, name):
    """The value that one of sign-off's scripts sets ::so::NAME to"""
    if not os.path.isfile(path):
        raise Failure(f"there is no {path}")
    with open(path) as handle:
        found = re.findall(rf'^set ::so::{name} "([^"]*)"$', handle.read(), re.M)
    if len(found) != 1:
        raise Failure(f"{path} sets ::so::{name} {len(found)} times, not once")
    return found[0]


def signoff_spef(signoff_dir, corner):
    return os.path.join(signoff_dir, "parasitics", f"{corner}.spef")


def check_signoff(signoff_dir, def_path, report):
    """Sign-off's layout must have been read from this DEF, and its parasitics extracted from that
    layout. The report lists every DEF that the run read, a frozen one too, so the layout's own
    script tells which of them is the layout."""
    if not os.path.isfile(def_path):
        raise Failure(f"there is no {def_path}")
    key = os.path.relpath(os.path.abspath(def_path), ROOT)
    digest = sha256(def_path)
    inputs = report.get("inputs") if isinstance(report, dict) else None
    if not isinstance(inputs, dict) or key not in inputs:
        raise Failure(f"{signoff_dir}/report.json names no input {key}")

    # Match the DEF that the layout script read to an input, in this checkout or in the one that
    # sign-off ran in
    read = script_value(os.path.join(signoff_dir, "layout", "export.tcl"), "def")
    layout = [name for name in inputs if os.path.realpath(os.path.join(ROOT, name)) == os.path.realpath(read)
              or (not name.startswith("..") and read.endswith("/" + name))]
    if layout != [key]:
        raise Failure(f"sign-off in {signoff_dir} read its layout from {read}, not from {key}")
    if inputs[key] != digest:
        raise Failure(f"sign-off in {signoff_dir} judged another {key} (sha256 {inputs[key][:8]}, "
                      f"now {digest[:8]})")

    # Trace the extraction to the database that the layout script wrote in the same run
    script = os.path.join(signoff_dir, "parasitics", "SS.tcl")
    here, database = script_value(script, "here"), script_value(script, "odb")
    if database != os.path.join(os.path.dirname(here), "layout", "final.odb"):
        raise Failure(f"{script} extracts {database}, not the layout of its own run")
    for corner in CORNERS:
        path = signoff_spef(signoff_dir, corner)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Failure(f"there is no {path}")
    verdict = report.get("verdict", "not given")
    print(f"handoff check: sign-off in {signoff_dir} read its layout from {key} (sha256 {digest[:8]}) and "
          f"extracted it, verdict {verdict}")
    return {"run": signoff_dir, "verdict": verdict, "layout": key, "sha256": digest}


def check_parasitics(handoff_dir, signoff_dir):
    """The set's SPEF must be sign-off's, file for file"""
    for corner, stem in CORNERS.items():
        ours, theirs = os.path.join(handoff_dir, f"kumasi_tsq_{stem}.spef"), signoff_spef(signoff_dir, corner)
        if sha256(ours) != sha256(theirs):
            raise Failure(f"{ours} is not sign-off's {theirs}")
    print(f"handoff check: the set's SPEF files are sign-off's {', '.join(f'{corner}.spef' for corner in CORNERS)}")


def write_record(path, signoff):
    """Which sign-off run and parasitics the timing views are timed on. An unchanged record is left
    as it is, so that make writes the views again only when the parasitics change."""
    lines = [f"run: {signoff['run']}, verdict {signoff['verdict']}",
             f"layout: {signoff['layout']}, sha256 {signoff['sha256']}"]
    for corner in CORNERS:
        spef = signoff_spef(signoff["run"], corner)
        lines.append(f"parasitics: {spef}, sha256 {sha256(spef)}")
    text = "\n".join(lines) + "\n"
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                print(f"handoff check: {path} unchanged")
                return
    with open(path + ".part", "w") as handle:
        handle.write(text)
    os.replace(path + ".part", path)
    print(f"handoff check: wrote {path}")


def run_session(environment, log, timeout, label):
    """One sta session; its log is kept beside its table"""
    started = time.time()
    print(f"handoff check: {label} started", flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(environment["command"], env=environment["env"], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        except OSError as error:
            return f"{label} could not start {environment['command'][0]} ({error.strerror})"
    with open(log) as handle:
        text = handle.read()
    trouble = [line for line in text.splitlines() if LOG_TROUBLE.match(line) or "handoff check: FAIL" in line]
    worst = re.findall(r"^handoff check: worst (setup|hold) slack (\S+) ps", text, re.M)
    summary = ", ".join(f"{check} {value} ps" for check, value in worst)
    print(f"handoff check: {label} ended in {time.time() - started:.0f} s"
          + (f", {summary}" if summary else ""), flush=True)
    if code == "timeout":
        return f"{label} ran out of its {timeout} s, see {log}"
    if code != 0:
        return f"{label} ended with {code}: {trouble[-1] if trouble else 'no message'}, see {log}"
    if trouble:
        return f"{label} printed '{trouble[0]}', see {log}"
    return None


def run_sessions(args, sessions_dir):
    """Liberty lists of every corner, then the timing sessions, each with its own table"""
    os.makedirs(sessions_dir, exist_ok=True)
    liberty_dir = os.path.join(sessions_dir, "liberty")
    os.makedirs(liberty_dir, exist_ok=True)
    command = ["sta", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", SESSION_SCRIPT]
    base = {name: value for name, value in os.environ.items() if name != "CORE_PERIOD_PS"}
    lists = {}
    for corner in CORNERS:
        lists[corner] = os.path.join(liberty_dir, f"{corner}.list")
        env = dict(base, CHECK_KIND="liberty", CHECK_CORNER=corner, CHECK_LIBERTY=lists[corner])
        problem = run_session({"command": command, "env": env}, os.path.join(liberty_dir, f"{corner}.log"),
                              args.timeout, f"Liberty files at {corner}")
        if problem:
            raise Failure(problem)

    jobs = []
    for mode in MODES:
        for corner, stem in CORNERS.items():
            for sdc, spef in SESSIONS:
                name = session_name(mode, corner, sdc, spef)
                parasitics = os.path.join(args.handoff_dir, f"kumasi_tsq_{stem}.spef") if spef == "handoff" \
                    else os.path.join(args.signoff_dir, "parasitics", f"{corner}.spef")
                constraints = os.path.join(args.handoff_dir, f"kumasi_tsq_{mode}.sdc") if sdc == "written" \
                    else os.path.join(ROOT, "constraints", f"kumasi_tsq_{mode}.sdc")
                env = dict(base, CHECK_KIND=sdc, CHECK_MODE=mode, CHECK_CORNER=corner,
                           CHECK_NETLIST=os.path.abspath(os.path.join(args.handoff_dir, "kumasi_tsq.v")),
                           CHECK_SPEF=os.path.abspath(parasitics), CHECK_SDC=os.path.abspath(constraints),
                           CHECK_LIBERTY=lists[corner], CHECK_TABLE=os.path.join(sessions_dir, f"{name}.tsv"))
                if sdc == "project":
                    env["CORE_PERIOD_PS"] = f"{args.core_period:g}"
                    env["CHECK_REFERENCES"] = os.path.abspath(os.path.join(args.handoff_dir, f"kumasi_tsq_{mode}.sdc"))
                label = f"{mode} {corner}, {sdc} SDC on the {'hand-off' if spef == 'handoff' else 'sign-off'} SPEF"
                jobs.append(({"command": command, "env": env}, os.path.join(sessions_dir, f"{name}.log"), label))
    print(f"handoff check: {len(jobs)} timing sessions, {args.jobs} at a time with {args.threads} threads each")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        problems = list(pool.map(lambda job: run_session(job[0], job[1], args.timeout, job[2]), jobs))
    problems = [problem for problem in problems if problem]
    if problems:
        for problem in problems:
            print(f"handoff check: {problem}")
        raise Failure(f"{len(problems)} of {len(jobs)} timing sessions failed")


def number(text):
    return math.inf if text == "inf" else float(text)


def read_session(path, mode, corner, sdc, spef):
    """Worst slack, path groups, ports and reference registers of one session's table"""
    if not os.path.isfile(path):
        raise Failure(f"there is no table {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1].split("\t")[0] != "end":
        raise Failure(f"{path} was not finished")
    table = {"worst": {}, "groups": {}, "ports": {}, "references": {}}
    for count, line in enumerate(lines, start=1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "session" and len(fields) == 5 and count == 1:
                if fields[1:4] != [mode, corner, sdc]:
                    raise Failure(f"{path} is the table of {' '.join(fields[1:4])}, not of {mode} {corner} {sdc}")
                table["spef"] = fields[4]
            elif kind == "worst" and len(fields) == 3 and fields[1] in CHECKS:
                table["worst"][fields[1]] = number(fields[2])
            elif kind == "group" and len(fields) == 6 and fields[1] in CHECKS:
                table["groups"][tuple(fields[1:5])] = number(fields[5])
            elif kind == "port" and len(fields) == 4:
                table["ports"][fields[1]] = {"setup": number(fields[2]), "hold": number(fields[3])}
            elif kind == "reference" and len(fields) == (9 if sdc == "project" else 5):
                reference = {"pin": fields[2], "early": float(fields[3]), "late": float(fields[4])}
                if sdc == "project":
                    reference.update(own=fields[5], own_early=float(fields[6]), own_late=float(fields[7]),
                                     mean=float(fields[8]))
                table["references"][fields[1]] = reference
            elif kind == "end" and len(fields) == 2 and count == len(lines):
                if int(fields[1]) != len(lines) - 1:
                    raise Failure(f"{path} ends after {fields[1]} lines but holds {len(lines) - 1}")
            else:
                raise Failure(f"{path} line {count} is not a line of a session table: {line}")
        except ValueError:
            raise Failure(f"{path} line {count} has a slack that is not a number: {line}") from None
    if "spef" not in table:
        raise Failure(f"{path} has no session line")
    missing = [check for check in CHECKS if check not in table["worst"]]
    if missing or not table["ports"] or not table["groups"]:
        raise Failure(f"{path} lacks {', '.join(missing + [part for part in ('ports', 'groups') if not table[part]])}")
    return table


def read_sessions(sessions_dir):
    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            for sdc, spef in SESSIONS:
                path = os.path.join(sessions_dir, f"{session_name(mode, corner, sdc, spef)}.tsv")
                tables[(mode, corner, sdc, spef)] = read_session(path, mode, corner, sdc, spef)
    print(f"handoff check: {len(tables)} session tables read from {sessions_dir}")
    return tables


def difference(ours, theirs):
    if math.isinf(ours) and math.isinf(theirs):
        return 0.0
    return ours - theirs


def signed(value):
    if math.isinf(value):
        return "inf"
    text = f"{value:+.3f}"
    return "+0.000" if text == "-0.000" else text


def compare(tables, figures):
    """Rows against sign-off, against the project's constraints and of the reference registers,
    each port's slack in both sessions, and what failed"""
    against_signoff, against_project, registers, port_lines, faults = [], [], [], [], []
    for mode in MODES:
        for corner in CORNERS:
            written = tables[(mode, corner, "written", "handoff")]
            theirs = tables[(mode, corner, "written", "signoff")]
            project = tables[(mode, corner, "project", "handoff")]
            for check in CHECKS:
                figure = figures[(mode, corner, check)]
                on_handoff = difference(written["worst"][check], figure)
                on_signoff = difference(theirs["worst"][check], figure)
                against_signoff.append((mode, corner, check, figure, written["worst"][check], on_handoff,
                                        theirs["worst"][check], on_signoff))
                if abs(on_handoff) > SPEF_TOLERANCE:
                    faults.append(f"{mode} {check} at {corner} on the hand-off SPEF is {signed(on_handoff)} ps "
                                  f"from sign-off's {figure:.3f} ps, more than {SPEF_TOLERANCE:g} ps")
                if abs(on_signoff) > SPEF_TOLERANCE:
                    faults.append(f"{mode} {check} at {corner} on sign-off's SPEF is {signed(on_signoff)} ps "
                                  f"from sign-off's {figure:.3f} ps, more than {SPEF_TOLERANCE:g} ps")

            # Each clock's reference register against the mean arrival that the project's helper aims at,
            # as near to it as the helper's own pick in this session
            for clock in sorted(set(written["references"]) | set(project["references"])):
                ours, reference = written["references"].get(clock), project["references"].get(clock)
                if ours is None or reference is None or ours["pin"] != reference["pin"]:
                    faults.append(f"{mode} {corner}: the two sessions count the port delays of {clock} from "
                                  f"{(ours or {}).get('pin', 'no register')} and "
                                  f"{(reference or {}).get('pin', 'no register')}")
                    continue
                offset = (ours["early"] + ours["late"]) / 2 - reference["mean"]
                own = (reference["own_early"] + reference["own_late"]) / 2 - reference["mean"]
                registers.append((mode, corner, clock, ours["pin"], offset, reference["own"], own))
                if abs(offset) > abs(own) + REGISTER_TOLERANCE:
                    faults.append(f"{mode} {corner}: {ours['pin']} is {signed(offset)} ps from the mean arrival of "
                                  f"{clock}, and the helper's {reference['own']} {signed(own)} ps, more than "
                                  f"{REGISTER_TOLERANCE:g} ps nearer")

            # Written constraints against the project's, item by item
            items = []
            for check in CHECKS:
                items.append((f"worst {check}", written["worst"][check], project["worst"][check]))
            for key in sorted(set(written["groups"]) | set(project["groups"])):
                label = f"{key[0]} group {key[1]} to {key[2]} ({key[3]})"
                if key not in written["groups"] or key not in project["groups"]:
                    faults.append(f"{mode} {corner}: {label} is timed with only one of the two SDC")
                    continue
                items.append((label, written["groups"][key], project["groups"][key]))
            for port in sorted(set(written["ports"]) | set(project["ports"])):
                if port not in written["ports"] or port not in project["ports"]:
                    faults.append(f"{mode} {corner}: port {port} is in only one of the two sessions")
                    continue
                for check in CHECKS:
                    ours, reference = written["ports"][port][check], project["ports"][port][check]
                    items.append((f"port {port} {check}", ours, reference))
                    port_lines.append((mode, corner, port, check, ours, reference, difference(ours, reference)))
            over = [(label, ours, reference) for label, ours, reference in items
                    if math.isinf(ours) != math.isinf(reference)
                    or abs(difference(ours, reference)) > PROJECT_TOLERANCE]
            for label, ours, reference in over:
                faults.append(f"{mode} {corner}: {label} slack {ours:.3f} ps with the written SDC, {reference:.3f} ps "
                              f"with the project's, more than {PROJECT_TOLERANCE:g} ps apart")
            largest = max((abs(difference(ours, reference)), label) for label, ours, reference in items
                          if math.isinf(ours) == math.isinf(reference))
            against_project.append((mode, corner, len(written["ports"]), len(written["groups"]), largest[0],
                                    largest[1]))
    return against_signoff, against_project, registers, port_lines, faults


def write_tables(out_dir, against_signoff, against_project, registers, port_lines):
    path = os.path.join(out_dir, "handoff_check.tsv")
    with open(path, "w") as handle:
        handle.write("\t".join(["mode", "corner", "check", "signoff_ps", "handoff_spef_ps", "difference_ps",
                                "signoff_spef_ps", "difference_ps"]) + "\n")
        for mode, corner, check, figure, ours, on_handoff, theirs, on_signoff in against_signoff:
            handle.write("\t".join([mode, corner, check, f"{figure:.3f}", f"{ours:.3f}", signed(on_handoff),
                                    f"{theirs:.3f}", signed(on_signoff)]) + "\n")
    ports = os.path.join(out_dir, "handoff_check_ports.tsv")
    with open(ports, "w") as handle:
        handle.write("\t".join(["mode", "corner", "port", "check", "written_ps", "project_ps", "difference_ps"]) + "\n")
        for mode, corner, port, check, ours, reference, gap in port_lines:
            handle.write("\t".join([mode, corner, port, check, f"{ours:.3f}", f"{reference:.3f}", signed(gap)]) + "\n")

    print("handoff check: worst slack of the written SDC against sign-off, in ps")
    print(f"  {'mode':5} {'corner':6} {'check':5} {'sign-off':>9} {'hand-off SPEF':>13} {'diff':>8} "
          f"{'sign-off SPEF':>13} {'diff':>8}")
    for mode, corner, check, figure, ours, on_handoff, theirs, on_signoff in against_signoff:
        print(f"  {mode:5} {corner:6} {check:5} {figure:9.3f} {ours:13.3f} {signed(on_handoff):>8} "
              f"{theirs:13.3f} {signed(on_signoff):>8}")
    print("handoff check: reference registers against their clock's mean arrival on the hand-off SPEF, in ps")
    print(f"  {'mode':5} {'corner':6} {'clock':9} {'written':>8}  {'helper':>7}  register of the written SDC")
    for mode, corner, clock, pin, offset, own, own_offset in registers:
        print(f"  {mode:5} {corner:6} {clock:9} {signed(offset):>8}  {signed(own_offset):>7}  {pin}")
    print("handoff check: written SDC against the project's with the same registers, on the hand-off SPEF")
    print(f"  {'mode':5} {'corner':6} {'ports':>5} {'groups':>6} {'largest':>8}  item")
    for mode, corner, count, groups, largest, label in against_project:
        print(f"  {mode:5} {corner:6} {count:5} {groups:6} {largest:8.3f}  {label}")
    print(f"handoff check: tables written to {path} and {ports}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff-dir")
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--core-period", type=float)
    parser.add_argument("--out-dir")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--compare-only", action="store_true",
                        help="compare the session tables already in OUT_DIR/sessions, and run no session")
    parser.add_argument("--signoff-only", action="store_true",
                        help="check only that the sign-off run judged and extracted the DEF, and run no session")
    parser.add_argument("--record", help="with --signoff-only, the file that names the run and its parasitics")
    args = parser.parse_args()
    if args.signoff_only:
        if not args.def_path:
            parser.error("--def is needed with --signoff-only")
    elif args.record:
        parser.error("--record is taken only with --signoff-only")
    elif not args.out_dir:
        parser.error("--out-dir is needed unless --signoff-only is given")
    elif not args.compare_only and not (args.handoff_dir and args.def_path and args.core_period):
        parser.error("--handoff-dir, --def and --core-period are needed unless --compare-only is given")
    try:
        report, figures = read_figures(args.signoff_dir)
        if args.signoff_only:
            signoff = check_signoff(args.signoff_dir, args.def_path, report)
            if args.record:
                write_record(args.record, signoff)
            print(f"handoff check: PASS, sign-off in {args.signoff_dir} can be handed over with {args.def_path}")
            return 0
        sessions_dir = os.path.abspath(os.path.join(args.out_dir, "sessions"))
        if not args.compare_only:
            check_set(args.handoff_dir)
            check_signoff(args.signoff_dir, args.def_path, report)
            check_parasitics(args.handoff_dir, args.signoff_dir)
            run_sessions(args, sessions_dir)
        tables = read_sessions(sessions_dir)
        against_signoff, against_project, registers, port_lines, faults = compare(tables, figures)
        write_tables(args.out_dir, against_signoff, against_project, registers, port_lines)
        if faults:
            for fault in faults:
                print(f"handoff check: {fault}")
            raise Failure(f"{len(faults)} comparisons beyond their tolerance")
    except Failure as failure:
        print(f"handoff check: FAIL {failure}")
        return 1
    print(f"handoff check: PASS, both modes at {', '.join(CORNERS)}: worst slack within {SPEF_TOLERANCE:g} ps "
          f"of sign-off on the set's SPEF and on sign-off's, every port and path "
          f"group within {PROJECT_TOLERANCE:g} ps of the project's SDC, and no reference register more than "
          f"{REGISTER_TOLERANCE:g} ps further from its clock's mean arrival than the helper's own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
