"""The descriptions at the chip's pins follow the macro's pins through the top's pads, buffers and delay cells."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "sim"))
import chain_plan  # noqa: E402
import mbist_plan  # noqa: E402
import netlist_fault  # noqa: E402

INPUTS = ["clk", "rst_n", "test_mode", "scan_en", "host_data[0]", "spi_sck", "jtag_tck", "jtag_tms", "jtag_tdi",
          "jtag_trst_n"]
OUTPUTS = ["dsp_data[0]", "jtag_tdo"]

MODELS = """module sg13g2_IOPadIn (pad, p2c); inout pad; output p2c; endmodule
module sg13g2_IOPadOut30mA (pad, c2p); inout pad; input c2p; endmodule
module sg13g2_buf_2 (X, A); output X; input A; endmodule
module sg13g2_dlygate4sd3_1 (X, A); output X; input A; endmodule
module sg13g2_inv_1 (Y, A); output Y; input A; endmodule
module sg13g2_nand2_1 (Y, A, B); output Y; input A, B; endmodule
module sg13g2_antennanp (A); input A; endmodule
module bondpad_70x70 (input wire pad); endmodule
"""

MACRO = """module olr_core (clk, rst_n, test_mode, scan_en, host_data, spi_sck, jtag_tck, jtag_tms, jtag_tdi,
    jtag_trst_n, dsp_data, jtag_tdo);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [0:0] host_data;
  input spi_sck;
  input jtag_tck;
  input jtag_tms;
  input jtag_tdi;
  input jtag_trst_n;
  output [0:0] dsp_data;
  output jtag_tdo;
  sg13g2_sdfrbpq_1 \\u_a.q[0]$_DFF_PN0_  (.CLK(clk));
  sg13g2_sdfrbpq_1 u_b_q (.CLK(clk));
  RM_IHPSG13_1P_512x32_c2_bm_bist \\u_bank0.u_macro  (.A_CLK(clk));
endmodule
"""

CHAINS = """# Scan chains of olr_core
# Shift: at the macro's pins.
# Each shift cycle starts at a rising edge.
# Cells are listed from the scan input.
shift test_mode 1
shift scan_en 1
shift rst_n 1
shift clocks clk
shift period 40.000
shift input 0.927 25.065
shift strobe 16.681
chains 1
chain 0 scan_in host_data[0] scan_out dsp_data[0] length 2 lockups 0 domains clk:rise=2
  u_a.q\\[0\\]$_DFF_PN0_ clk:rise
  u_b_q clk:rise
