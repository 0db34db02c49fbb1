rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/sram_1024x64.sv
rtl/slot_timer.sv
rtl/dsp_if.sv
rtl/host_if.sv
rtl/ingress_fifo.sv
rtl/framer.sv
rtl/gf_multiply.sv
rtl/rs_encoder.sv
rtl/interleaver.sv
rtl/tone_mapper.sv
rtl/ra_derive.sv
rtl/ra_table.sv
rtl/ra_ctrl.sv
rtl/spi_slave.sv
rtl/revision_bits.sv
rtl/jtag_tap.sv
rtl/mbist_engine.sv
rtl/mbist_ctrl.sv
rtl/olr_core.sv
