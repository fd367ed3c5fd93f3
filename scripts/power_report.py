#!/usr/bin/env python3
"""Power of two releases side by side, and the macro models' effect"""
import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import SPECIAL_UNITS, literal, rst_table, upper_first

FIGURE = re.compile(r"^FIGURE (\S+) (-?[\d.]+)\s*$")
NETLIST_LINE = re.compile(r"^idle_power: simulating the workload on (\S+)")
HELD_LINE = re.compile(r"^idle_power: macro models from (\S+) in place")
EFFECT_FIGURES = ("sustained_power_mw", "sustained_macro_liberty_mw", "sustained_macro_limits_mw",
                  "sustained_with_macros_mw", "idle_power_mw", "idle_with_macros_mw", "idle_ratio_pct",
                  "idle_ratio_with_macros_pct")
EFFECT_ROWS = (("sustained_power_mw", "Sustained, standard cells"),
               ("sustained_macro_liberty_mw", "Sustained, macros' Liberty power"),
               ("sustained_macro_limits_mw", "Sustained, limits' macro addition"),
               ("sustained_with_macros_mw", "Sustained, with the macros"),
               ("idle_power_mw", "Idle, standard cells"),
               ("idle_with_macros_mw", "Idle, with the macros"))


MACRO_SWITCHING_LINE = re.compile(r"^idle_power: sustained: macros' Liberty power \S+ mW \(internal \S+, switching (\S+), ")


class Failure(Exception):
    pass


def read_breakdown(path):
    if not os.path.isfile(path):
        raise Failure(f"no breakdown at {path}")
    with open(path) as text:
        try:
            data = json.load(text)
        except json.JSONDecodeError as error:
            raise Failure(f"{path} is not JSON: {error}")
    missing = [key for key in ("release", "figures", "groups", "classes", "units", "macros", "macro_addition", "limits")
               if key not in data]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    if "power_mw" not in data["figures"]:
        raise Failure(f"{path} has no power_mw figure")
    return data


def read_effect_log(path, held):
    """Figures of one window power run, which must have passed, with the models it was told to use"""
    if not os.path.isfile(path):
        raise Failure(f"no window power log at {path}")
    figures = {}
    netlist = None
    models = None
    passed = False
    failures = []
    with open(path) as log:
        for line in log:
            if match := MACRO_SWITCHING_LINE.match(line):
                figures["sustained_macro_switching_mw"] = float(match.group(1))
            if match := FIGURE.match(line):
                figures[match.group(1)] = float(match.group(2))
            elif match := NETLIST_LINE.match(line):
                netlist = match.group(1)
            elif match := HELD_LINE.match(line):
                models = match.group(1)
            elif line.startswith("idle_power: PASS"):
                passed = True
            elif line.startswith("idle_power: FAIL"):
                failures.append(line.strip())
    if failures or not passed:
        raise Failure(f"{path}: the run did not pass ({failures[0] if failures else 'no verdict'})")
    missing = [name for name in EFFECT_FIGURES if name not in figures]
    if missing:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}")
    if netlist is None:
        raise Failure(f"{path} does not name the simulated netlist")
    if held and models is None:
        raise Failure(f"{path} is a run with the project's own models, not with held models")
    if not held and models is not None:
        raise Failure(f"{path} is a run with the models of {models}, not with the locked models")
    return {"log": os.path.abspath(path), "netlist": netlist, "models": models or "models/", "figures": figures}


def power_goal(limits):
    if not os.path.isfile(limits):
        raise Failure(f"no limits file at {limits}")
    with open(limits, "rb") as text:
        goals = tomllib.load(text).get("goal", [])
    for goal in goals:
        if goal.get("figure") == "power_mw" and "max" in goal:
            return float(goal["max"])
    return None


def change(before, after):
    if before is None or after is None:
        return None, None
    # Give no share for a row that prints as 0.000 mW, where it would be noise
    return after - before, (100.0 * (after - before) / before if abs(before) >= 0.0005 else None)


def side_by_side(rows_before, rows_after, key, value):
    """Rows of both releases by key, in the order of the later release, then the rows it no longer has"""
    before = {row[key]: row[value] for row in rows_before}
    after = {row[key]: row[value] for row in rows_after}
    names = list(after) + [name for name in before if name not in after]
    return [{key: name, "before_mw": before.get(name), "after_mw": after.get(name),
             "change_mw": change(before.get(name), after.get(name))[0],
             "change_pct": change(before.get(name), after.get(name))[1]} for name in names]


def cell(value, digits=3):
    # Round before formatting to avoid printing a change of -0.000
    return "-" if value is None else f"{round(value, digits) + 0.0:.{digits}f}"


