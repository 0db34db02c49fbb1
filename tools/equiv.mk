# equivalence of a layout netlist against the RTL, with scan held off; the
# checker refuses paths through a link and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below

KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_DB ?= $(FLOW_DIR)/detail_place.odb
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,512x32 256x32 1024x64,$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
EQUIV_SUPPLY_PADS := sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss

.PHONY: equiv
equiv: $(EQUIV_DIR)/verdict.txt

$(EQUIV_DIR)/verdict.txt: $(EQUIV_DB) $(RTL_LIST) $(RTL_FILES) tools/equiv.mk tools/equiv_pads.v tools/equiv_supply_pads.v flow/write_netlist.tcl
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	NETLIST_DB=$(EQUIV_DB) NETLIST_OUT=$(EQUIV_DIR)/out/layout_full.v $(PNR) -exit flow/write_netlist.tcl > $(EQUIV_DIR)/out/netlist.log 2>&1
	# the bond pads are metal on the pads' pins and have no logic: a copy of
	# the netlist leaves them out, one instance a line as the writer puts them
	grep -v '^ *bondpad_70x70 ' $(EQUIV_DIR)/out/layout_full.v > $(EQUIV_DIR)/in/layout.v
	! grep -q 'bondpad_70x70' $(EQUIV_DIR)/in/layout.v
	$(SYNTH) ref --top olr_chip $(addprefix --lib ,$(EQUIV_LIBS)) -o $(EQUIV_DIR)/in/ref.v \
	  --findings $(EQUIV_DIR)/out/findings.txt $$(cat $(RTL_LIST)) tools/equiv_pads.v tools/equiv_supply_pads.v > $(EQUIV_DIR)/out/ref.log 2>&1
	cp tools/equiv_pads.v $(EQUIV_DIR)/in/pads.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/layout.v', 'in/pads.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'olr_chip'"; \
	  echo "verilog_design2_top: 'olr_chip'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
	  echo "ignored_cells: [$(EQUIV_SUPPLY_PADS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'spi_sck', 'jtag_tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: 8"; \
	  echo "report_json: out/report.json"; \
	  echo "log_file: out/equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > out/run.log 2>&1; \
	  status=$$?; tail -1 out/run.log; exit $$status
	grep -h "Verdict:" $(EQUIV_DIR)/out/run.log > $@
