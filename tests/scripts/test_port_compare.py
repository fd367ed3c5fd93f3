"""Port timing windows against sign-off's slack, on small tables"""
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "port_compare.py")
CORNERS = {"slow": "SS", "fast": "FF"}
CORE_PERIOD = 1250

# Edge, bus, direction, clock and clock pin, reference register, cycle and setup budget in func. Scan
# times every bus against clk_core at its mean arrival.
BUSES = [
    ("link", "lnk_tx_word[*]", "output", "clk_link_fwd", "clk_link_out", "clk_link_out", 2500, 1000),
    ("link", "lnk_rx_word[*]", "input", "clk_link_fwd", "clk_link_out", "clk_link_out", 2500, 1000),
    ("packet", "pkt_desc_id[*]", "input", "clk_pkt", "clk_core", "u_pkt_out/data[4]/CLK", 5000, 2250),
    ("packet", "pkt_res_data[*]", "output", "clk_pkt", "clk_core", "u_pkt_out/data[4]/CLK", 5000, 2500),
    ("south", "div_sync", "input", "clk_core", "clk_core", "u_builder/table[1]/CLK", CORE_PERIOD, 500),
]
SCAN_REFERENCE = "u_tag_alloc/stamp[9]/CLK"
BITS = 2

# Early and late arrival of each reference register, and the spread of a generated clock at its
# source, by corner
ARRIVALS = {"slow": (292.0, 344.0), "fast": (193.5, 225.5)}
SPREADS = {"clk_pkt": {"slow": 18.9, "fast": 11.8}}
UNCERTAINTY = {"setup": 37.5, "hold": 10.0}


def bus_setting(bus, mode):
    edge, name, direction, clock, anchor, reference, cycle, budget = bus
    if mode == "scan":
        clock, anchor, reference, cycle, budget = "clk_core", "clk_core", SCAN_REFERENCE, 10000, 500
    return edge, name, direction, clock, anchor, reference, cycle, budget


def ports(name):
    return [name.replace("[*]", f"[{bit}]") for bit in range(BITS)] if name.endswith("[*]") else [name]


def other_end(port):
    return f"u_regs/{port.replace('[', '_').replace(']', '')}/" + ("D" if "_rx_" in port or "desc" in port
                                                                   or port == "div_sync" else "CLK")


def window_slack(direction, check, cycle, budget, figure, pinned, early, late, spread):
    uncertainty = UNCERTAINTY[check]
    if pinned:
        if check == "setup":
            return cycle - budget - uncertainty - figure
        return (figure if direction == "output" else -figure) + budget - uncertainty
    if direction == "output":
        if check == "setup":
            return cycle - budget - uncertainty + late - figure
        return figure + budget - early - uncertainty
    if check == "setup":
        return cycle - budget - uncertainty - figure - late + spread
    return early + budget - figure - uncertainty + spread


