"""The chain and MBIST descriptions are refused where the simulations could not follow them."""

import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "sim"))
sys.path.insert(0, str(ROOT / "scripts"))
import chain_plan  # noqa: E402
import description_fault  # noqa: E402
import mbist_description  # noqa: E402
import mbist_plan  # noqa: E402

SHIFT = """shift test_mode 1
shift scan_en 1
shift rst_n 1
shift clocks clk spi_sck
shift period 40.000
shift input 2.000 14.000
shift strobe 23.395
chains 1
chain 0 scan_in host_data[0] scan_out dsp_data[0] length 3 lockups 1 domains spi_sck:fall=1,spi_sck:rise=1,lockup=1,clk:rise=1
  a spi_sck:fall
  b spi_sck:rise
  scan_lockup_0 lockup spi_sck
  c clk:rise
"""


def test_chain_plan(tmp_path):
    (tmp_path / "chains.txt").write_text(SHIFT)
    text = chain_plan.plan(*chain_plan.read_description(tmp_path / "chains.txt"))
    assert "localparam int LATENCY [CHAINS] = '{2};" in text
    assert "localparam real STROBE_TIME = 23.395;" in text
    assert "localparam bit SPI_SCK_SHIFTS = 1'b1;" in text


def test_chain_plan_rising_head_takes_late_inputs(tmp_path):
    # a rising edge head, with a lockup latch before the falling edge flop
    rising = SHIFT.replace("shift input 2.000 14.000", "shift input 0.900 25.000").replace(
        "shift strobe 23.395", "shift strobe 16.600").replace(
        "  a spi_sck:fall\n  b spi_sck:rise\n", "  b spi_sck:rise\n  scan_lockup_1 lockup spi_sck\n  a spi_sck:fall\n").replace(
        "lockups 1", "lockups 2")
    (tmp_path / "chains.txt").write_text(rising)
    text = chain_plan.plan(*chain_plan.read_description(tmp_path / "chains.txt"))
    assert "localparam real INPUT_TIME = 25.0;" in text
    assert "localparam real STROBE_TIME = 16.6;" in text
    assert "localparam int LATENCY [CHAINS] = '{3};" in text


@pytest.mark.parametrize("old, new, message", [
    ("shift input 2.000 14.000\n", "shift input 2.000 25.000\n", "which chain 0 takes at its head"),
    ("shift strobe 23.395\n", "shift strobe 45.000\n", "do not fit in a 40.0 ns cycle"),
    ("shift scan_en 1\n", "", "gives no shift scan_en"),
    ("scan_out dsp_data[0]", "scan_out spi_miso", "spi_miso is no bit of dsp_data"),
    ("length 3", "length 4", "lists 3 flops but says 4"),
    ("chains 1", "chains 2", "announces 2 chains and lists 1"),
])
def test_chain_plan_refuses(tmp_path, old, new, message):
    (tmp_path / "chains.txt").write_text(SHIFT.replace(old, new))
    with pytest.raises(ValueError, match=message):
        chain_plan.plan(*chain_plan.read_description(tmp_path / "chains.txt"))


MBIST = """ir_length 4
instruction IDCODE 0001 32
instruction MBIST_CTRL 1000 2
instruction MBIST_STATUS 1001 22
idcode 0x10D50001
ctrl start 0
status running 0 1
status done 1 1
status pass 2 10
status fail 12 10
macros 10
""" + "".join(f"macro {index} engine 0\n" for index in range(10)) + "duration 20484\n"


def test_mbist_plan(tmp_path):
    (tmp_path / "mbist.txt").write_text(MBIST)
    text = mbist_plan.plan(mbist_plan.read_description(tmp_path / "mbist.txt"))
    assert "localparam int DURATION = 20484;" in text
    assert "localparam logic [IR_LENGTH-1:0] MBIST_STATUS = 4'b1001;" in text


@pytest.mark.parametrize("old, new, message", [
    ("status pass 2 10", "status pass 2 9", "the pass field has 9 bits for 10 macros"),
    ("instruction IDCODE 0001 32", "instruction IDCODE 001 32", "IDCODE has code 001"),
    ("instruction MBIST_STATUS 1001 22", "instruction MBIST_STATUS 1001 40", "more than the testbench shifts"),
    ("duration 20484\n", "", "gives no duration"),
])
def test_mbist_plan_refuses(tmp_path, old, new, message):
    (tmp_path / "mbist.txt").write_text(MBIST.replace(old, new))
    with pytest.raises(ValueError, match=message):
        mbist_plan.plan(mbist_plan.read_description(tmp_path / "mbist.txt"))


def test_mbist_description_needs_the_netlist_registers(tmp_path):
    netlist = tmp_path / "netlist.v"
    netlist.write_text("module olr_chip ();\nendmodule\n")
    args = SimpleNamespace(rtl=str(ROOT / "rtl"), netlist=str(netlist), output=str(tmp_path / "mbist.txt"))
    with pytest.raises(mbist_description.DescriptionError, match="the netlist's instruction register has None bits"):
        mbist_description.describe(args)


def test_description_edit_must_match_once(tmp_path):
    (tmp_path / "case.txt").write_text("replace shift scan_en 2 => shift scan_en 0\n")
    with pytest.raises(ValueError, match="found 0 times"):
        description_fault.apply(SHIFT, tmp_path / "case.txt")
