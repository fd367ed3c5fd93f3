"""Timing exception check on copies of the constraints and the integration notes"""
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "check_exceptions.py")
SDC_FILES = ["kumasi_tsq_func.sdc", "kumasi_tsq_scan.sdc", "kumasi_tsq_common.sdc"]


@pytest.fixture
def copies(tmp_path):
    (tmp_path / "constraints").mkdir()
    (tmp_path / "doc").mkdir()
    for name in SDC_FILES:
        shutil.copy(os.path.join(ROOT, "constraints", name), tmp_path / "constraints" / name)
    shutil.copy(os.path.join(ROOT, "doc", "integration.rst"), tmp_path / "doc" / "integration.rst")
    return tmp_path


def run_check(folder, period="1250"):
    environment = {name: value for name, value in os.environ.items() if name != "CORE_PERIOD_PS"}
    if period is not None:
        environment["CORE_PERIOD_PS"] = period
    result = subprocess.run([sys.executable, SCRIPT,
                             "--sdc", f"func={folder}/constraints/kumasi_tsq_func.sdc",
                             "--sdc", f"scan={folder}/constraints/kumasi_tsq_scan.sdc",
                             "--doc", f"{folder}/doc/integration.rst"],
                            capture_output=True, text=True, timeout=60, env=environment)
    print(result.stdout, result.stderr)
    return result


def failures(result):
    return [line.strip() for line in result.stdout.splitlines() if line.strip().startswith("FAIL")]


def edit(path, old, new):
    text = path.read_text()
    assert old in text, f"{old!r} not in {path}"
    path.write_text(text.replace(old, new, 1))


def remove_row(path, opening):
    """Drop the table row whose first line starts with opening"""
    lines = path.read_text().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith(opening))
    end = start + 1
    while not lines[end].startswith("   * -") and lines[end].startswith("  "):
        end += 1
    path.write_text("\n".join(lines[:start] + lines[end:]))


def test_real_files_pass(copies):
    result = run_check(copies)
    assert result.returncode == 0
    assert "8 exceptions in mode func" in result.stdout
    assert "4 exceptions in mode scan" in result.stdout
    assert "not reading /opt/signoff/sdc.tcl" in result.stdout
    assert result.stdout.strip().splitlines()[-1].startswith("check-exceptions: PASS")


@pytest.mark.parametrize("period", ["1250", "1000"])
def test_period_of_each_grade_resolves(copies, period):
    result = run_check(copies, period)
    assert result.returncode == 0
    assert f"set_max_delay {period} -ignore_clock_latency -from {{rst_n rst_link_n rst_ring_n}}" in result.stdout


def test_period_unset_cannot_run(copies):
    result = run_check(copies, None)
    assert result.returncode == 2
    assert "cannot resolve the value of set_max_delay" in result.stdout.splitlines()[-1]


def test_row_with_literal_period_fails_other_grade(copies):
    edit(copies / "doc" / "integration.rst", "``set_max_delay $core_period -ignore_clock_latency`` from",
         "``set_max_delay 1250 -ignore_clock_latency`` from")
    assert run_check(copies, "1250").returncode == 0
    result = run_check(copies, "1000")
    assert result.returncode == 1
    assert any("set_max_delay 1000" in line and "has no table row" in line for line in failures(result))


def test_exception_without_row_fails(copies):
    with open(copies / "constraints" / "kumasi_tsq_func.sdc", "a") as sdc:
        sdc.write("\n# The divider sync pulse is held for two core cycles.\n"
                  "set_multicycle_path 2 -setup -from [get_ports div_sync]\n")
    result = run_check(copies)
    assert result.returncode == 1
    found = failures(result)
    assert len(found) == 1
    assert "func:" in found[0] and "set_multicycle_path 2 -setup -from div_sync has no table row" in found[0]


def test_exception_in_common_file_counts_in_both_modes(copies):
    with open(copies / "constraints" / "kumasi_tsq_common.sdc", "a") as sdc:
        sdc.write("\n# The divider sync input is static in both modes.\n"
                  "set_false_path -from [get_ports div_sync]\n")
    result = run_check(copies)
    assert result.returncode == 1
    found = failures(result)
    assert len(found) == 2
    assert any(line.startswith("FAIL func:") and "kumasi_tsq_common.sdc" in line for line in found)
    assert any(line.startswith("FAIL scan:") and "kumasi_tsq_common.sdc" in line for line in found)


def test_removed_row_fails(copies):
    remove_row(copies / "doc" / "integration.rst", "   * - ``set_case_analysis 1``")
    result = run_check(copies)
    assert result.returncode == 1
    found = failures(result)
    assert len(found) == 2
    assert all(line.startswith("FAIL scan:") and "set_case_analysis 1" in line for line in found)
    assert any("scan_en" in line for line in found) and any("test_mode" in line for line in found)


def test_row_without_exception_fails(copies):
    edit(copies / "constraints" / "kumasi_tsq_scan.sdc",
         "set_max_delay $core_period -ignore_clock_latency -from $reset_inputs\n", "")
    result = run_check(copies)
    assert result.returncode == 1
    found = failures(result)
    assert len(found) == 3
    assert all(line.startswith("FAIL table row 3") and "in scan, which no SDC of that mode holds" in line
               for line in found)


def test_row_without_reason_fails(copies):
    edit(copies / "doc" / "integration.rst",
         "     - The clock muxes select the functional clocks and the scan flops capture.", "     -")
    result = run_check(copies)
    assert result.returncode == 1
    assert failures(result) == ["FAIL table row 1 (``set_case_analysis 0`` on ``test_mode`` and ``scan_en``) has no reason"]


def test_exception_without_comment_fails(copies):
    edit(copies / "constraints" / "kumasi_tsq_func.sdc",
         "# A synchronizer's first stage has no hold relation to the reset input.\n", "")
    result = run_check(copies)
    assert result.returncode == 1
    found = failures(result)
    assert len(found) == 1
    assert "set_false_path -hold -from {rst_n rst_link_n rst_ring_n} has no comment above it" in found[0]


def test_grouping_does_not_matter(copies):
    edit(copies / "constraints" / "kumasi_tsq_func.sdc",
         "set_max_delay $core_period -ignore_clock_latency -from $reset_inputs\n",
         "set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n rst_link_n}]\n\n"
         "# The ring reset is bounded in the same way.\n"
         "set_max_delay 1250.0 -from [get_ports rst_ring_n] -ignore_clock_latency\n")
    result = run_check(copies)
    assert result.returncode == 0
    assert "9 exceptions in mode func" in result.stdout


@pytest.mark.parametrize("missing", ["constraints/kumasi_tsq_common.sdc", "constraints/kumasi_tsq_scan.sdc",
                                     "doc/integration.rst"])
def test_missing_file_cannot_run(copies, missing):
    os.remove(copies / missing)
    result = run_check(copies)
    assert result.returncode == 2
    assert "check-exceptions: FAIL, cannot run: no file" in result.stdout
    assert os.path.basename(missing) in result.stdout.splitlines()[-1]


def test_exception_in_loop_cannot_run(copies):
    with open(copies / "constraints" / "kumasi_tsq_func.sdc", "a") as sdc:
        sdc.write("\n# Each sync input is static.\nforeach port {div_sync test_mode} {\n"
                  "    set_false_path -from [get_ports $port]\n}\n")
    result = run_check(copies)
    assert result.returncode == 2
    assert "set_false_path inside foreach" in result.stdout