def write_case(folder, shift=None, drop=None, table_lines=None):
    """Tables in folder/layout, sign-off outputs in folder/signoff and arrivals in folder/arrivals.
    shift moves sign-off's slack of one (corner, mode, check, port) by its value in ps, and drop
    leaves that pin's slack line out."""
    layout, signoff, arrivals = folder / "layout", folder / "signoff", folder / "arrivals"
    for path in (layout, signoff, arrivals):
        path.mkdir(exist_ok=True)
    shift = shift or {}
    for corner, label in CORNERS.items():
        early, late = ARRIVALS[corner]
        for mode in ("func", "scan"):
            rows, pins, slacks, delays, references = [], [], [], [], {}
            for bus in BUSES:
                edge, name, direction, clock, anchor, reference, cycle, budget = bus_setting(bus, mode)
                pinned = reference == anchor
                spread = SPREADS.get(clock, {}).get(corner, 0.0)
                if not pinned:
                    references[(clock, reference)] = spread
                for check in ("setup", "hold"):
                    external = budget if check == "setup" else 0
                    figures = []
                    for bit, port in enumerate(ports(name)):
                        figure = 200.0 + 10 * bit + (50 if corner == "slow" else 0)
                        figures.append((figure, port))
                        other = other_end(port)
                        pins.append(f"pin\t{mode}\t{corner}\t{check}\t{port}\t{other}\t{figure:.3f}\t0.000"
                                    f"\t{UNCERTAINTY[check]:.3f}\t{spread:.3f}")
                        slack = window_slack(direction, check, cycle, external, figure, pinned, early, late, spread)
                        key = (corner, mode, check, port)
                        if key == drop:
                            continue
                        slack += shift.get(key, 0.0)
                        end, start = (port, other) if direction == "output" else (other, port)
                        role = f"output {check}" if direction == "output" else check
                        side = "max" if check == "setup" else "min"
                        slacks.append(f"slack\t{side}\t{role}\t{int(direction == 'output')}\t{slack / 1000:.6f}"
                                      f"\t{end}\t{start}")
                        option = "" if pinned else f" -reference_pin [get_pins {{{reference}}}]"
                        delays.append(f"set_{direction}_delay {external / 1000:.6f} -clock [get_clocks {{{clock}}}] "
                                      f"-{side} -add_delay{option} [get_ports {{{port}}}]")
                    worst = min(figures) if direction == "output" and check == "hold" else max(figures)
                    rows.append("\t".join(["row", edge, name, direction, str(len(figures)), mode, corner, check,
                                           "timed", f"{worst[0]:.3f}", f"{external:.3f}", f"{cycle:.3f}",
                                           f"{UNCERTAINTY[check]:.3f}", clock, anchor, reference, "330.000",
                                           "100.000", worst[1], other_end(worst[1]), str(len(figures))]))

            # Tables as the timing sessions write them
            spef = f"{signoff}/parasitics/{label}.spef"
            text = [f"run\t{corner}\t{mode}\t/run/final/kumasi_tsq.v\t{spef}\t/src/constraints/kumasi_tsq_{mode}.sdc",
                    *pins, *rows, f"end\t{len(rows)}\t{len(pins)}"]
            if table_lines is not None and (corner, mode) in table_lines:
                text = table_lines[(corner, mode)](text)
            if text is not None:
                (layout / f"port_timing_{corner}_{mode}.tsv").write_text("\n".join(text) + "\n")

            # Sign-off's facts and effective constraints of the session
            period = CORE_PERIOD if mode == "func" else 10000
            timing = signoff / "timing" / mode / label
            timing.mkdir(parents=True, exist_ok=True)
            middle = (early + late) / 2000
            setup = [line for line in slacks if line.startswith("slack\tmax")]
            hold = [line for line in slacks if line.startswith("slack\tmin")]
            facts = [f"clock\tclk_core\t{period / 1000:.6f}\t\tclk_core", *setup, "worst\tmax\t0.063506",
                     *hold, "worst\tmin\t0.037289",
                     *[f"reference\t{clock}\t{pin}\t{middle:.6f}" for clock, pin in sorted(references)], "end"]
            (timing / "sta.tsv").write_text("\n".join(facts) + "\n")
            (timing / "effective.sdc").write_text("\n".join(["set_units -time ns", *delays]) + "\n")

            # Reference arrivals as the OpenSTA sessions write them
            lines = [f"arrival\t{mode}\t{corner}\t{clock}\t{pin}\t{early:.4f}\t{late:.4f}\t"
                     f"{'u_clocks/mux/Y' if spread else '-'}\t{spread:.4f}"
                     for (clock, pin), spread in sorted(references.items())]
            lines.append(f"end\t{len(lines)}")
            (arrivals / f"port_compare_{corner}_{mode}.tsv").write_text("\n".join(lines) + "\n")
    return layout, signoff, arrivals


def run(layout, signoff, arrivals, period=CORE_PERIOD):
    paths = [str(arrivals / f"port_compare_{corner}_{mode}.tsv") for corner in CORNERS for mode in ("func", "scan")]
    result = subprocess.run([sys.executable, SCRIPT, "--layout-dir", str(layout), "--signoff-dir", str(signoff),
                             "--arrivals", *paths, "--pins", str(layout / "port_compare.tsv")],
                            capture_output=True, text=True, timeout=60,
                            env=dict(os.environ, CORE_PERIOD_PS=str(period)))
    print(result.stdout, result.stderr)
    return result


