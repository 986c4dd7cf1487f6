include tools/backend.mk

# CORNERS
# Setup is repaired at SS and hold at SS and FF. The SRAM has a typical view only, read at both.
SLOW_LIB_FILES = $(LIB_FILES)
FAST_LIB_FILES = $(subst _SS_,_FF_,$(filter-out %/fakeram_256x128.lib,$(LIB_FILES))) $(LIB_DIR)/fakeram_256x128.lib
export SLOW_LIB_FILES FAST_LIB_FILES

BACKEND_SCRIPTS = flow/corners.tcl

# CLOCK TREE
cts: $(RESULTS_DIR)/6_cts.odb
$(RESULTS_DIR)/6_cts.odb: $(RESULTS_DIR)/5_detail_place.odb $(BACKEND_SCRIPTS) flow/cts.tcl
	@mkdir -p $(LOGS_DIR)
	$(call backend_stage,cts)

.PHONY: cts
