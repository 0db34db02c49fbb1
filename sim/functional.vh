// the SRAM models take their untimed view, as the netlist runs without timing
`define FUNCTIONAL
