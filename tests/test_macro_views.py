"""The hard macro's abstract check passes its small good case and fails each faulty one for its own fault;
the model fault script moves only the arcs that a case names; the timing views take each pin from the model
that lumps the right port nets, and the lumped parasitics keep each net's capacitance."""

import importlib.util
import re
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


SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "case"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM

*NAME_MAP
*1 a
*2 n
*3 clk

*PORTS
a I
clk I
z O

*D_NET *1 0.0300
*CONN
*P a I
*I *10:A I *D buf
*CAP
1 a 0.005
2 *1:1 0.020
3 *10:A 0.001
4 *1:1 *2:1 0.004
*RES
1 a *1:1 100
2 *1:1 *10:A 50
*END

*D_NET *2 0.0140
*CONN
*I *10:X O *D buf
*I *11:A I *D buf
*CAP
1 *2:1 0.010
2 *2:1 *1:1 0.004
*RES
1 *10:X *2:1 10
2 *2:1 *11:A 10
*END

*D_NET *3 0.0020
*CONN
*P clk I
*I *12:CLK I *D dff
*CAP
1 clk 0.002
*RES
1 clk *12:CLK 5
*END
"""


def lump(tmp_path, *arguments):
    (tmp_path / "case.spef").write_text(SPEF)
    output = tmp_path / "lumped.spef"
    result = subprocess.run([sys.executable, "scripts/lump_port_nets.py", "--spef", str(tmp_path / "case.spef"),
                             "--output", str(output), *arguments], cwd=ROOT, capture_output=True, text=True)
    return result, output


def net_block(text, name):
    start = text.index(f"*D_NET {name} ")
    return text[start:text.index("*END", start)]


def test_lumped_net_keeps_its_capacitance_and_loses_its_wire(tmp_path):
    result, output = lump(tmp_path, "--all-but", "clk")
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    assert "// lumped port nets: a\n" in text
    block = net_block(text, "*1")
    assert "1 a 0.026\n" in block and "2 a *2:1 0.004\n" in block
    assert "1 a *10:A 0.001\n" in block and "*1:1" not in block
    # the other net's coupling capacitor now ends on the port's node
    assert "2 *2:1 a 0.004" in net_block(text, "*2")
    assert net_block(text, "*3") == net_block(SPEF, "*3")


def test_lumping_refuses_a_port_that_is_not_an_input(tmp_path):
    result, output = lump(tmp_path, "z")
    assert result.returncode != 0 and "no input port z" in result.stderr
    assert not output.exists()


def model(first_template):
    other = first_template + 1
    return f"""/* generated */
library (case) {{
  /* Early times stand in the groups with an sdf_cond. */
  lu_table_template(template_{first_template}) {{
    variable_1 : related_pin_transition;
    index_1("0,1");
  }}
  lu_table_template(template_{other}) {{
    variable_1 : input_net_transition;
    index_1("0,1");
  }}
  cell ("olr_core") {{
    pin("clk") {{
      direction : input;
      clock : true;
      capacitance : 0.01;
    }}
    pin("a") {{
      direction : input;
      capacitance : 0.02;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_{first_template}) {{
 values("{first_template}.1,{first_template}.2");
        }}
      }}
    }}
    pin("z") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_{other}) {{
 values("{first_template}.3,{first_template}.4");
        }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_{other}) {{
 values("{first_template}.5,{first_template}.6");
        }}
      }}
    }}
  }}
}}
"""


def view(tmp_path, kind, clocks_text, inputs_text):
    (tmp_path / "clocks.lib").write_text(clocks_text)
    (tmp_path / "inputs.lib").write_text(inputs_text)
    output = tmp_path / f"{kind}.lib"
    result = subprocess.run([sys.executable, "scripts/timing_view.py", "--kind", kind,
                             "--clocks-lumped", str(tmp_path / "clocks.lib"),
                             "--inputs-lumped", str(tmp_path / "inputs.lib"), "--output", str(output)],
                            cwd=ROOT, capture_output=True, text=True)
    return result, output


@pytest.mark.parametrize("kind, input_model, output_model", [("early", 7, 1), ("late", 1, 7)])
def test_view_takes_each_pin_from_its_model(tmp_path, kind, input_model, output_model):
    result, output = view(tmp_path, kind, model(1), model(7))
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    assert f'values("{input_model}.1,{input_model}.2")' in text
    expected_delays = {"early": f"{output_model}.3,{output_model}.4", "late": f"{output_model}.5,{output_model}.6"}
    assert f'values("{expected_delays[kind]}")' in text
    assert text.count("timing()") == 2 and "sdf_cond" not in text
    # one template for each shape, and every table names one of them
    names = set(re.findall(r"lu_table_template\((\w+)\)", text))
    assert names == {"template_1", "template_2"}
    assert set(re.findall(r"(?:constraint|cell_rise)\((\w+)\)", text)) <= names


def test_view_refuses_an_arc_without_its_pair(tmp_path):
    lonely = model(1).replace('        sdf_cond : "1\'b1";\n', "")
    result, output = view(tmp_path, "early", lonely, model(7))
    assert result.returncode != 0 and "no single pair" in result.stderr
    assert not output.exists()


@pytest.mark.parametrize("kind, hold, delays", [("early", "7.102,7.202", "1.298,1.398"), ("late", "1.1,1.2", "7.502,7.602")])
def test_guard_band_moves_the_arcs_of_its_view_towards_pessimism(tmp_path, kind, hold, delays):
    (tmp_path / "clocks.lib").write_text(model(1))
    (tmp_path / "inputs.lib").write_text(model(7))
    output = tmp_path / f"{kind}.lib"
    result = subprocess.run([sys.executable, "scripts/timing_view.py", "--kind", kind,
                             "--clocks-lumped", str(tmp_path / "clocks.lib"),
                             "--inputs-lumped", str(tmp_path / "inputs.lib"), "--guard", "0.002",
                             "--output", str(output)], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    # the early view moves hold up and delays down, the late view delays up and leaves hold alone
    assert f'values("{",".join(f"{float(v):.5f}" if kind == "early" else v for v in hold.split(","))}")' in text
    assert f'values("{",".join(f"{float(v):.5f}" for v in delays.split(","))}")' in text
