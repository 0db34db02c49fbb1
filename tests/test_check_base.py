import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "base"


def make_case(tmp_path, fault, date="2001,2,3,4,5,6"):
    layout = tmp_path / f"{fault}.gds"
    subprocess.run([sys.executable, str(CASES / "make_case.py"), "--output", str(layout),
                    "--fault", fault, "--date", date], check=True)
    return layout


def check_base(def_file, gds_file, report=None):
    command = [sys.executable, str(ROOT / "scripts" / "check_base.py"), "--def", str(def_file),
               "--gds", str(gds_file), "--expected", str(CASES / "expected.txt"), "--layers", ""]
    if report:
        command += ["--report", str(report)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_other_dates_pass(tmp_path):
    layout = make_case(tmp_path, "none")
    (tmp_path / "written").mkdir()
    assert layout.read_bytes() != make_case(tmp_path / "written", "none", "2000,1,1,0,0,0").read_bytes()
    report = tmp_path / "base.rpt"
    status, output = check_base(CASES / "good.def", layout, report)
    assert status == 0, output
    assert "PASS" in output
    assert report.read_text().count("  equal  ") == 7


@pytest.mark.parametrize("fault, message", [
    ("moved_shape", "10/0 different"),
    ("lost_layer", "10/25 missing"),
    ("added_layer", "30/0 extra"),
    ("moved_reference", "references different"),
    ("cut_off", "runs past the stream"),
])
def test_layout_faults_fail(tmp_path, fault, message):
    status, output = check_base(CASES / "good.def", make_case(tmp_path, fault))
    assert status == 1, output
    assert "FAIL" in output and message in output, output


def test_changed_def_byte_fails(tmp_path):
    changed = CASES / "moved_wire.def"
    assert len(changed.read_bytes()) == len((CASES / "good.def").read_bytes())
    status, output = check_base(changed, make_case(tmp_path, "none"))
    assert status == 1, output
    assert "def different" in output, output


@pytest.mark.parametrize("missing", ["def", "gds"])
def test_missing_file_fails(tmp_path, missing):
    def_file = tmp_path / "absent.def" if missing == "def" else CASES / "good.def"
    gds_file = tmp_path / "absent.gds" if missing == "gds" else make_case(tmp_path, "none")
    status, output = check_base(def_file, gds_file)
    assert status == 1, output
    assert "is missing" in output, output
