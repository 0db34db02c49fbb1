"""The hard macro's tables of the integration notes come out of the small case, and each bad case stops them."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "integration"
SCRIPT = ROOT / "scripts" / "integration_tables.py"


def generate(*options, **folders):
    paths = {"settings": CASES / "settings.tcl", "flow": CASES / "flow", "feeds": CASES / "feeds.toml",
             "signoff": CASES / "signoff", "power-func": CASES / "power_func", "handoff": CASES / "handoff"}
    paths.update({name.replace("_", "-"): value for name, value in folders.items()})
    command = [sys.executable, str(SCRIPT), "--part", "macro"]
    for name, value in paths.items():
        command += [f"--{name}", str(Path(value).relative_to(ROOT))]
    return subprocess.run(command + list(options), cwd=ROOT, capture_output=True, text=True)


def block(text, name):
    match = re.search(rf"^\.\. begin of generated text \({name}\).*?^\.\. end of generated text \({name}\)$", text,
                      re.M | re.S)
    assert match, f"no generated text ({name})"
    return match.group(0)


def test_every_macro_table_from_the_case():
    result = generate("--run", "case run")
    assert result.returncode == 0, result.stderr
    text = result.stdout

    pins = block(text, "macro pins")
    assert ".. csv-table:: East side, 1 pin on Metal3, each 0.720 x 0.200 um" in pins
    assert "   1, ``clk``, in, 199.640, 80.000" in pins
    assert "   1, ``jtag_tdo``, out, 60.000, 0.360" in pins

    supplies = block(text, "macro supply pins")
    assert "4 stripes on TopMetal1, each 4.000 um wide from y = 0.000 to 200.000 um" in supplies
    assert re.search(r"30\.000, ``VSS``\n   60\.000, ``VDD``\n   90\.000, ``VSS``\n   120\.000, ``VDD``", supplies)

    straps = block(text, "macro straps")
    assert "   * - ``VDD``\n     - 2\n     - 30.000\n     - 150.000\n     - 120\n     - 10\n     - 4" in straps
    assert "   * - ``VSS``\n     - 1\n     - 90.000\n     - 90.000\n     - 120\n     - 10\n     - 2" in straps

    clock = block(text, "macro clock")
    assert "   * - ``clk``\n     - slow\n     - 3\n     - 1.600\n     - 1.500\n     - 1.700\n     - 0.200" in clock
    assert "   * - ``jtag_tck``\n     - fast\n     - 1\n     - 0.350" in clock

    slack = block(text, "macro port slack")
    assert "     - ``shift``\n     - +14.000" in slack

    figures = block(text, "macro figures")
    assert "     - PASS, without the release bars" in figures
    assert "     - 200.00 x 200.00 um, 40,000 um2" in figures
    assert "     - ``buf_2`` at (30.50, 90.75) um\n     - 0.8%" in figures
    assert "   levels, N/A, " in figures

    power = block(text, "macro power")
    assert "   * - ``+test=mbist +board=slow``\n     - ``mbist``\n     - 1,000\n     - 12.50" in power
    assert "   * - ``+test=workload``\n     - ``func``\n     - 3,000\n     - 8.75" in power

    assert "     - 1 ``spi_sck`` rising, 1 lockup latch, 2 ``clk`` rising" in block(text, "macro chains")
    assert "     - tone table bank 1 (1024 x 64)\n     - ``u_table_bank1.u_macro``" in block(text, "macro mbist")
    assert "of case run" in text and "integration/signoff" not in text


@pytest.mark.parametrize("folders, message", [
    ({"flow": CASES / "flow_clk_north"}, "pin clk lies on the north side, which the settings do not give it"),
    ({"feeds": CASES / "feeds_uneven.toml"}, "the VDD straps are not 120 um apart"),
    ({"signoff": CASES / "signoff_mean_off"}, "the mean arrival of clk is 1.6000 ns, the report has 1.6500"),
    ({"power_func": CASES / "no_power_run"}, "no_power_run/report.json does not exist"),
    ({"handoff": CASES / "no_handoff"}, "No such file or directory"),
])
def test_bad_case_stops_the_tables(folders, message):
    result = generate(**folders)
    assert result.returncode == 1
    assert message in result.stderr
    assert result.stdout == ""


def test_unknown_table_is_refused():
    result = generate("--only", "macro pins,pads")
    assert result.returncode == 1
    assert "no generated text pads in part macro" in result.stderr


def test_only_the_named_table_is_replaced(tmp_path):
    document = tmp_path / "notes.rst"
    text = (ROOT / "doc" / "integration.rst").read_text()
    document.write_text(text)
    result = generate("--only", "macro straps", "--run", "case run", "--document", str(document))
    assert result.returncode == 0, result.stderr

    written = document.read_text()
    assert "     - 90.000\n     - 90.000" in block(written, "macro straps")
    before, after = text.split(block(text, "macro straps"))
    assert written.startswith(before) and written.endswith(after)


def test_document_holds_every_macro_table(tmp_path):
    document = tmp_path / "notes.rst"
    shutil.copy(ROOT / "doc" / "integration.rst", document)
    result = generate("--run", "case run", "--document", str(document))
    assert result.returncode == 0, result.stderr
