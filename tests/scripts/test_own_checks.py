"""Own checks against small good and bad inputs"""
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHAINS = 8
CHAIN_LENGTH = 5

# Ports of kumasi_tsq, as the benches connect them
INPUTS = [("clk_core", 1), ("rst_n", 1), ("rst_link_n", 1), ("div_sync", 1), ("test_mode", 1), ("scan_en", 1),
          ("scan_in", 8), ("pkt_desc_valid", 1), ("pkt_desc_fields", 512), ("pkt_desc_id", 24),
          ("pkt_desc_profile", 6), ("pkt_res_ready", 1), ("lnk_rx_valid", 1), ("lnk_rx_word", 128),
          ("clk_ring", 1), ("rst_ring_n", 1), ("ring_in_valid", 1), ("ring_in_data", 16)]
OUTPUTS = [("scan_out", 8), ("pkt_desc_ready", 1), ("pkt_res_valid", 1), ("pkt_res_data", 224),
           ("clk_link_out", 1), ("lnk_tx_valid", 1), ("lnk_tx_word", 384), ("ring_out_valid", 1),
           ("ring_out_data", 16)]


def tool_environment():
    """Simulator and power commands, which make sets from tools/tools.mk"""
    missing = [name for name in ("SIM_RUN", "SIM_ACTIVITY", "POWER_RUN") if not os.environ.get(name)]
    if missing:
        pytest.fail(f"{', '.join(missing)} not set: run these tests through make model-test")
    return os.environ


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *map(str, args)],
                            cwd=ROOT, capture_output=True, text=True, env=tool_environment(), timeout=300)
    print(result.stdout, result.stderr)
    return result


def declare(ports, direction):
    return [f"  {direction} {'' if width == 1 else f'[{width - 1}:0] '}{name};" for name, width in ports]


def netlist(body, tied_outputs):
    """A kumasi_tsq netlist with the given cells; the listed outputs are tied low bit by bit"""
    names = [name for name, _ in INPUTS + OUTPUTS]
    lines = [f"module kumasi_tsq ({', '.join(names)});"] + declare(INPUTS, "input") + declare(OUTPUTS, "output")
    lines += body
    count = 0
    for name, width in OUTPUTS:
        if name not in tied_outputs:
            continue
        for bit in range(width):
            target = name if width == 1 else f"{name}[{bit}]"
            lines.append(f"  TIELOx1_ASAP7_75t_R tie_{count} (.L({target}));")
            count += 1
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def scan_body(cut_chain=None):
    """Eight chains of scan flops with a buffer at each end; one chain may be cut in the middle"""
    body = []
    for chain in range(CHAINS):
        body.append(f"  wire [{CHAIN_LENGTH}:0] chain{chain};")
        body.append(f"  BUFx2_ASAP7_75t_R in{chain} (.A(scan_in[{chain}]), .Y(chain{chain}[0]));")
        for flop in range(CHAIN_LENGTH):
            source = f"chain{chain}[{flop}]"
            if chain == cut_chain and flop == CHAIN_LENGTH // 2:
                body.append(f"  TIELOx1_ASAP7_75t_R cut_tie{chain} (.L(cut{chain}));")
                source = f"cut{chain}"
            body.append(f"  SDFHx1_ASAP7_75t_R flop{chain}_{flop} (.CLK(clk_core), .D(1'b0), .SE(scan_en), "
                        f".SI({source}), .QN(chain{chain}[{flop + 1}]));")
        body.append(f"  BUFx2_ASAP7_75t_R out{chain} (.A(chain{chain}[{CHAIN_LENGTH}]), .Y(scan_out[{chain}]));")
    return body


def write(path, text):
    path.write_text(text)
    return path


# Scan shift

def test_scan_shift_passes_intact_chains(tmp_path):
    design = write(tmp_path / "good.v", netlist(scan_body(), [name for name, _ in OUTPUTS if name != "scan_out"]))
    result = run("scan_shift.py", "--netlist", design, "--out-dir", tmp_path / "run", "--pattern", 32)
    assert result.returncode == 0
    assert f"chain 7 length {CHAIN_LENGTH}, inverting" in result.stdout


def test_scan_shift_fails_on_a_cut_chain(tmp_path):
    design = write(tmp_path / "cut.v", netlist(scan_body(cut_chain=3),
                                               [name for name, _ in OUTPUTS if name != "scan_out"]))
    result = run("scan_shift.py", "--netlist", design, "--out-dir", tmp_path / "run", "--pattern", 32)
    assert result.returncode == 1
    assert "chain 3 FAIL pattern not seen" in result.stdout


def test_scan_shift_fails_without_a_netlist(tmp_path):
    result = run("scan_shift.py", "--netlist", tmp_path / "missing.v", "--out-dir", tmp_path / "run")
    assert result.returncode == 1
    assert "FAIL no netlist" in result.stdout


# Four-state reset

def test_reset_x_passes_known_outputs(tmp_path):
    design = write(tmp_path / "tied.v", netlist([], [name for name, _ in OUTPUTS]))
    result = run("reset_x.py", "--netlist", design, "--no-rtl", "--out-dir", tmp_path / "run", "--cycles", 100)
    assert result.returncode == 0
    assert "reset_x: netlist: PASS" in result.stdout