def report(before_label, before, after_label, after, effects):
    groups = side_by_side(before["groups"], after["groups"], "group", "signoff_mw")
    classes = side_by_side(before["classes"], after["classes"], "group", "signoff_mw")
    units = side_by_side(before["units"], after["units"], "unit", "total_mw")
    units.sort(key=lambda row: (row["unit"] in SPECIAL_UNITS,
                                SPECIAL_UNITS.index(row["unit"]) if row["unit"] in SPECIAL_UNITS else 0,
                                -max(row["before_mw"] or 0.0, row["after_mw"] or 0.0)))
    addition = {"unit": "limits' macro addition", "before_mw": before["macro_addition"]["mw"],
                "after_mw": after["macro_addition"]["mw"]}
    addition["change_mw"], addition["change_pct"] = change(addition["before_mw"], addition["after_mw"])
    units.append(addition)
    goal = power_goal(after["limits"])
    model_effect = []
    for label, locked, held in effects:
        rows = []
        for name, title in EFFECT_ROWS:
            rows.append({"figure": name, "quantity": title, "locked_mw": locked["figures"][name],
                         "held_mw": held["figures"][name],
                         "effect_mw": held["figures"][name] - locked["figures"][name]})
        signoff = {before_label: before, after_label: after}.get(label)
        model_effect.append({"release": label, "locked": locked, "held": held, "rows": rows,
                             "signoff_power_mw": signoff["figures"]["power_mw"] if signoff else None,
                             "idle_ratio_pct": {"locked": locked["figures"]["idle_ratio_pct"],
                                                "held": held["figures"]["idle_ratio_pct"]},
                             "idle_ratio_with_macros_pct": {"locked": locked["figures"]["idle_ratio_with_macros_pct"],
                                                            "held": held["figures"]["idle_ratio_with_macros_pct"]}})
    # Split the saving into what both models agree on and what the locked models alone add
    saving = None
    by_label = {effect["release"]: effect for effect in model_effect}
    if before_label in by_label and after_label in by_label:
        totals = {label: {entry["figure"]: entry for entry in by_label[label]["rows"]}["sustained_with_macros_mw"]
                  for label in (before_label, after_label)}
        locked = totals[before_label]["locked_mw"] - totals[after_label]["locked_mw"]
        held = totals[before_label]["held_mw"] - totals[after_label]["held_mw"]
        saving = {"signoff_mw": before["figures"]["power_mw"] - after["figures"]["power_mw"],
                  "locked_mw": locked, "held_mw": held, "model_part_mw": locked - held}

        # Sign-off's own simulation counts unknown read data as switching at the macro outputs. Its
        # excess over the held models' switching there is the models' share of sign-off's figure.
        excess = {}
        for label, breakdown in ((before_label, before), (after_label, after)):
            held_switching = by_label[label]["held"]["figures"].get("sustained_macro_switching_mw")
            if held_switching is None:
                raise Failure(f"the held models' run of {label} does not give the macros' switching")
            signoff_switching = sum(macro["switching_mw"] for macro in breakdown["macros"])
            excess[label] = {"signoff_mw": signoff_switching, "held_mw": held_switching,
                             "excess_mw": signoff_switching - held_switching}
        saving["macro_switching"] = excess
        saving["signoff_model_part_mw"] = excess[before_label]["excess_mw"] - excess[after_label]["excess_mw"]
    return {"before": {"label": before_label, "release": before["release"], "power_mw": before["figures"]["power_mw"]},
            "after": {"label": after_label, "release": after["release"], "power_mw": after["figures"]["power_mw"]},
            "goal_mw": goal, "groups": groups, "classes": classes, "units": units, "model_effect": model_effect,
            "saving": saving}


