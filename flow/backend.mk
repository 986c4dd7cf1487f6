include tools/backend.mk

# CORNERS
# Setup is repaired at SS and hold at SS and FF. The SRAM has a typical view only, read at both.
SLOW_LIB_FILES = $(LIB_FILES)
FAST_LIB_FILES = $(subst _SS_,_FF_,$(filter-out %/fakeram_256x128.lib,$(LIB_FILES))) $(LIB_DIR)/fakeram_256x128.lib
export SLOW_LIB_FILES FAST_LIB_FILES

BACKEND_SCRIPTS = flow/corners.tcl $(LEVEL_SETTINGS)
FINAL_DIR = $(RESULTS_DIR)/final

# CLOCK TREE
cts: $(RESULTS_DIR)/6_cts.odb
$(RESULTS_DIR)/6_cts.odb: $(RESULTS_DIR)/5_detail_place.odb $(BACKEND_SCRIPTS) flow/cts.tcl
	@mkdir -p $(LOGS_DIR)
	$(call backend_stage,cts)

# ROUTING
grt: $(RESULTS_DIR)/7_grt.odb
$(RESULTS_DIR)/7_grt.odb: $(RESULTS_DIR)/6_cts.odb $(BACKEND_SCRIPTS) flow/grt.tcl
	$(call backend_stage,grt)

route: $(RESULTS_DIR)/8_route.odb
$(RESULTS_DIR)/8_route.odb: $(RESULTS_DIR)/7_grt.odb $(BACKEND_SCRIPTS) flow/route.tcl
	$(call backend_stage,route)

# POST-ROUTE HOLD
hold: $(RESULTS_DIR)/8_hold.odb
$(RESULTS_DIR)/8_hold.odb: $(RESULTS_DIR)/8_route.odb $(BACKEND_SCRIPTS) flow/hold.tcl
	$(call backend_stage,hold)

# FILL AND FINAL VIEWS
finish: $(RESULTS_DIR)/9_final.odb
$(RESULTS_DIR)/9_final.odb: $(RESULTS_DIR)/8_hold.odb $(BACKEND_SCRIPTS) flow/finish.tcl
	$(call backend_stage,finish)

# GDS
# KLayout streams the final DEF with the platform's layer map and merges the cell layouts. The SRAMs
# have no layout in the platform and stay empty.
PYTHON_EXE ?= python3
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(FINAL_DIR)/sce_slice.gds
$(FINAL_DIR)/sce_slice.gds: $(RESULTS_DIR)/9_final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --cells $(CELL_GDS) \
	  --def $(FINAL_DIR)/sce_slice.def --out $@ > $(LOGS_DIR)/gds.log 2>&1

# ROUTED PICTURE
routed_picture: $(ROUTED_PICTURE)
$(ROUTED_PICTURE): $(RESULTS_DIR)/9_final.odb flow/picture.tcl
	PICTURE_DEF=$(FINAL_DIR)/sce_slice.def PICTURE_PNG=$(abspath $(RESULTS_DIR)/sce_slice_routed.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS_DIR)/routed_picture.log 2>&1
	convert $(RESULTS_DIR)/sce_slice_routed.png -resize 800x $@

layout: gds routed_picture

# SIGN-OFF
# One level's sign-off, then the project's own checks on its final netlist and layout.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?= --record
SIGNOFF_DIR = build/signoff/$(LEVEL)
signoff-level: $(FINAL_DIR)/sce_slice.gds
	env -u SCE_MODE signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
	$(MAKE) clock-skew CLOCK_NAME="$(LEVEL_NAME), sign-off extraction" \
	  CLOCK_SPEF_SS=$(SIGNOFF_DIR)/parasitics/SS.spef CLOCK_SPEF_FF=$(SIGNOFF_DIR)/parasitics/FF.spef
	$(MAKE) xcheck
	$(MAKE) scan-check NETLIST=$(FINAL_DIR)/sce_slice.v
	$(MAKE) cell-check LAYOUT=$(FINAL_DIR)/sce_slice.def
	$(MAKE) spare-check LAYOUT=$(FINAL_DIR)/sce_slice.def
	$(MAKE) check_floorplan
	python3 scripts/pin_table.py $(FINAL_DIR)/sce_slice.def constraints/pin_order.txt