def test_reset_x_fails_on_an_unknown_output(tmp_path):
    body = ["  wire ready_n;",
            "  DFFHQNx1_ASAP7_75t_R ready_q (.CLK(clk_core), .D(ready_n), .QN(ready_n));",
            "  BUFx2_ASAP7_75t_R ready_out (.A(ready_n), .Y(pkt_desc_ready));"]
    design = write(tmp_path / "unreset.v", netlist(body, [name for name, _ in OUTPUTS if name != "pkt_desc_ready"]))
    result = run("reset_x.py", "--netlist", design, "--no-rtl", "--out-dir", tmp_path / "run", "--cycles", 100)
    assert result.returncode == 1
    assert "unknown pkt_desc_ready" in result.stdout


# Idle power

POWER_FLOPS = 16


def power_design():
    """Flops behind a clock gate, each driving an inverter"""
    lines = ["module toggles (clk, enable, d, q);", "  input clk;", "  input enable;",
             f"  input [{POWER_FLOPS - 1}:0] d;", f"  output [{POWER_FLOPS - 1}:0] q;",
             f"  wire [{POWER_FLOPS - 1}:0] n;", "  wire gclk;", "  wire low;",
             "  TIELOx1_ASAP7_75t_R tie (.L(low));",
             "  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(low), .GCLK(gclk));"]
    for bit in range(POWER_FLOPS):
        lines.append(f"  SDFHx1_ASAP7_75t_R r{bit} (.CLK(gclk), .D(d[{bit}]), .SE(low), .SI(low), .QN(n[{bit}]));")
        lines.append(f"  INVx1_ASAP7_75t_R i{bit} (.A(n[{bit}]), .Y(q[{bit}]));")
    return "\n".join(lines + ["endmodule"]) + "\n"


def saif(duration_ps, clock_toggles, data_toggles):
    """Activity of the small design: the gated clock and every data net with the given toggle counts"""
    nets = [("clk", 2 * duration_ps // 1250), ("enable", 0), ("low", 0), ("gclk", clock_toggles)]
    nets += [(f"{name}\\[{bit}\\]", data_toggles) for name in ("d", "n", "q") for bit in range(POWER_FLOPS)]
    rows = [f"({name} (T0 {duration_ps // 2}) (T1 {duration_ps - duration_ps // 2}) (TX 0) (TC {toggles}))"
            for name, toggles in nets]
    return "\n".join(["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
                      "(TIMESCALE 1 ps)", f"(DURATION {duration_ps})", "(INSTANCE tsq_tb", "(INSTANCE dut",
                      "(NET", *rows, ")", ")", ")", ")"]) + "\n"


def power_run(tmp_path, idle_clock, idle_data):
    design = write(tmp_path / "toggles.v", power_design())
    sdc = write(tmp_path / "toggles.sdc", "create_clock -name clk -period 1250 [get_ports clk]\n")
    cycles = 800
    sustained = write(tmp_path / "sustained.saif", saif(cycles * 1250, 2 * cycles, cycles // 2))
    idle = write(tmp_path / "idle.saif", saif(cycles * 1250, idle_clock * cycles, idle_data * cycles))
    return run("idle_power.py", "--netlist", design, "--top", "toggles", "--sdc", sdc,
               "--sustained-saif", sustained, "--idle-saif", idle, "--out-dir", tmp_path / "run")


def test_idle_power_passes_a_quiet_idle_window(tmp_path):
    result = power_run(tmp_path, idle_clock=0, idle_data=0)
    assert result.returncode == 0
    assert "FIGURE idle_ratio_pct" in result.stdout


def test_idle_power_fails_when_every_flop_toggles_in_idle(tmp_path):
    result = power_run(tmp_path, idle_clock=2, idle_data=1)
    assert result.returncode == 1
    assert "above 15.0%" in result.stdout


def test_idle_power_fails_without_a_layout(tmp_path):
    result = run("idle_power.py", "--netlist", write(tmp_path / "toggles.v", power_design()),
                 "--def", tmp_path / "missing.def", "--out-dir", tmp_path / "run")
    assert result.returncode == 1
    assert "FAIL no DEF" in result.stdout


# Threshold-voltage share

def vt_netlist(slvt, rvt):
    cells = [f"  INVx1_ASAP7_75t_SL s{i} (.A(a), .Y(y{i}));" for i in range(slvt)]
    cells += [f"  INVx1_ASAP7_75t_R r{i} (.A(a), .Y(z{i}));" for i in range(rvt)]
    return "module mix (a);\n  input a;\n" + "\n".join(cells) + "\nendmodule\n"


def test_vt_share_passes_a_low_slvt_netlist(tmp_path):
    result = run("vt_share.py", write(tmp_path / "low.v", vt_netlist(2, 18)))
    assert result.returncode == 0
    assert "FIGURE slvt_pct 10.00" in result.stdout


def test_vt_share_fails_an_slvt_heavy_netlist(tmp_path):
    result = run("vt_share.py", write(tmp_path / "heavy.v", vt_netlist(6, 14)))
    assert result.returncode == 1
    assert "FIGURE slvt_pct 30.00" in result.stdout


def test_vt_share_fails_without_a_netlist(tmp_path):
    result = run("vt_share.py", tmp_path / "missing.v")
    assert result.returncode != 0
