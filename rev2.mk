# revision 2: the patched sources laid out by the chip's own stages and
# settings in a build folder of their own

REV2_DIR := $(BUILD_DIR)/rev2
REV2_FLOW := $(REV2_DIR)/flow
REV2_LAYOUT_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(REV2_DIR) RTL_LIST=$(ECO_RTL_LIST)

.PHONY: rev2_layout rev2_place

rev2_place: eco_sources
	$(REV2_LAYOUT_MAKE) detail_place

rev2_layout: eco_sources
	$(REV2_LAYOUT_MAKE) layout
