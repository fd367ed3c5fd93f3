"""Reset value and net change checks of the metal-only patch against small good and bad inputs"""
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def platform():
    assert "FLOW_HOME" in os.environ, "FLOW_HOME must name the flow folder with platforms/asap7"
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *map(str, args)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result


# A reset register, and a two-bit bus that loads 0 into bit 0 and 1 into bit 1 in reset
NETLIST = """module top (clk, x);
  input clk;
  input x;
  wire rst_n, rst, d0, d1, q0, q1, d_reset;
  DFFHQNx1_ASAP7_75t_R \\u_clocks/core_rst$_DFF_P_  (.CLK(clk), .D(d_reset), .QN(rst_n));
  INVx1_ASAP7_75t_R inverter (.A(rst_n), .Y(rst));
  INVx1_ASAP7_75t_R loop (.A(x), .Y(d_reset));
  NOR2x1_ASAP7_75t_R clear (.A(rst), .B(x), .Y(d0));
  AO22x1_ASAP7_75t_R set (.A1(rst), .A2(rst), .B1(x), .B2(x), .Y(d1));
  DFFHQNx1_ASAP7_75t_R \\u_config/bus[0]$_DFF_P_  (.CLK(clk), .D(d0), .QN(q0));
  DFFHQNx1_ASAP7_75t_R \\u_config/bus[1]$_DFF_P_  (.CLK(clk), .D(d1), .QN(q1));
endmodule
"""


def reset_values(tmp_path, text, *expect, reset="u_clocks/core_rst"):
    path = tmp_path / "netlist.v"
    path.write_text(text)
    lefs = [os.path.join(platform(), "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    return run("reset_values.py", "--netlist", path, "--lef", *lefs, "--lib-dir",
               os.path.join(platform(), "lib", "NLDM"), "--reset", reset, "--expect", *expect)


def test_reset_value_passes(tmp_path):
    result = reset_values(tmp_path, NETLIST, "u_config/bus=2")
    assert result.returncode == 0 and "PASS u_config/bus loads 2" in result.stdout


def test_reset_value_wrong_fails(tmp_path):
    result = reset_values(tmp_path, NETLIST, "u_config/bus=1")
    assert result.returncode == 1 and "FAIL u_config/bus loads 2 in reset, expected 1" in result.stdout


def test_reset_value_not_constant_fails(tmp_path):
    text = NETLIST.replace(".A(rst), .B(x), .Y(d0)", ".A(q1), .B(x), .Y(d0)")
    result = reset_values(tmp_path, text, "u_config/bus=2")
    assert result.returncode == 1 and "does not load a constant" in result.stdout


def test_reset_value_missing_register_fails(tmp_path):
    result = reset_values(tmp_path, NETLIST, "u_config/bus=2", reset="u_clocks/other")
    assert result.returncode == 1 and "no register u_clocks/other" in result.stdout


def test_reset_value_missing_bus_fails(tmp_path):
    result = reset_values(tmp_path, NETLIST, "u_config/other=0")
    assert result.returncode == 1 and "has bits []" in result.stdout


START = """NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 300 * ) VIA23
      NEW M3 ( 300 200 ) ( * 400 ) ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 500 200 ) ( 700 * ) ;
    - c ( u5 Y ) ( u6 A ) + USE SIGNAL
      + ROUTED M5 ( 500 900 ) ( 700 * ) ;
END NETS
"""


def net_changes(tmp_path, final, touched="a\n", moved="", layers=("M1", "V1", "M2", "V2", "M3")):
    (tmp_path / "start.def").write_text(START)
    (tmp_path / "final.def").write_text(final)
    (tmp_path / "touched.txt").write_text(touched)
    (tmp_path / "moved.txt").write_text("# moved nets\n" + moved)
    return run("net_changes.py", "--start", tmp_path / "start.def", "--final", tmp_path / "final.def",
               "--touched", tmp_path / "touched.txt", "--moved", tmp_path / "moved.txt",
               "--layers", *layers, "--out", tmp_path / "changes.tsv")


def test_net_change_touched_passes(tmp_path):
    final = START.replace("( * 400 )", "( * 500 )")
    result = net_changes(tmp_path, final)
    assert result.returncode == 0 and "a (touched)" in result.stdout


def test_net_change_untouched_fails(tmp_path):
    final = START.replace("( 700 * ) ;\n    - c", "( 800 * ) ;\n    - c")
    result = net_changes(tmp_path, final)
    assert result.returncode == 1 and "b changed and the patch did not touch it" in result.stdout


def test_net_change_listed_move_passes(tmp_path):
    final = START.replace("( 700 * ) ;\n    - c", "( 800 * ) ;\n    - c")
    result = net_changes(tmp_path, final, moved="b the router moved it\n")
    assert result.returncode == 0 and "b (moved)" in result.stdout


def test_net_change_move_without_reason_fails(tmp_path):
    result = net_changes(tmp_path, START, moved="b\n")
    assert result.returncode == 1 and "gives no reason for b" in result.stdout


def test_net_change_listed_move_unchanged_fails(tmp_path):
    result = net_changes(tmp_path, START, moved="b the router moved it\n")
    assert result.returncode == 1 and "names nets that did not change" in result.stdout


def test_net_change_frozen_layer_fails(tmp_path):
    final = START.replace("( 500 900 ) ( 700 * )", "( 500 900 ) ( 800 * )")
    result = net_changes(tmp_path, final, touched="c\n")
    assert result.returncode == 1 and "c changed on M5" in result.stdout


def test_net_change_via_counts_both_metals(tmp_path):
    final = START.replace("( 300 * ) VIA23", "( 300 * ) VIA34")
    result = net_changes(tmp_path, final)
    assert result.returncode == 1 and "a changed on M4 V3" in result.stdout


def test_net_change_unread_line_fails(tmp_path):
    final = START.replace("+ ROUTED M2 ( 500 200 )", "+ FIXED M2 ( 500 200 )")
    result = net_changes(tmp_path, final)
    assert result.returncode == 1 and "unread line" in result.stdout


def test_net_change_removed_net_fails(tmp_path):
    final = START.split("    - c")[0] + "END NETS\n"
    result = net_changes(tmp_path, final)
    assert result.returncode == 1 and "removed nets" in result.stdout