"""

MBIST = """# MBIST of olr_core
# The TAP follows IEEE 1149.1.
ir_length 4
ir_capture 0001
ir_reset IDCODE
instruction IDCODE 0001 32
instruction MBIST_CTRL 1000 2
instruction MBIST_STATUS 1001 5
idcode 0x20D50001
ctrl start 0
ctrl abort 1
status running 0 1
status done 1 1
status pass 2 1
status fail 3 1
engines 1
macros 1
macro 0 engine 0 order 1 instance u_bank0.u_macro master RM_IHPSG13_1P_512x32_c2_bm_bist words 512 cycles 5120
duration 5124
"""


def top_netlist(extra_cells="", rewire=None):
    """A top with a pad on each port, a delay cell on rst_n and a buffer on dsp_data[0]."""
    rewire = rewire or {}
    lines = ["module olr_chip (clk, rst_n, test_mode, scan_en, host_data, spi_sck, jtag_tck, jtag_tms, jtag_tdi,",
             "    jtag_trst_n, dsp_data, jtag_tdo);",
             "  input [0:0] host_data;", "  output [0:0] dsp_data;"]
    lines += [f"  input {port};" for port in INPUTS if "[" not in port]
    lines += ["  output jtag_tdo;"]
    pins = {}
    for port in INPUTS:
        name = port.replace("[", "_").replace("]", "")
        lines.append(f"  wire core_{name};")
        lines.append(f"  sg13g2_IOPadIn u_pad_{name} (.pad({port}), .p2c(core_{name}));")
        pins[port] = f"core_{name}"
    lines.append("  wire rst_n_late;")
    lines.append("  sg13g2_dlygate4sd3_1 pin_delay_rst_n (.A(core_rst_n), .X(rst_n_late));")
    lines.append("  sg13g2_antennanp ANTENNA_1 (.A(core_rst_n));")
    pins["rst_n"] = "rst_n_late"
    for port in OUTPUTS:
        name = port.replace("[", "_").replace("]", "")
        lines.append(f"  wire core_{name};")
        lines.append(f"  sg13g2_IOPadOut30mA u_pad_{name} (.pad({port}), .c2p(core_{name}));")
        lines.append(f"  bondpad_70x70 IO_BOND_u_pad_{name} (.pad({port}));")
        pins[port] = f"core_{name}"
    lines.append("  wire dsp_data_0_in;")
    lines.append("  sg13g2_buf_2 pin_buffer_dsp_data_0 (.A(dsp_data_0_in), .X(core_dsp_data_0));")
    pins["dsp_data[0]"] = "dsp_data_0_in"
    pins.update(rewire)
    lines.append(extra_cells)
    connections = ", ".join(f".{port.split('[')[0]}({net})" for port, net in pins.items())
    lines.append(f"  olr_core u_core ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def derive(tmp_path, netlist, chains=CHAINS):
    files = {"models.v": MODELS, "macro.v": MACRO, "chains.txt": chains, "mbist.txt": MBIST, "top.v": netlist}
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "hier_descriptions.py"), "--netlist", tmp_path / "top.v",
         "--macro-netlist", tmp_path / "macro.v", "--macro-chains", tmp_path / "chains.txt",
         "--macro-mbist", tmp_path / "mbist.txt", "--limits", ROOT / "signoff" / "olr_chip_hier.limits.toml",
         "--models", tmp_path / "models.v", "--chains-output", tmp_path / "out_chains.txt",
         "--mbist-output", tmp_path / "out_mbist.txt"],
        capture_output=True, text=True)


def test_descriptions_at_the_chip_pins(tmp_path):
    result = derive(tmp_path, top_netlist())
    assert result.returncode == 0, result.stdout + result.stderr
    chains = (tmp_path / "out_chains.txt").read_text()
    assert "port rst_n input pin u_core/rst_n through u_pad_rst_n pin_delay_rst_n" in chains
    assert "port dsp_data[0] output pin u_core/dsp_data[0] through pin_buffer_dsp_data_0 u_pad_dsp_data_0" in chains
    assert "  u_core/u_a.q\\[0\\]$_DFF_PN0_ clk:rise" in chains
    assert "shift input 2.000 14.000" in chains and "shift strobe 23.395" in chains
    text = chain_plan.plan(*chain_plan.read_description(tmp_path / "out_chains.txt"))
    assert "localparam real STROBE_TIME = 23.395;" in text
    mbist = (tmp_path / "out_mbist.txt").read_text()
    assert "instance u_core/u_bank0.u_macro" in mbist
    assert "port jtag_tdo output pin u_core/jtag_tdo through u_pad_jtag_tdo" in mbist
    assert "localparam int MACRO_COUNT = 1;" in mbist_plan.plan(mbist_plan.read_description(tmp_path / "out_mbist.txt"))


@pytest.mark.parametrize("netlist, message", [
    (top_netlist(rewire={"scan_en": "core_test_mode"}), "u_core/scan_en traces to port test_mode, not scan_en"),
    (top_netlist(rewire={"clk": "clk"}), "u_core/clk is wired to port clk without a pad"),
    (top_netlist("  wire tms_inverted;\n  sg13g2_inv_1 u_inv (.A(core_jtag_tms), .Y(tms_inverted));",
                 rewire={"jtag_tms": "tms_inverted"}), "u_core/jtag_tms is inverted on its way from its pad"),
    (top_netlist("  wire tdi_gated;\n  sg13g2_nand2_1 u_gate (.A(core_jtag_tdi), .B(core_clk), .Y(tdi_gated));",
                 rewire={"jtag_tdi": "tdi_gated"}), "u_core/jtag_tdi is driven by u_gate (sg13g2_nand2_1)"),
    (top_netlist("  sg13g2_buf_2 u_tap (.A(core_jtag_tdo), .X(spare_net));"),
     "u_core/jtag_tdo reaches u_pad_jtag_tdo/c2p, u_tap/A"),
    (top_netlist("  sg13g2_mystery_1 u_odd (.A(core_clk));"), "uses cells without a model: sg13g2_mystery_1"),
])
def test_trace_faults(tmp_path, netlist, message):
    result = derive(tmp_path, netlist)
    assert result.returncode != 0
    assert message in result.stdout + result.stderr


def test_missing_cell_and_uneven_chains(tmp_path):
    chains = CHAINS.replace("chains 1", "chains 2").replace("  u_b_q clk:rise\n", "  u_b_q clk:rise\n"
        "chain 1 scan_in host_data[0] scan_out dsp_data[0] length 4 lockups 0 domains clk:rise=4\n"
        "  u_c clk:rise\n  u_c clk:rise\n  u_c clk:rise\n  u_c clk:rise\n")
    result = derive(tmp_path, top_netlist(), chains)
    assert result.returncode != 0
    assert "chain 1: 4 cells are not in" in result.stdout
    assert "chain lengths run from 2 flops (chain 0) to 4 (chain 1), more than one flop apart" in result.stdout


def test_faults_inside_the_macro(tmp_path):
    (tmp_path / "chains.txt").write_text(CHAINS.replace("u_core/", ""))
    chains = chain_plan.read_chains(tmp_path / "chains.txt")
    chains[0]["cells"] = [(f"u_core/{name}", kind) for name, kind in chains[0]["cells"]]
    netlist = netlist_fault.Netlist("module olr_core (a);\n  input a;\n"
                                    "  sg13g2_sdfrbpq_1 u_b_q (.SCD(link), .CLK(a));\n"
                                    "  sg13g2_sdfrbpq_1 u_d_q (.SCD(other), .CLK(a));\nendmodule\n")
    (tmp_path / "cases.txt").write_text("cut 0 1\nexchange u_core/u_b_q CLK u_core/u_d_q SCD\n")
    netlist_fault.apply(netlist, tmp_path / "cases.txt", chains, "u_core")
    assert "u_b_q (.SCD(fault_open_0 ), .CLK(other ))" in netlist.text
    assert "u_d_q (.SCD(a ), .CLK(a))" in netlist.text
    (tmp_path / "outside.txt").write_text("tie u_pad_clk p2c 0 0\n")
    with pytest.raises(ValueError, match="u_pad_clk is not inside u_core"):
        netlist_fault.apply(netlist, tmp_path / "outside.txt", chains, "u_core")
