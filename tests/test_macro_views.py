"""The hard macro's abstract check passes its small good case and fails each faulty one for its own fault;
the model fault script moves only the arcs that a case names."""

import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "macro_views"

sys.path.insert(0, str(ROOT / "scripts"))
import liberty_fault  # noqa: E402

# other case folders have a make_cases module of their own
spec = importlib.util.spec_from_file_location("macro_view_cases", CASES / "make_cases.py")
make_cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(make_cases)


def expected(case):
    return [line.split("expect ", 1)[1] for line in Path(case).read_text().splitlines() if line.startswith("# expect ")]


def check_abstract(tmp_path, lef, gds):
    command = ["make", "--no-print-directory", "check_macro_lef", f"MACRO_VIEW_LEF={lef}", f"MACRO_VIEW_GDS={gds}",
               f"MACRO_VIEW_DEF={CASES / 'design.def'}", f"MACRO_VIEW_CHECKS={tmp_path}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def case_gds(tmp_path):
    path = tmp_path / "case.gds"
    make_cases.write_gds(path)
    return path


def test_good_abstract_passes(tmp_path, case_gds):
    status, output = check_abstract(tmp_path, CASES / "abstract.lef", case_gds)
    assert status == 0, output
    report = (tmp_path / "lef.rpt").read_text()
    assert "signal pins: database 4, LEF 4, in the same places in all three views 4" in report, report
    assert "layers above TopMetal1 with shapes: LEF none, GDS none" in report, report


@pytest.mark.parametrize("case", sorted(path.name for path in CASES.glob("*.lef") if path.name != "abstract.lef"))
def test_faulty_abstract_fails(tmp_path, case_gds, case):
    status, output = check_abstract(tmp_path, CASES / case, case_gds)
    assert status != 0, output
    messages = expected(CASES / case)
    assert messages, case
    for message in messages:
        assert message in output, output


def test_topmetal2_in_the_layout_fails(tmp_path):
    case = CASES / "gds_topmetal2.txt"
    gds = tmp_path / "case.gds"
    make_cases.write_gds(gds, case)
    status, output = check_abstract(tmp_path, CASES / "abstract.lef", gds)
    assert status != 0, output
    for message in expected(case):
        assert message in output, output


def test_missing_layout_fails(tmp_path):
    status, output = check_abstract(tmp_path, CASES / "abstract.lef", tmp_path / "none.gds")
    assert status != 0, output
    assert "the check could not run" in output, output


MODEL = """library (case) {
  cell ("olr_core") {
    pin("dsp_data[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("1.00000,2.00000");
        }
        rise_transition(template_2) {
 values("0.10000,0.20000");
        }
      }
      timing() {
        related_pin : "spi_sck";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("3.00000,4.00000");
        }
      }
    }
    pin("host_data[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("0.50000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("0.25000");
        }
      }
    }
  }
}
"""


def test_liberty_fault_moves_only_the_named_arcs(tmp_path):
    text, changed = liberty_fault.apply(MODEL, "dsp_data[0]", "clk", ("rising_edge",), liberty_fault.DELAY_TABLES, 0.04)
    assert changed == 1
    assert 'values("1.04000,2.04000")' in text
    assert 'values("0.10000,0.20000")' in text and 'values("3.00000,4.00000")' in text
    text, changed = liberty_fault.apply(text, "host_data[0]", "clk", ("setup_rising",),
                                        liberty_fault.CONSTRAINT_TABLES, 0.04)
    assert changed == 1
    assert 'values("0.54000")' in text and 'values("0.25000")' in text


def test_liberty_fault_refuses_an_arc_that_is_not_there(tmp_path):
    (tmp_path / "case.lib").write_text(MODEL)
    (tmp_path / "case.txt").write_text("delay dsp_data[0] jtag_tck 0.04\n")
    result = subprocess.run([sys.executable, "scripts/liberty_fault.py", "--liberty", str(tmp_path / "case.lib"),
                             "--faults", str(tmp_path / "case.txt"), "--output", str(tmp_path / "out.lib")],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0 and "no table" in result.stderr, result.stderr
    assert not (tmp_path / "out.lib").exists()