# Pins of one mode, corner and check: two bits of each bus but div_sync
PINS = 2 * (BITS * 4 + 1)
EVERY_PIN = 4 * PINS


def test_matching_windows_pass(tmp_path):
    print("port compare test: windows that imply sign-off's slack at both corners and in both modes")
    result = run(*write_case(tmp_path))
    assert result.returncode == 0
    assert f"port compare: {EVERY_PIN} pins compared, 0 left out" in result.stdout
    assert result.stdout.rstrip().endswith(f"port compare: PASS, {EVERY_PIN} pins within 1 ps")
    assert (tmp_path / "layout" / "port_compare.tsv").read_text().count("\n") == EVERY_PIN + 1


def test_slack_off_by_two_fails(tmp_path):
    print("port compare test: sign-off's FF scan hold slack of pkt_desc_id[1] 2 ps above the window's")
    result = run(*write_case(tmp_path, shift={("fast", "scan", "hold", "pkt_desc_id[1]"): 2.0}))
    assert result.returncode == 1
    assert (f"port compare: FAIL 1 of {EVERY_PIN} pins differ from sign-off by more than 1 ps, largest "
            f"-2.000 ps (pkt_desc_id[1] scan hold at FF)") in result.stdout


def test_slack_off_by_half_passes(tmp_path):
    print("port compare test: sign-off's SS func setup slack of lnk_tx_word[0] 0.5 ps below the window's")
    result = run(*write_case(tmp_path, shift={("slow", "func", "setup", "lnk_tx_word[0]"): -0.5}))
    assert result.returncode == 0
    assert "port compare: largest difference +0.500 ps (lnk_tx_word[0] func setup at SS)" in result.stdout


def test_missing_table_fails(tmp_path):
    print("port compare test: no SS scan table")
    layout, signoff, arrivals = write_case(tmp_path, table_lines={("slow", "scan"): lambda text: None})
    result = run(layout, signoff, arrivals)
    assert result.returncode == 1
    assert f"port compare: FAIL no table {layout / 'port_timing_slow_scan.tsv'}" in result.stdout


def test_unparsed_table_line_fails(tmp_path):
    print("port compare test: a line of another kind in the FF func table")
    layout, signoff, arrivals = write_case(
        tmp_path, table_lines={("fast", "func"): lambda text: text[:3] + ["window\tlnk_tx_word[0]\t12.0"] + text[3:]})
    result = run(layout, signoff, arrivals)
    assert result.returncode == 1
    assert "port compare: FAIL" in result.stdout and "line 4 is not a whole row" in result.stdout


def test_pin_with_a_word_for_a_figure_fails(tmp_path):
    print("port compare test: a pin line whose figure is not a number")
    layout, signoff, arrivals = write_case(
        tmp_path, table_lines={("slow", "func"): lambda text: [text[0], text[1].replace("\t250.000\t", "\tlate\t")]
                               + text[2:]})
    result = run(layout, signoff, arrivals)
    assert result.returncode == 1
    assert "line 2 has a pin field that is not a number" in result.stdout


def test_unparsed_signoff_line_fails(tmp_path):
    print("port compare test: a slack line of sign-off cut short")
    layout, signoff, arrivals = write_case(tmp_path)
    facts = signoff / "timing" / "func" / "FF" / "sta.tsv"
    lines = facts.read_text().splitlines()
    lines[1] = lines[1].rsplit("\t", 1)[0]
    facts.write_text("\n".join(lines) + "\n")
    result = run(layout, signoff, arrivals)
    assert result.returncode == 1
    assert f"port compare: FAIL {facts} line 2 is not a slack line that can be read" in result.stdout


def test_pin_that_signoff_does_not_report_fails(tmp_path):
    print("port compare test: sign-off reports no SS func hold path to pkt_res_data[1]")
    result = run(*write_case(tmp_path, drop=("slow", "func", "hold", "pkt_res_data[1]")))
    assert result.returncode == 1
    assert "port compare: FAIL sign-off reports no func hold path to pkt_res_data[1] at SS" in result.stdout


