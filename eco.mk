# revision 2: patched copies of the sources, their synthesis, and the check
# that the rebuilt base layout is still release 1.2's

ECO_DIR := $(BUILD_DIR)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
ECO_BENCH_RUNS ?= eco/bench_runs.txt
ECO_DESIGN := $(ECO_SOURCES)/design.json
ECO_RTL_LIST := $(ECO_SOURCES)/rtl/files.f

# the hard macro's description, written beside the chip's
ECO_CORE_DESIGN := $(ECO_SOURCES)/olr_core.json
ECO_CORE_SDC ?= constraints/olr_core/flow.sdc
ECO_CORE_FLOW ?= flow/macro/settings.tcl

REV2_DIR := $(BUILD_DIR)/rev2

.PHONY: eco_sources rev2_synth FORCE

# the patch and run files are optional, and a file that comes or goes changes
# the digest list, so the copy is made again only when some content changed
eco_inputs = $(sort $(shell find rtl tb -type f)) design.json scripts/eco_sources.py \
  $(wildcard $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_BENCH_RUNS))

$(ECO_DIR)/inputs.sha256: FORCE
	mkdir -p $(ECO_DIR)
	@new=$@.$$$$; sha256sum $(eco_inputs) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_DESIGN) $(ECO_CORE_DESIGN) &: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_RTL_PATCH)
	if [ -f $(ECO_TB_PATCH) ]; then \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_TB_PATCH); \
	fi
	python3 scripts/eco_sources.py --sources $(ECO_SOURCES) --runs $(ECO_BENCH_RUNS) --output $(ECO_DESIGN) \
	  --core-output $(ECO_CORE_DESIGN) --core-top olr_core --core-sdc $(ECO_CORE_SDC) --core-flow-config $(ECO_CORE_FLOW)

eco_sources: $(ECO_DESIGN) $(ECO_CORE_DESIGN)

# synthesis by the main rule, with the patched list in a build folder of its own
rev2_synth: eco_sources
	$(MAKE) --no-print-directory BUILD_DIR=$(REV2_DIR) RTL_LIST=$(ECO_RTL_LIST) synth

# The patched bench with the controller checks compiled in (they reach inside
# the design, so the sign-off's runs leave them out), once for each line of
# ECO_CHECK_RUNS (a name, then its plusargs and defines), and the bench on
# each fault case of tests/cases/rev2_bench, where the run must fail with the
# messages that the case names. A case runs the revision 2 run unless a
# "# run" line gives other plusargs and defines.
ECO_CHECK_RUNS ?= eco/controller_runs.txt
REV2_BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
REV2_BENCH_MODELS := sim/functional.vh $(REV2_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(REV2_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v sim/cell_models.sv sim/bondpad.v \
  $(REV2_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
REV2_BENCH_FILES = $(sort $(wildcard $(1)/tb/models/*.sv)) $(shell cat $(1)/rtl/files.f | sed 's|^$(ECO_SOURCES)/|$(1)/|') \
  $(addprefix $(1)/tb/,olr_tb_pkg.sv spi_master.sv jtag_master.sv olr_tb.sv)
REV2_BENCH_CASES := $(basename $(notdir $(wildcard tests/cases/rev2_bench/*.sed)))

.PHONY: rev2_controller_checks rev2_bench_faults

rev2_controller_checks: eco_sources
	status=0; while read -r name plusargs; do \
	  case "$$name" in ""|"#"*) continue ;; esac; \
	  folder=$(ECO_DIR)/controller_checks/$$name; \
	  mkdir -p $$folder; \
	  printf '%s\n' +define+OLR_CONTROLLER_CHECKS $$plusargs $(REV2_BENCH_MODELS) \
	    $(call REV2_BENCH_FILES,$(ECO_SOURCES)) > $$folder/files.f; \
	  $(call simulate,$$folder/files.f,olr_tb,1) < /dev/null > $$folder/run.log 2>&1 || status=1; \
	  grep -E 'CLEAR met|ERROR|BENCH' $$folder/run.log | sed "s/^/$$name: /"; \
	  grep -q 'BENCH PASS' $$folder/run.log || status=1; \
	done < $(ECO_CHECK_RUNS); exit $$status

rev2_bench_faults: eco_sources
	status=0; for case in $(REV2_BENCH_CASES); do \
	  folder=$(ECO_DIR)/faults/$$case; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $$folder/; \
	  sed -i -f tests/cases/rev2_bench/$$case.sed $$folder/rtl/*.sv; \
	  if diff -rq $$folder/rtl $(ECO_SOURCES)/rtl > /dev/null; then \
	    echo "$$case changes nothing"; status=1; continue; \
	  fi; \
	  plusargs=$$(sed -n 's/^# run //p' tests/cases/rev2_bench/$$case.sed | head -n 1); \
	  printf '%s\n' $${plusargs:-+test=rev2 +window=narrow} $(REV2_BENCH_MODELS) > $$folder/files.f; \
	  for file in $(call REV2_BENCH_FILES,$(ECO_SOURCES)); do echo $$file; done | \
	    sed 's|^$(ECO_SOURCES)/|'$$folder'/|' >> $$folder/files.f; \
	  $(call simulate,$$folder/files.f,olr_tb,1) > $$folder/run.log 2>&1; \
	  if grep -q 'BENCH PASS' $$folder/run.log; then echo "$$case: the bench passed"; status=1; continue; fi; \
	  for message in $$(sed -n 's/^# expect //p' tests/cases/rev2_bench/$$case.sed | tr ' ' '~'); do \
	    grep -qF -- "$$(echo $$message | tr '~' ' ')" $$folder/run.log || \
	      { echo "$$case: missing '$$(echo $$message | tr '~' ' ')'"; status=1; }; \
	  done; \
	  echo "$$case: failed as expected, $$(grep -m1 ERROR $$folder/run.log)"; \
	done; exit $$status
