"""The hard macro's own checks fail each small bad case for its own fault, and pass the good ones; the cases
that need the macro's layout run under make macro_own_check_faults."""

import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "macro_checks"


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def make(target, tmp_path, **variables):
    command = ["make", "--no-print-directory", target, f"MACRO_CHECK_DIR={tmp_path}"]
    command += [f"{name}={value}" for name, value in variables.items()]
    return run(command)


@pytest.mark.parametrize("target", [
    "macro_check_utilization_fault",
    "macro_check_hold_buffers_fault",
    "macro_check_clock_tree_fault",
    "macro_check_density_fault",
])
def test_bad_case_fails(tmp_path, target):
    status, output = make(target, tmp_path)
    assert status == 0, output
    assert "failed as expected" in output, output


def test_clock_tree_from_the_pin(tmp_path):
    status, output = make("macro_check_clock_tree", tmp_path, MACRO_CHECK_DEF=CASES / "clock_built.def",
                          MACRO_CHECK_SDC=CASES / "clock.sdc", MACRO_CHECK_SPEF="")
    assert status == 0, output
    for corner in ("slow", "typical", "fast"):
        report = (tmp_path / f"clock_tree_{corner}.rpt").read_text()
        assert "limit 2.5 ns" in report and "check_clock_tree: pass" in report, report
    assert "check_macro_clocks: pass" in output


def test_top_metal(tmp_path):
    layout = tmp_path / "clean.gds"
    status, output = run(["klayout", "-zz", "-r", str(CASES / "density_case.py"), "-rd", f"output={layout}"])
    assert status == 0, output
    status, output = make("macro_check_top_metal", tmp_path, MACRO_CHECK_GDS=layout)
    assert status == 0, output

    case = tmp_path / "box.txt"
    case.write_text("box 134 0 olr_core\ntext 133 0 olr_core cut\n")
    planted = tmp_path / "planted.gds"
    status, output = run(["klayout", "-zz", "-r", str(CASES / "plant_shapes.py"), "-rd", f"input={layout}",
                          "-rd", f"case={case}", "-rd", f"output={planted}"])
    assert status == 0, output
    status, output = make("macro_check_top_metal", tmp_path, MACRO_CHECK_GDS=planted)
    assert status != 0, output
    assert "FAIL: 1 shapes on TopMetal2 (134/0)" in output, output
    assert "FAIL: 1 shapes on TopVia2 (133/0)" in output, output


def test_missing_layout_fails(tmp_path):
    status, output = make("macro_check_top_metal", tmp_path, MACRO_CHECK_GDS=tmp_path / "none.gds")
    assert status != 0, output