def test_missing_signoff_folder_fails(tmp_path):
    print("port compare test: the sign-off folder is not there")
    layout, signoff, arrivals = write_case(tmp_path)
    result = run(layout, tmp_path / "signoff-gone", arrivals)
    assert result.returncode == 1
    assert f"port compare: FAIL there is no sign-off folder {tmp_path / 'signoff-gone'}" in result.stdout


def test_missing_report_section_fails(tmp_path):
    print("port compare test: sign-off's FF scan facts without their hold section")
    layout, signoff, arrivals = write_case(tmp_path)
    facts = signoff / "timing" / "scan" / "FF" / "sta.tsv"
    facts.write_text("".join(line for line in facts.read_text().splitlines(keepends=True)
                             if not line.startswith(("slack\tmin", "worst\tmin"))))
    result = run(layout, signoff, arrivals)
    assert result.returncode == 1
    assert f"port compare: FAIL {facts} has no slack min, worst min section" in result.stdout


def test_missing_arrival_fails(tmp_path):
    print("port compare test: no SS func arrival of clk_pkt at its reference register")
    layout, signoff, arrivals = write_case(tmp_path)
    path = arrivals / "port_compare_slow_func.tsv"
    path.write_text("".join(line for line in path.read_text().splitlines(keepends=True) if "clk_pkt" not in line))
    result = run(layout, signoff, arrivals)
    assert result.returncode == 1
    assert "port compare: FAIL no SS func arrival of clk_pkt at u_pkt_out/data[4]/CLK" in result.stdout


def test_other_core_period_fails(tmp_path):
    print("port compare test: CORE_PERIOD_PS of the 1 GHz grade against tables of the 800 MHz grade")
    result = run(*write_case(tmp_path), period=1000)
    assert result.returncode == 1
    assert "port compare: FAIL the tables time clk_core with a cycle of 1250 ps, not CORE_PERIOD_PS 1000 ps" \
        in result.stdout


def test_input_path_kept_for_another_start_is_left_out(tmp_path):
    print("port compare test: sign-off keeps a path from another port to the endpoint of lnk_rx_word[1]")
    layout, signoff, arrivals = write_case(tmp_path)
    facts = signoff / "timing" / "func" / "SS" / "sta.tsv"
    facts.write_text(facts.read_text().replace("\tu_regs/lnk_rx_word_1/D\tlnk_rx_word[1]\n",
                                               "\tu_regs/lnk_rx_word_1/D\tu_regs/other/CLK\n"))
    result = run(layout, signoff, arrivals)
    assert result.returncode == 0
    assert f"port compare: {EVERY_PIN - 2} pins compared, 2 left out" in result.stdout
    assert f"port compare: PASS, {EVERY_PIN - 2} pins within 1 ps" in result.stdout


def test_session_off_sign_off_fails(tmp_path):
    print("port compare test: the FF scan session has the reference register 0.5 ps later than sign-off")
    layout, signoff, arrivals = write_case(tmp_path)
    path = arrivals / "port_compare_fast_scan.tsv"
    path.write_text(path.read_text().replace("\t193.5000\t225.5000\t", "\t194.0000\t226.0000\t"))
    result = run(layout, signoff, arrivals)
    assert result.returncode == 1
    assert (f"port compare: FAIL the FF scan session has clk_core at {SCAN_REFERENCE} at 210.000 ps, sign-off at "
            f"209.500 ps") in result.stdout


def test_no_pin_compared_fails(tmp_path):
    print("port compare test: every path that sign-off keeps starts somewhere else")
    layout, signoff, arrivals = write_case(tmp_path)
    for facts in signoff.glob("timing/*/*/sta.tsv"):
        facts.write_text("".join(line.rsplit("\t", 1)[0] + "\tu_regs/other/CLK\n" if line.startswith("slack") else line
                                 for line in facts.read_text().splitlines(keepends=True)))
    result = run(layout, signoff, arrivals)
    assert result.returncode == 1
    assert f"port compare: 0 pins compared, {EVERY_PIN} left out" in result.stdout
    assert "port compare: FAIL no pin was compared" in result.stdout
