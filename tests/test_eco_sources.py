import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_sources"


def copy_sources(tmp_path):
    sources = tmp_path / "src"
    sources.mkdir()
    for folder in ("rtl", "tb"):
        shutil.copytree(ROOT / folder, sources / folder)
    return sources


def generate(sources, output, core_output=None, core_sdc="constraints/olr_core/flow.sdc"):
    command = [sys.executable, str(ROOT / "scripts" / "eco_sources.py"), "--sources", str(sources),
               "--runs", "eco/bench_runs.txt", "--output", str(output)]
    if core_output:
        command += ["--core-output", str(core_output), "--core-sdc", core_sdc]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_core_description(tmp_path):
    sources = copy_sources(tmp_path)
    status, output = generate(sources, tmp_path / "design.json", tmp_path / "olr_core.json")
    assert status == 0, output
    chip = json.loads((tmp_path / "design.json").read_text())
    core = json.loads((tmp_path / "olr_core.json").read_text())

    chip_top = f"{sources}/rtl/olr_chip.sv"
    assert core["top"] == "olr_core"
    assert core["files"] == [path for path in chip["files"] if path != chip_top]
    assert core["bench"]["files"] == [chip_top] + chip["bench"]["files"]
    assert core["bench"]["instance"] == "dut.u_core"
    assert core["bench"]["plusargs"] == chip["bench"]["plusargs"]
    assert "+test=rev2 +window=narrow" in core["bench"]["plusargs"]
    assert core["flow"]["sdc"] == ["constraints/olr_core/flow.sdc"]
    for key in ("clocks", "reset", "more_resets", "macros", "spec", "model", "goal", "platform"):
        assert core[key] == chip[key], key


def test_chip_description_unchanged(tmp_path):
    alone, beside = tmp_path / "alone", tmp_path / "beside"
    for folder in (alone, beside):
        folder.mkdir()
    status, output = generate(copy_sources(alone), alone / "design.json")
    assert status == 0, output
    status, output = generate(copy_sources(beside), beside / "design.json", beside / "olr_core.json")
    assert status == 0, output
    assert (alone / "design.json").read_text().replace(str(alone), "") == \
        (beside / "design.json").read_text().replace(str(beside), "")


@pytest.mark.parametrize("case, target, message", [
    ("files_without_chip_top.f", "rtl/files.f", "names 0 files of the chip's top olr_chip"),
    ("olr_chip_without_core.sv", "rtl/olr_chip.sv", "olr_core is instantiated 0 times"),
])
def test_refused(tmp_path, case, target, message):
    sources = copy_sources(tmp_path)
    shutil.copy(CASES / case, sources / target)
    status, output = generate(sources, tmp_path / "design.json", tmp_path / "olr_core.json")
    assert status != 0
    assert message in output
    assert not (tmp_path / "olr_core.json").exists()


def test_missing_constraints_refused(tmp_path):
    status, output = generate(copy_sources(tmp_path), tmp_path / "design.json", tmp_path / "olr_core.json",
                              core_sdc="constraints/olr_core/none.sdc")
    assert status != 0
    assert "missing from the checkout: constraints/olr_core/none.sdc" in output