# A0, B0 AND THE GRADE
# A whole sign-off run takes 20 to 40 minutes and up to 36 GB, so two never run at once on the 48 GB
# machine. The grade's layout (3 GB at most) is built beside A0's sign-off, the B0 ECO (2 GB) and B1's
# coverage and mutants beside the grade's sign-off, and B1's layout beside B0's sign-off. A failure of the grade is recorded and ends make signoff with an error after B0,
# so that A0 and B0 are signed off whatever the grade's state.
GRADE_FAILED = build/signoff/sce_slice_9600.failed
ifeq ($(LEVEL),sce_slice)
signoff:
	@mkdir -p build/signoff
	rm -f $(GRADE_FAILED)
	$(MAKE) -j 2 --output-sync=target signoff-level grade-layout
	$(MAKE) -j 3 --output-sync=target grade-signoff b0 b1-function SIGNOFF_JOBS=4
	$(MAKE) -j 2 --output-sync=target signoff-b0 b1
	$(MAKE) signoff-b1
	@if [ -f $(GRADE_FAILED) ]; then echo "sce_slice_9600: $$(cat $(GRADE_FAILED))"; exit 1; fi
else
signoff: signoff-level
endif

grade-layout:
	$(call other_level,sce_slice_9600) gds || echo "the layout failed" > $(GRADE_FAILED)

grade-signoff:
	[ -f $(GRADE_FAILED) ] || $(call other_level,sce_slice_9600) signoff-level \
	  || echo "the sign-off or one of the project's checks failed" > $(GRADE_FAILED)

# EXTRACTION AGAIN
# Extracts the final layout once more with the flow's present settings, in place of the finish stage's
# file, for a layout built before they changed.
extract: $(RESULTS_DIR)/9_final.odb
	$(call backend_stage,extract)

.PHONY: cts grt route hold finish gds routed_picture layout signoff-level signoff grade-layout grade-signoff extract

# HOLD CORRELATION
# The flow's hold slack on global routes, on its own extraction of the final layout and on sign-off's
# extraction of it (sign-off writes one for all corners), against the figures of the last sign-off run
# of that layout.
HOLD_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
hold-correlation:
	HOLD_SOURCE=grt HOLD_OUT=$(REPORTS_DIR)/hold_ends_grt.tsv $(call backend_stage,hold_ends)
	HOLD_SOURCE=spef HOLD_SPEF=$(FINAL_DIR)/sce_slice.spef HOLD_OUT=$(REPORTS_DIR)/hold_ends_spef.tsv $(call backend_stage,hold_ends)
	HOLD_SOURCE=spef HOLD_SPEF=$(HOLD_SIGNOFF_DIR)/parasitics/FF.spef HOLD_OUT=$(REPORTS_DIR)/hold_ends_signoff_rc.tsv \
	  $(call backend_stage,hold_ends)
	python3 scripts/hold_correlation.py --signoff $(HOLD_SIGNOFF_DIR)/timing/func \
	  --flow extraction=$(REPORTS_DIR)/hold_ends_spef.tsv --flow global=$(REPORTS_DIR)/hold_ends_grt.tsv \
	  --flow signoff_rc=$(REPORTS_DIR)/hold_ends_signoff_rc.tsv --def $(FINAL_DIR)/sce_slice.def --lef $(ADDITIONAL_LEFS) \
	  > $(REPORTS_DIR)/hold_correlation.rpt; status=$$?; cat $(REPORTS_DIR)/hold_correlation.rpt; exit $$status

.PHONY: hold-correlation

# CLOCK SKEW
# Clock branch arrivals and the local skew of timed register pairs of a final layout, against the
# register tree's budget (plan, Clocks, resets and modes). make signoff reads sign-off's extraction of
# each corner; by default the flow's own is read at both.
CLOCK_SKEW_BUDGET = --branch 10 10 --local 30 20 --tree 40 40
CLOCK_LAYOUT ?= $(RESULTS_DIR)/9_final.odb
CLOCK_SPEF_SS ?= $(FINAL_DIR)/sce_slice.spef
CLOCK_SPEF_FF ?= $(CLOCK_SPEF_SS)
CLOCK_REPORT ?= $(REPORTS_DIR)/clock_skew
clock-skew:
	CLOCK_DB=$(CLOCK_LAYOUT) CLOCK_SPEF_SS=$(CLOCK_SPEF_SS) CLOCK_SPEF_FF=$(CLOCK_SPEF_FF) CLOCK_OUT=$(CLOCK_REPORT) \
	  $(call backend_stage,clock_skew)
	python3 scripts/clock_skew.py $(CLOCK_REPORT) --name "$(CLOCK_NAME)" $(CLOCK_SKEW_BUDGET) > $(CLOCK_REPORT).rpt; \
	  status=$$?; cat $(CLOCK_REPORT).rpt; exit $$status

.PHONY: clock-skew

