# SOURCES
# rtl/ and tb/ hold the RTL and the testbench as first released. Every change
# since is a patch in patches/, applied in the order of patches/series to a
# copy in build/src, and synthesis, the layout, the sign-off and the
# project's own checks read that copy. The copy is written again each time
# make reads this file, before any target is judged, so that a change in
# rtl/, tb/ or patches/ (a planted fault too) reaches it; a patch that does
# not apply stops make. Only files whose content changed are rewritten.
SRC_DIR := $(BUILD)/src
PATCH_SERIES := $(addprefix $(PROJECT_DIR)/patches/,$(shell sed -e 's/\#.*//' $(PROJECT_DIR)/patches/series))
SOURCES_STATUS := $(shell bash $(PROJECT_DIR)/scripts/sources.sh $(PROJECT_DIR) $(SRC_DIR) $(PATCH_SERIES) 2>&1 || echo "sources: FAILED")
$(if $(findstring sources: FAILED,$(SOURCES_STATUS)),$(error $(SOURCES_STATUS)))
RTL_FILES := $(patsubst $(PROJECT_DIR)/%,$(SRC_DIR)/%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

.PHONY: sources
sources:
	@echo "sources: $(SRC_DIR) holds rtl/ and tb/ with $(notdir $(PATCH_SERIES))"
