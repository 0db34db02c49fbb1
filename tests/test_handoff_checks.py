"""The checks of the hand-off views pass the small good case and fail each bad one for its own fault."""

import hashlib
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "handoff"

sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(CASES))
import check_handoff_lef  # noqa: E402
import flow_settings  # noqa: E402
import make_cases  # noqa: E402


def check(target, tmp_path, **variables):
    command = ["make", "--no-print-directory", target, f"HANDOFF_CHECKS={tmp_path}"]
    command += [f"{name}={value}" for name, value in variables.items()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def case_gds(tmp_path):
    settings = flow_settings.load(ROOT / "flow" / "settings.tcl", core_side=0)
    pins, labels = check_handoff_lef.layer_numbers(settings["gds_layer_map"])
    path = tmp_path / "case.gds"
    make_cases.write_gds(path, pins["TopMetal2"], labels["TopMetal2"])
    return path


@pytest.mark.parametrize("lef, messages", [
    ("abstract.lef", []),
    ("abstract_missing_pin.lef", ["port dsp_data[0] of the netlist has no signal pin in the LEF",
                                  "GDS pin dsp_data[0] on TopMetal2 has no shape in the LEF"]),
    ("abstract_wide.lef", ["the LEF outline 320.000 x 320.000 um differs from the GDS's 300.000 x 300.000 um"]),
    ("no_such.lef", ["could not be read"]),
])
def test_abstract(tmp_path, case_gds, lef, messages):
    status, output = check("check_handoff_lef", tmp_path, HANDOFF_CHECK_LEF=CASES / lef,
                           HANDOFF_CHECK_GDS=case_gds, HANDOFF_CHECK_NETLIST=CASES / "ports.v")
    assert (status == 0) == (not messages), output
    for message in messages:
        assert message in output, output
    if not messages:
        assert "signal pins on a bond pad: 3 of 3" in (tmp_path / "lef.rpt").read_text()


def test_model_far_from_the_design_fails(tmp_path):
    status, output = check("check_handoff_timing", tmp_path, HANDOFF_CHECK_CORNERS="slow",
                           HANDOFF_CHECK_DESIGN=CASES / "placed.def", HANDOFF_CHECK_MODEL=CASES / "wrong_model.lib",
                           HANDOFF_CHECK_SPEF="", HANDOFF_CHECK_LEF=CASES / "abstract.lef")
    assert status != 0, output
    report = (tmp_path / "timing_slow.rpt").read_text()
    assert "FAIL: clk to dsp_data[0], latest arrival: the model gives 1.050 ns" in report, report
    assert "FAIL: host_data[0] setup to clk: the model gives 2.000 ns" in report, report
    assert "FAIL: the model gives IOVDD 1.08 V, the corner 3.00 V" in report, report


def test_missing_parasitics_fail(tmp_path):
    status, output = check("check_handoff_timing", tmp_path, HANDOFF_CHECK_CORNERS="slow",
                           HANDOFF_CHECK_DESIGN=CASES / "placed.def", HANDOFF_CHECK_MODEL=CASES / "wrong_model.lib",
                           HANDOFF_CHECK_SPEF=tmp_path / "none.spef", HANDOFF_CHECK_LEF=CASES / "abstract.lef")
    assert status != 0, output
    assert "none.spef does not exist" in output, output


def manifest(tmp_path, judged_digest, check_line="check_handoff_lef: pass"):
    folder = tmp_path / "handoff"
    folder.mkdir(exist_ok=True)
    (folder / "olr_chip.v").write_text("module olr_chip;\nendmodule\n")
    database = tmp_path / "final.def"
    database.write_text("DESIGN olr_chip ;\n")
    digest = hashlib.sha256(database.read_bytes()).hexdigest() if judged_digest is None else judged_digest
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"verdict": "OPEN", "release": False, "inputs": {str(database): digest}}))
    (tmp_path / "summary.rpt").write_text(check_line + "\n")
    command = [sys.executable, "scripts/handoff_manifest.py", "--folder", str(folder),
               "--output", str(folder / "manifest.txt"), "--signoff-report", str(report),
               "--check-report", str(tmp_path / "summary.rpt"), "--database", str(database),
               "olr_chip.v=build/flow/final.v"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stderr, folder / "manifest.txt"


def test_manifest_names_the_run(tmp_path):
    status, errors, path = manifest(tmp_path, None)
    assert status == 0, errors
    text = path.read_text()
    assert "verdict OPEN" in text and "the run judged this database" in text, text


def test_manifest_refuses_another_database(tmp_path):
    status, errors, path = manifest(tmp_path, "0" * 64)
    assert status != 0 and "differs from the database that the sign-off run judged" in errors, errors
    assert not path.exists()


def test_manifest_refuses_failed_view_checks(tmp_path):
    status, errors, path = manifest(tmp_path, None, check_line="check_handoff_lef: 1 faults")
    assert status != 0 and "did not all pass" in errors, errors
