"""The hand-off SDC check rejects constraints that read another file or the sign-off's procedures untimed."""

import re
import subprocess
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "macro_sdc"
CASE_FILES = ["source_line.sdc", "mean_arrival.sdc"]


# The netlist, parasitics, library and sign-off records are empty stand-ins,
# which the timer would fail on, so no routed macro is needed.
def check(tmp_path, sdc):
    inputs = tmp_path / "inputs"
    records = inputs / "signoff" / "timing" / "func" / "slow_1p08V_125C"
    records.mkdir(parents=True)
    for name in ("olr_core.v", "olr_core_slow.spef", "cells.lib"):
        (inputs / name).write_text("")
    (records / "effective.sdc").write_text("")
    (records / "sta.tsv").write_text("")
    (inputs / "signoff" / "report.json").write_text("{}\n")
    command = ["python3", "scripts/check_macro_sdc.py", "--modes", "func", "--corner", "slow=slow_1p08V_125C",
               "--liberty", f"slow={inputs / 'cells.lib'}", "--netlist", str(inputs / "olr_core.v"),
               "--spef", str(inputs / "olr_core_CORNER.spef"), "--sdc", str(sdc),
               "--signoff", str(inputs / "signoff"), "--work", str(tmp_path / "work"),
               "--report", str(tmp_path / "sdc.rpt"), "--jobs", "1"]
    start = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr, time.monotonic() - start


@pytest.mark.parametrize("name", CASE_FILES)
def test_rejected_before_timing(tmp_path, name):
    case = CASES / name
    status, output, seconds = check(tmp_path, case.relative_to(ROOT))
    assert status == 1, output
    expected = re.findall(r"^# expect (.*)$", case.read_text(), re.M)
    assert expected
    for message in expected:
        assert f"FAIL: {message}" in output, output
    assert "check_macro_sdc: 2 faults" in output, output
    assert not (tmp_path / "work" / "func_slow" / "check.tcl").exists()
    assert "check_macro_sdc: 2 faults" in (tmp_path / "sdc.rpt").read_text()
    assert seconds < 30, seconds


# With the offending line written out the same stand-ins reach the timer,
# which fails on them, so the cases above were stopped by their text alone.
@pytest.mark.parametrize("name, line, written_out", [
    ("source_line.sdc", "source constraints/olr_core/clocks.sdc",
     "create_clock -name clk -period 9.435 [get_ports {clk}]"),
    ("mean_arrival.sdc", "set clk_outside [at_mean_arrival clk]",
     "set clk_outside {-clock [get_clocks {clk}]}"),
])
def test_written_out_line_reaches_the_timer(tmp_path, name, line, written_out):
    text = (CASES / name).read_text()
    assert text.count(f"\n{line}\n") == 1
    sdc = tmp_path / name
    sdc.write_text(text.replace(f"\n{line}\n", f"\n{written_out}\n"))
    status, output, _ = check(tmp_path, sdc)
    assert status == 1, output
    assert "not self-contained" not in output, output
    assert "FAIL: func slow: the timer " in output, output
    assert (tmp_path / "work" / "func_slow" / "check.tcl").exists()
    assert "check_macro_sdc: pass" not in output


def test_comment_lines_are_not_judged(tmp_path):
    text = (CASES / "source_line.sdc").read_text()
    sdc = tmp_path / "commented.sdc"
    sdc.write_text(text.replace("\nsource ", "\n# source "))
    status, output, _ = check(tmp_path, sdc)
    assert "reads another file" not in output, output
    assert (tmp_path / "work" / "func_slow" / "check.tcl").exists()
