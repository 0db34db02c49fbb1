"""Feed points at the host's strap offset, and half a pitch away, where the two supplies swap places."""

import os
import subprocess
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "macro_feeds"


def feed_points(output, *options):
    environment = dict(os.environ, FLOW_VARIANT="flow/macro")
    result = subprocess.run(["python3", "scripts/feed_points.py", "--def", "tests/cases/macro_feeds/stripes.def",
                             "--output", str(output), *options], cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return output.read_text()


def heights(text):
    sources = tomllib.loads(text)["power"]["sources"]
    return {net: sorted({y for _, _, y in points}) for net, points in sources.items()}


# stripes_feeds.toml holds the default output, which the shifted offset leaves as it was
def test_default_offset_unchanged(tmp_path):
    assert feed_points(tmp_path / "feeds.toml") == (CASES / "stripes_feeds.toml").read_text()


def test_half_pitch_shift(tmp_path):
    committed = heights(feed_points(tmp_path / "feeds.toml"))
    shifted_text = feed_points(tmp_path / "shifted.toml", "--half-pitch-shift")
    shifted = heights(shifted_text)
    assert committed == {"VDD": [30.0, 150.0], "VSS": [90.0]}
    assert shifted == {"VDD": [90.0], "VSS": [30.0, 150.0]}
    assert shifted["VDD"] == committed["VSS"]
    assert shifted["VSS"] == committed["VDD"]
    assert "from 90 um above the die's lower edge" in shifted_text
