"""The top layer check passes TopMetal1 wire inside the corridor above the north pins and fails it elsewhere."""

import importlib.util
import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "top_layer"


def check(def_file):
    environment = dict(os.environ, FLOW_VARIANT="flow/macro")
    result = subprocess.run(["python3", "scripts/check_top_layer.py", "--def", str(def_file),
                             "--settings", "flow/settings.tcl"],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_good_case_passes():
    status, output = check(CASES / "good.def")
    assert status == 0, output
    assert "TopMetal1 corridor (300.000, 260.000) to (720.000, 700.000) um above 18 pins" in output
    assert "signal and clock wire on TopMetal1: 847.000 um on 2 nets in the corridor, 0.000 um on 0 nets" in output
    assert output.rstrip().endswith("check_top_layer: pass")


@pytest.mark.parametrize("case", sorted(CASES.glob("bad_*.def")), ids=lambda path: path.stem)
def test_bad_case_fails(case):
    status, output = check(case)
    assert status == 1, output
    expected = re.findall(r"^# expect (.*)$", case.read_text(), re.M)
    assert expected
    for message in expected:
        assert message in output
    assert "check_top_layer: pass" not in output


# the wire's end carries half the 1.64 um width, and the corridor ends at
# x 720 um and y 260 um
@pytest.mark.parametrize("old, new, passes", [
    ("( 718000 * )", "( 719180 * )", True),
    ("( 718000 * )", "( 719200 * )", False),
    ("( * 261000 )", "( * 260820 )", True),
    ("( * 261000 )", "( * 260800 )", False),
])
def test_corridor_edge(tmp_path, old, new, passes):
    layout = (CASES / "good.def").read_text()
    assert layout.count(old) == 1
    case = tmp_path / "edge.def"
    case.write_text(layout.replace(old, new))
    status, output = check(case)
    assert (status == 0) == passes, output
    if not passes:
        assert "lies outside the corridor" in output


def test_missing_layout(tmp_path):
    status, output = check(tmp_path / "absent.def")
    assert status != 0, output
    assert "check_top_layer: pass" not in output


def test_cases_match_their_generator(tmp_path):
    spec = importlib.util.spec_from_file_location("top_layer_cases", CASES / "make_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    module.HERE = tmp_path
    module.main()
    written = sorted(path.name for path in tmp_path.glob("*.def"))
    assert written == sorted(path.name for path in CASES.glob("*.def"))
    for name in written:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name
