"""The project's own checks pass their good cases and fail each bad one for its own fault."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MEASURE = CASES / "measure"

sys.path.insert(0, str(ROOT / "sim"))
import chain_plan  # noqa: E402
import netlist_fault  # noqa: E402


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def check(target, tmp_path, **variables):
    command = ["make", "--no-print-directory", "-f", "checks.mk", target, f"CHECK_DIR={tmp_path}"]
    command += [f"{name}={value}" for name, value in variables.items()]
    return run(command)


@pytest.mark.parametrize("case, message", [
    ("utilization_good", None),
    ("utilization_low", "utilization 20.0% lies outside 52.5 to 53.5%"),
    ("utilization_oblong", "not square"),
])
def test_utilization(tmp_path, case, message):
    status, output = check("check_utilization", tmp_path, CHECK_DEF=MEASURE / f"{case}.def")
    assert (status == 0) == (message is None), output
    assert message is None or message in output, output
    assert "utilization" in (tmp_path / "utilization.rpt").read_text()


@pytest.mark.parametrize("metal2, message", [
    (45.0, None),
    (35.5, "Metal2: a margin of 0.50 points, under 1.0"),
])
def test_density(tmp_path, metal2, message):
    layout = tmp_path / "density.gds"
    status, output = run(["klayout", "-zz", "-r", str(CASES / "density" / "make_case.py"),
                          "-rd", f"output={layout}", "-rd", f"metal2={metal2}"])
    assert status == 0, output
    status, output = check("check_density", tmp_path, CHECK_GDS=layout)
    assert (status == 0) == (message is None), output
    assert message is None or message in output, output
    assert "Metal2" in (tmp_path / "density.rpt").read_text()


@pytest.mark.parametrize("case, message", [
    ("hold_light", None),
    ("hold_heavy", "not under 10%"),
    ("utilization_good", "no hold repair ran"),
])
def test_hold_buffers(tmp_path, case, message):
    status, output = check("check_hold_buffers", tmp_path, CHECK_DEF=MEASURE / f"{case}.def")
    assert (status == 0) == (message is None), output
    assert message is None or message in output, output


@pytest.mark.parametrize("case, message", [
    ("clock_built", None),
    ("clock_unbuilt", "no clock tree is built on clk"),
    ("clock_late", "insertion"),
    ("clock_skewed", "skew"),
])
def test_clock_tree(tmp_path, case, message):
    status, output = check("check_clock_tree", tmp_path, CHECK_DEF=MEASURE / f"{case}.def",
                           CHECK_SDC=MEASURE / "small.sdc", CHECK_SPEF="")
    assert (status == 0) == (message is None), output
    assert message is None or f"FAIL: {message}" in output, output
    for corner in ("slow", "fast"):
        assert (tmp_path / f"clock_tree_{corner}.rpt").exists()


def test_unreset_register_is_caught(tmp_path):
    status, output = check("sim_xcheck_fault", tmp_path)
    assert status == 0, output
    assert "dsp_valid unknown" in (tmp_path / "sim_xcheck_fault.log").read_text()


def test_chain_latency():
    rising = [("a", "clk:rise"), ("b", "clk:rise"), ("c", "clk:rise")]
    falling_head = [("f", "spi_sck:fall"), ("g", "spi_sck:fall"), ("s", "spi_sck:rise"), ("l", "lockup"),
                    ("a", "clk:rise")]
    assert chain_plan.latency(rising) == 3
    assert chain_plan.latency(falling_head) == 3
    with pytest.raises(ValueError):
        chain_plan.latency([("a", "clk:rise"), ("f", "clk:fall")])


NETLIST = """module olr_chip(a, b);
  input a;
  output b;
  sg13g2_sdfrbpq_1 \\u_core.first[0]$_DFF_  (.Q(\\u_core.q0 ), .CLK(clk), .SCD(scan_in0), .D(d0));
  sg13g2_sdfrbpq_1 \\u_core.second$_DFF_  (.Q(q1), .CLK(clk), .SCD(\\u_core.q0 ), .D(d1));
  RM_IHPSG13_1P_256x32_c2_bm_bist \\u_core.u_rs_buffer0.u_macro  (.A_DOUT({n3, n2, \\u_core.n1 , n0}));
endmodule
"""

CHAINS = """chains 1
chain 0 scan_in host_data[0] scan_out dsp_data[0] length 2 lockups 0 domains clk:rise=2
  u_core.first\\[0\\]$_DFF_ clk:rise
  u_core.second$_DFF_ clk:rise
"""


def test_netlist_faults(tmp_path):
    (tmp_path / "chains.txt").write_text(CHAINS)
    (tmp_path / "faults.txt").write_text("tie u_core.u_rs_buffer0.u_macro A_DOUT 1 0\nswap 0 0 0 1\n")
    netlist = netlist_fault.Netlist(NETLIST)
    netlist_fault.apply(netlist, tmp_path / "faults.txt", chain_plan.read_chains(tmp_path / "chains.txt"))
    text = netlist.result()
    assert "assign \\u_core.n1 = 1'b0;" in text
    assert "{n3 , n2 , fault_open_0 , n0 }" in text
    assert ".SCD(\\u_core.q0 )" in text.split("\\u_core.first[0]")[1].split(";")[0]
    assert ".SCD(scan_in0 )" in text.split("\\u_core.second")[1].split(";")[0]
    assert text.index("wire fault_open_0;") < text.index("sg13g2_sdfrbpq_1")


def test_unknown_fault_line_fails(tmp_path):
    (tmp_path / "faults.txt").write_text("bend u_core.x A 0\n")
    with pytest.raises(ValueError):
        netlist_fault.apply(netlist_fault.Netlist(NETLIST), tmp_path / "faults.txt", None)