# PARASITICS AGAINST SIGN-OFF
# The nets of the hold paths to the ends in PATH_ENDS (data, launch and capture clocks), and their
# parasitics in the flow's final extraction against sign-off's, with the fit by layer and via over all
# routed nets of the layout.
PATH_ENDS ?= $(REPORTS_DIR)/path_ends.txt
FLOW_SPEF ?= $(FINAL_DIR)/sce_slice.spef
parasitics-compare:
	PATH_ENDS=$(PATH_ENDS) PATH_SPEF=$(FLOW_SPEF) PATH_NETS_OUT=$(REPORTS_DIR)/path_nets.txt $(call backend_stage,path_nets)
	python3 scripts/parasitics_compare.py --nets $(REPORTS_DIR)/path_nets.txt flow=$(FLOW_SPEF) \
	  signoff=$(HOLD_SIGNOFF_DIR)/parasitics/FF.spef > $(REPORTS_DIR)/parasitics_paths.rpt
	awk '/^NETS/ {on = 1; next} /^END NETS/ {on = 0} on && $$1 == "-" {name = $$2} on && /ROUTED/ && name {print name; name = ""}' \
	  $(FINAL_DIR)/sce_slice.def | sed 's/\\//g' > $(REPORTS_DIR)/routed_nets.txt
	python3 scripts/parasitics_compare.py --quiet --nets $(REPORTS_DIR)/routed_nets.txt --def $(FINAL_DIR)/sce_slice.def \
	  flow=$(FLOW_SPEF) signoff=$(HOLD_SIGNOFF_DIR)/parasitics/FF.spef > $(REPORTS_DIR)/parasitics_layers.rpt
	cat $(REPORTS_DIR)/parasitics_layers.rpt

.PHONY: parasitics-compare

# TRANSITION AGAINST SIGN-OFF
# The transition at SS of every data net of a layout on the flow's extraction and on sign-off's, the
# second held to sign-off's own reports, and the repair margin that covers the nets over 80 ps in
# either. Any layout and sign-off run can be given. SLEW_SPEF=extract extracts the layout again with
# the flow's present settings. Both tables are timed in the func mode, which sign-off's reports are.
SLEW_LAYOUT ?= $(RESULTS_DIR)/9_final.odb
SLEW_DEF ?= $(FINAL_DIR)/sce_slice.def
SLEW_SPEF ?= $(FINAL_DIR)/sce_slice.spef
SLEW_SIGNOFF_DIR ?= build/signoff/$(LEVEL)
SLEW_NAME ?= $(LEVEL) at $(SLEW_LAYOUT)
SLEW_REPORT ?= $(REPORTS_DIR)/slew_correlation
slew-correlation:
	SLEW_DB=$(SLEW_LAYOUT) SLEW_SPEF=$(SLEW_SPEF) SLEW_OUT=$(SLEW_REPORT)_flow.tsv SCE_MODE=func \
	  $(call backend_stage,slew_nets)
	mv $(LOGS_DIR)/slew_nets.log $(SLEW_REPORT)_flow.log
	SLEW_DB=$(SLEW_LAYOUT) SLEW_SPEF=$(SLEW_SIGNOFF_DIR)/parasitics/SS.spef SLEW_OUT=$(SLEW_REPORT)_signoff.tsv SCE_MODE=func \
	  $(call backend_stage,slew_nets)
	mv $(LOGS_DIR)/slew_nets.log $(SLEW_REPORT)_signoff.log
	python3 scripts/slew_correlation.py --name "$(SLEW_NAME)" --flow $(SLEW_REPORT)_flow.tsv --signoff-rc $(SLEW_REPORT)_signoff.tsv \
	  --signoff $(SLEW_SIGNOFF_DIR)/timing --def $(SLEW_DEF) $(if $(SLEW_MARGIN),--margin $(SLEW_MARGIN)) > $(SLEW_REPORT).rpt; \
	  status=$$?; cat $(SLEW_REPORT).rpt; exit $$status

.PHONY: slew-correlation

# SRAM INPUT HOLD
# Hold at the SRAM inputs of the final layout on its extraction, and of the clock tree stage on
# placement estimates, by row and macro.
sram-hold:
	SRAM_HOLD_SOURCE=cts SRAM_HOLD_OUT=$(REPORTS_DIR)/sram_hold_cts $(call backend_stage,sram_hold)
	SRAM_HOLD_SOURCE=spef SRAM_HOLD_SPEF=$(FINAL_DIR)/sce_slice.spef SRAM_HOLD_OUT=$(REPORTS_DIR)/sram_hold_final $(call backend_stage,sram_hold)
	python3 scripts/sram_hold.py "clock tree stage, placement estimates=$(REPORTS_DIR)/sram_hold_cts" \
	  "final layout, flow extraction=$(REPORTS_DIR)/sram_hold_final" > $(REPORTS_DIR)/sram_hold.rpt; \
	  status=$$?; cat $(REPORTS_DIR)/sram_hold.rpt; exit $$status

.PHONY: sram-hold
