import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "power"


def run_breakdown(run, tmp_path):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "power_breakdown.py"), "--run", str(run),
         "--liberty", "unused.lib", "--slews", "unused.tsv", "--output", str(tmp_path / "breakdown.rst")],
        capture_output=True, text=True)


def test_truncated_instances_fail(tmp_path):
    result = run_breakdown(CASES / "truncated_run", tmp_path)
    assert result.returncode != 0
    assert "instances.tsv:301: unparsed line" in result.stderr
    assert not (tmp_path / "breakdown.rst").exists()


def test_missing_run_fails(tmp_path):
    result = run_breakdown(tmp_path / "no_run", tmp_path)
    assert result.returncode != 0
    assert "missing file" in result.stderr