def write_text(result):
    before, after = result["before"], result["after"]
    header = ["", f"{before['label']} (mW)", f"{after['label']} (mW)", "Change (mW)", "Change (%)"]

    def rows(entries, key, name):
        return [[name(entry[key]), cell(entry["before_mw"]), cell(entry["after_mw"]), cell(entry["change_mw"]),
                 cell(entry["change_pct"], 1)] for entry in entries]

    parts = [f"Release {after['label']} ({after['release']}) takes {after['power_mw']:.2f} mW on the sign-off "
             f"workload, against {before['power_mw']:.2f} mW for release {before['label']} ({before['release']})."]
    if result["goal_mw"] is not None:
        met = "meets" if after["power_mw"] <= result["goal_mw"] else "misses"
        parts[0] += f" It {met} the goal of at most {result['goal_mw']:g} mW."
    parts.append(rst_table(["Group"] + header[1:], rows(result["groups"], "group", upper_first)))
    parts.append(rst_table(["Class"] + header[1:], rows(result["classes"], "group", upper_first)))
    parts.append("By unit, Liberty power alone, with the limits' macro addition as its own row. A dash marks a "
                 "unit that the release does not have.")
    parts.append(rst_table(["Unit"] + header[1:], rows(
        result["units"], "unit",
        lambda name: upper_first(name) if name in SPECIAL_UNITS or name.startswith("limits") else literal(name))))
    for effect in result["model_effect"]:
        text = (f"The macro models' effect on release {effect['release']}, from the project's own window power "
                f"run on the same netlist, first with the locked models and then with models whose read data "
                f"holds between reads.")
        if effect["signoff_power_mw"] is not None:
            text += f" Sign-off gives {effect['signoff_power_mw']:.2f} mW for the release."
        parts.append(text)
        table = [[entry["quantity"], cell(entry["locked_mw"]), cell(entry["held_mw"]), cell(entry["effect_mw"])]
                 for entry in effect["rows"]]
        for name, title in (("idle_ratio_pct", "Idle ratio, standard cells (%)"),
                            ("idle_ratio_with_macros_pct", "Idle ratio, with the macros (%)")):
            locked, held = effect[name]["locked"], effect[name]["held"]
            table.append([title, cell(locked, 1), cell(held, 1), cell(held - locked, 1)])
        parts.append(rst_table(["Quantity", "Locked models (mW)", "Held models (mW)", "Effect (mW)"], table))
    saving = result.get("saving")
    if saving is not None:
        parts.append(f"Sign-off's saving is {saving['signoff_mw']:.2f} mW. The project's own run measures "
                     f"{saving['locked_mw']:.2f} mW with the locked models and {saving['held_mw']:.2f} mW with "
                     f"models whose read data holds, so {saving['model_part_mw']:.2f} mW of the measured saving "
                     f"is the models' effect and the rest is real.")
        excess = saving["macro_switching"]
        before_label, after_label = result["before"]["label"], result["after"]["label"]
        parts.append(f"Sign-off's own simulation counts the models' unknown read data as switching. At the "
                     f"macro outputs it gives {excess[before_label]['signoff_mw']:.3f} mW for release "
                     f"{before_label} and {excess[after_label]['signoff_mw']:.3f} mW for release {after_label}, "
                     f"against {excess[before_label]['held_mw']:.3f} and {excess[after_label]['held_mw']:.3f} mW "
                     f"with the held models, so about {saving['signoff_model_part_mw']:.2f} mW of sign-off's "
                     f"saving is the models' effect at the macro outputs. The logic behind the read data is "
                     f"not separated in that estimate.")
    return "\n\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=2, metavar=("LABEL", "BREAKDOWN"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("LABEL", "BREAKDOWN"), required=True)
    parser.add_argument("--model-effect", nargs=3, metavar=("LABEL", "LOCKED_LOG", "HELD_LOG"), action="append",
                        required=True, help="window power logs of one release with the locked and the held models")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    try:
        print(f"power_report: reading {args.before[1]} and {args.after[1]}")
        before = read_breakdown(args.before[1])
        after = read_breakdown(args.after[1])
        effects = []
        for label, locked_log, held_log in args.model_effect:
            print(f"power_report: reading {locked_log} and {held_log}")
            locked = read_effect_log(locked_log, held=False)
            held = read_effect_log(held_log, held=True)
            if os.path.abspath(locked["netlist"]) != os.path.abspath(held["netlist"]):
                raise Failure(f"the runs of {label} simulated {locked['netlist']} and {held['netlist']}")
            effects.append((label, locked, held))
        result = report(args.before[0], before, args.after[0], after, effects)
    except (Failure, OSError, tomllib.TOMLDecodeError) as error:
        print(f"power_report: FAIL {error}")
        return 1

    # Write the JSON and the tables
    os.makedirs(args.out_dir, exist_ok=True)
    json_path = os.path.join(args.out_dir, "power_report.json")
    with open(json_path, "w") as output:
        json.dump(result, output, indent=1)
    text_path = os.path.join(args.out_dir, "power_report.rst")
    with open(text_path, "w") as output:
        output.write(write_text(result))
    print(f"power_report: wrote {json_path} and {text_path}")
    for effect in result["model_effect"]:
        total = next(row for row in effect["rows"] if row["figure"] == "sustained_with_macros_mw")
        print(f"FIGURE model_effect_{effect['release'].replace('.', '_')}_mw {total['effect_mw']:.3f}")
    if result["saving"] is not None:
        print(f"FIGURE saving_signoff_mw {result['saving']['signoff_mw']:.3f}")
        print(f"FIGURE saving_model_part_mw {result['saving']['model_part_mw']:.3f}")
        print(f"FIGURE saving_signoff_model_part_mw {result['saving']['signoff_model_part_mw']:.3f}")
    print("power_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
