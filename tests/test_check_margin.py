"""The margin check passes a macro whose pin nets keep to their entries, and fails wires elsewhere in the margin."""

import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "macro_margin"


def check(def_file):
    environment = dict(os.environ, FLOW_VARIANT="flow/macro")
    result = subprocess.run(["python3", "scripts/check_margin.py", "--def", str(def_file)], cwd=ROOT,
                            env=environment, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_case_passes():
    status, output = check(CASES / "good.def")
    assert status == 0, output
    assert "check_margin: of 5 routed signal nets, 3 reach outside the core with 5 wire segments, 2 vias and 0 patches" in output
    assert "longest segment outside the core: dsp_valid on Metal3" in output
    assert output.rstrip().endswith("check_margin: pass")


@pytest.mark.parametrize("case", sorted(CASES.glob("bad_*.def")), ids=lambda path: path.stem)
def test_bad_case_fails(case):
    status, output = check(case)
    assert status == 1, output
    expected = re.findall(r"^# expect (.*)$", case.read_text(), re.M)
    assert expected
    for message in expected:
        assert message in output


# the jog's via reaches 0.145 um above the jog, and the window ends 3 um above the pin's top edge at 100.1 um
@pytest.mark.parametrize("jog_y, passes", [(102950, True), (103000, False)])
def test_entry_window(tmp_path, jog_y, passes):
    layout = (CASES / "good.def").read_text().replace("101260", str(jog_y))
    case = tmp_path / "jog.def"
    case.write_text(layout)
    status, output = check(case)
    assert (status == 0) == passes, output
    if not passes:
        assert "FAIL: host_valid Metal3 via" in output


def test_routed_through_an_unknown_via(tmp_path):
    case = tmp_path / "unknown_via.def"
    case.write_text((CASES / "good.def").read_text().replace("( 170880 60060 ) Via2_YX", "( 170880 60060 ) ViaX"))
    status, output = check(case)
    assert status != 0 and "neither the LEF nor the DEF defines" in output, output


def test_missing_layout(tmp_path):
    status, output = check(tmp_path / "absent.def")
    assert status != 0, output
    assert "check_margin: pass" not in output


def test_fault_target():
    result = subprocess.run(["make", "--no-print-directory", "macro_check_margin_fault"], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    for case in CASES.glob("bad_*.def"):
        assert f"failed as expected: tests/cases/macro_margin/{case.name}" in result.stdout


def test_unrouted_layout(tmp_path):
    layout = (CASES / "good.def").read_text()
    start = layout.index("NETS 5 ;")
    case = tmp_path / "unrouted.def"
    case.write_text(layout[:start] + "NETS 0 ;\nEND NETS\nEND DESIGN\n")
    status, output = check(case)
    assert status == 1 and "FAIL: no signal net of the DEF is routed" in output, output
