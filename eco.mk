# revision 2: patched copies of the sources, their synthesis, and the check
# that the rebuilt base layout is still release 1.2's

ECO_DIR := $(BUILD_DIR)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
ECO_BENCH_RUNS ?= eco/bench_runs.txt
ECO_DESIGN := $(ECO_SOURCES)/design.json
ECO_RTL_LIST := $(ECO_SOURCES)/rtl/files.f

REV2_DIR := $(BUILD_DIR)/rev2

BASE_EXPECTED ?= eco/base_release12.txt
BASE_DEF ?= $(FLOW_DIR)/final.def
BASE_GDS ?= $(FLOW_DIR)/final.gds

.PHONY: eco_sources rev2_synth check_base FORCE

# the patch and run files are optional, and a file that comes or goes changes
# the digest list, so the copy is made again only when some content changed
eco_inputs = $(sort $(shell find rtl tb -type f)) design.json scripts/eco_sources.py \
  $(wildcard $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_BENCH_RUNS))

$(ECO_DIR)/inputs.sha256: FORCE
	mkdir -p $(ECO_DIR)
	@sha256sum $(eco_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DESIGN): $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_RTL_PATCH)
	if [ -f $(ECO_TB_PATCH) ]; then \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_TB_PATCH); \
	fi
	python3 scripts/eco_sources.py --sources $(ECO_SOURCES) --runs $(ECO_BENCH_RUNS) --output $@

eco_sources: $(ECO_DESIGN)

# synthesis by the main rule, with the patched list in a build folder of its own
rev2_synth: eco_sources
	$(MAKE) --no-print-directory BUILD_DIR=$(REV2_DIR) RTL_LIST=$(ECO_RTL_LIST) synth

# the base layout is read as it stands: make gds builds it first
check_base:
	python3 scripts/check_base.py --def $(BASE_DEF) --gds $(BASE_GDS) \
	  --expected $(BASE_EXPECTED) --report $(ECO_DIR)/base_check.rpt
