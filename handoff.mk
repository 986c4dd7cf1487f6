include tools/views.mk

# HAND-OFF VIEWS
# Each revision's views go to a folder of their own outside the checkout. The final DEF stands for the
# layout, so the views follow whatever layout the flow left and never ask make to rebuild it. The 1.2 GHz
# grade is handed off as a revision of its own, sce_slice_9600. B1 is B0's metal-only stepping.
REVISION ?= a0 b0 sce_slice_9600 b1
VIEWS_ROOT ?= /var/cache/bowbells/views
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_LIB_MODE = func

VIEWS_LAYOUT_a0 = $(A0_RESULTS_DIR)/final/sce_slice
VIEWS_LAYOUT_b0 = build/b0/final/sce_slice_b0
VIEWS_LAYOUT_sce_slice_9600 = $(GRADE_RESULTS_DIR)/final/sce_slice
VIEWS_LAYOUT_b1 = build/b1/final/sce_slice_b1
VIEWS_SDC_a0 = constraints/sce_slice.sdc
VIEWS_SDC_b0 ?= $(B0_SDC)
VIEWS_SDC_sce_slice_9600 = constraints/sce_slice_9600.sdc
VIEWS_SDC_b1 ?= $(B0_SDC)

ifneq ($(and $(VIEWS_DIR),$(word 2,$(REVISION))),)
$(error VIEWS_DIR holds one revision's views, and REVISION is $(REVISION))
endif

# LIBRARIES BY CORNER
# The SRAM has a typical view only, which every corner reads.
VIEWS_LIBS_SS = $(LIB_FILES)
VIEWS_LIBS_TT = $(subst _SS_,_TT_,$(filter-out %/fakeram_256x128.lib,$(LIB_FILES))) $(LIB_DIR)/fakeram_256x128.lib
VIEWS_LIBS_FF = $(subst _SS_,_FF_,$(filter-out %/fakeram_256x128.lib,$(LIB_FILES))) $(LIB_DIR)/fakeram_256x128.lib
export VIEWS_LIBS_SS VIEWS_LIBS_TT VIEWS_LIBS_FF

# RULES FOR ONE REVISION
define revision_views
views_dir_$(1) = $$(or $$(VIEWS_DIR),$$(VIEWS_ROOT)/$(1))
views_files_$(1) = $$(addprefix $$(views_dir_$(1))/sce_slice,.gds .lef .v \
  $$(foreach corner,$$(VIEWS_CORNERS),_$$(corner).lib _$$(corner).spef) $$(foreach mode,$$(VIEWS_MODES),_$$(mode).sdc))

$$(views_dir_$(1))/sce_slice.gds: $$(VIEWS_LAYOUT_$(1)).def
	@mkdir -p $$(@D)
	cp $$(VIEWS_LAYOUT_$(1)).gds $$@

$$(views_dir_$(1))/sce_slice.v: $$(VIEWS_LAYOUT_$(1)).def
	@mkdir -p $$(@D)
	cp $$(VIEWS_LAYOUT_$(1)).v $$@

# Timing views are written without the boundary's driving cell, since the top brings its own drivers.
$$(views_dir_$(1))/work/views.sdc: $$(VIEWS_SDC_$(1))
	@mkdir -p $$(@D) $$(views_dir_$(1))/logs
	awk '/^[ \t]*set_driving_cell/ { if (/\\$$$$/) broken = 1; next } { print } END { exit broken }' $$< > $$@

$$(views_dir_$(1))/sce_slice_%.lib $$(views_dir_$(1))/sce_slice_%.spef: $$(VIEWS_LAYOUT_$(1)).def $$(views_dir_$(1))/work/views.sdc flow/views.tcl
	VIEWS_STEP=corner VIEWS_CORNER=$$* SIGNOFF_MODE=$$(VIEWS_LIB_MODE) VIEWS_DIR=$$(views_dir_$(1)) \
	  VIEWS_DEF=$$(VIEWS_LAYOUT_$(1)).def VIEWS_SDC=$$(views_dir_$(1))/work/views.sdc \
	  $$(call views_corner,$$(views_dir_$(1))/logs/corner_$$*)

$$(views_dir_$(1))/sce_slice_%.sdc: $$(VIEWS_LAYOUT_$(1)).def $$(VIEWS_SDC_$(1)) flow/views.tcl
	@mkdir -p $$(@D)/work $$(@D)/logs
	VIEWS_STEP=mode SIGNOFF_MODE=$$* VIEWS_DIR=$$(views_dir_$(1)) VIEWS_DEF=$$(VIEWS_LAYOUT_$(1)).def \
	  VIEWS_SDC=$$(VIEWS_SDC_$(1)) $$(call views_mode,$$(views_dir_$(1))/logs/mode_$$*)

# The block draws nothing on Pad, above M9, so the abstract leaves it open for the top's supply.
$$(views_dir_$(1))/sce_slice.lef: $$(VIEWS_LAYOUT_$(1)).def flow/views.tcl scripts/lef_outline.py scripts/def_layout.py
	@mkdir -p $$(@D)/work $$(@D)/logs
	VIEWS_STEP=abstract VIEWS_DIR=$$(views_dir_$(1)) VIEWS_DEF=$$(VIEWS_LAYOUT_$(1)).def \
	  $$(call views_abstract,$$(views_dir_$(1))/logs/abstract)
	python3 scripts/lef_outline.py $$(views_dir_$(1))/work/sce_slice.box.lef $$(VIEWS_LAYOUT_$(1)).def $$@ \
	  --tech $$(TECH_LEF) --open Pad

views-$(1): $$(views_files_$(1))
	python3 scripts/check_views.py $$(views_dir_$(1)) --def $$(VIEWS_LAYOUT_$(1)).def \
	  --corners $$(VIEWS_CORNERS) --modes $$(VIEWS_MODES)
	python3 scripts/pin_table.py $$(VIEWS_LAYOUT_$(1)).def constraints/pin_order.txt

.PHONY: views-$(1)
endef
$(foreach revision,$(REVISION),$(eval $(call revision_views,$(revision))))

# A missing layout stops the views instead of being built. B1's final DEF has its own rule in eco/b1.mk,
# whose inputs make checks in turn.
define missing_layout
$$(VIEWS_LAYOUT_$(1)).def:
	@echo "views: no $(1) layout at $$@" >&2; exit 1
endef
$(foreach revision,$(filter-out b1,$(REVISION)),$(eval $(call missing_layout,$(revision))))

views: $(addprefix views-,$(REVISION))

# PIN TABLE
PIN_TABLE_DEF ?= $(VIEWS_LAYOUT_a0).def
pin-table: $(PIN_TABLE_DEF) scripts/pin_table.py constraints/pin_order.txt
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) constraints/pin_order.txt --doc doc/integration.rst

.PHONY: views pin-table
