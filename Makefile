include tools/tools.mk

.DELETE_ON_ERROR:

# LEVEL
# sce_slice is A0, from which the B0 ECO starts. sce_slice_9600 is the 1.2 GHz speed grade: the same RTL
# with its define, and its own design file, constraints, layout settings, sign-off configuration and
# build folders.
LEVEL ?= sce_slice
A0_RESULTS_DIR = build/flow
GRADE_RESULTS_DIR = build/flow_9600
ifeq ($(LEVEL),sce_slice)
DESIGN_FILE = design.json
RTL_DEFINES =
SDC_FILE ?= constraints/sce_slice.sdc
RESULTS_DIR ?= $(A0_RESULTS_DIR)
LEVEL_NAME = A0
CHECKS_DIR ?= build/checks
PICTURE_DOC ?= doc/images/sce_slice_placed.png
ROUTED_PICTURE ?= doc/images/sce_slice_routed.png
CONGESTION_PICTURE ?= doc/images/sce_slice_congestion.png
else ifeq ($(LEVEL),sce_slice_9600)
DESIGN_FILE = designs/sce_slice_9600.json
SDC_FILE ?= constraints/sce_slice_9600.sdc
RESULTS_DIR ?= $(GRADE_RESULTS_DIR)
LEVEL_NAME = grade 9600
CHECKS_DIR ?= build/checks_9600
RTL_DEFINES = SCE_GRADE_9600=1
PICTURE_DOC ?= $(RESULTS_DIR)/sce_slice_placed.png
ROUTED_PICTURE ?= doc/images/sce_slice_9600_routed.png
CONGESTION_PICTURE ?= doc/images/sce_slice_9600_congestion.png
else
$(error LEVEL is sce_slice or sce_slice_9600, not $(LEVEL))
endif
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
LEVEL_SETTINGS = flow/levels/$(LEVEL).tcl
export RTL_DEFINES LEVEL_SETTINGS

# A make of another level starts from that level's own folders and constraints, not from the ones that
# this one exports.
other_level = env -u RESULTS_DIR -u REPORTS_DIR -u LOGS_DIR -u SDC_FILE -u RTL_DEFINES $(MAKE) LEVEL=$(1)

# DESIGN
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SCE_MODE ?= merged

# PLATFORM
# Slow corner only, three Vts. The first library sets the time unit, and the SRAM's view comes last.
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LIB_FILES = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(LIB_DIR)/fakeram_256x128.lib

REPORTS_DIR ?= $(RESULTS_DIR)/reports
LOGS_DIR ?= $(RESULTS_DIR)/logs
export PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES RESULTS_DIR REPORTS_DIR SDC_FILE SCE_MODE

NETLIST = $(RESULTS_DIR)/synth/sce_slice.v

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(RTL_FILES) $(SDC_FILE) $(DESIGN_FILE) tools/synth.tcl
	@mkdir -p $(LOGS_DIR)
	$(call synthesize,$(RESULTS_DIR)/synth $(SDC_FILE) $(RTL_FILES),1_synth)

# FLOORPLAN
floorplan: $(RESULTS_DIR)/2_floorplan.odb
$(RESULTS_DIR)/2_floorplan.odb: $(NETLIST) flow/setup.tcl flow/floorplan.tcl $(LEVEL_SETTINGS) constraints/pin_order.txt
	@mkdir -p $(LOGS_DIR)
	NETLIST=$(NETLIST) $(call place_route,floorplan)

# POWER GRID
pdn: $(RESULTS_DIR)/3_pdn.odb
$(RESULTS_DIR)/3_pdn.odb: $(RESULTS_DIR)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl
	@mkdir -p $(LOGS_DIR)
	$(call place_route,pdn)

# PLACEMENT
place: $(RESULTS_DIR)/4_place.odb
$(RESULTS_DIR)/4_place.odb: $(RESULTS_DIR)/3_pdn.odb flow/setup.tcl flow/place.tcl flow/spares.tcl flow/scan_swap.tcl flow/scan_stitch.tcl
	@mkdir -p $(LOGS_DIR)
	$(call place_route,place)

detail_place: $(RESULTS_DIR)/5_detail_place.odb
$(RESULTS_DIR)/5_detail_place.odb: $(RESULTS_DIR)/4_place.odb flow/setup.tcl flow/detail_place.tcl tools/place_checks.tcl
	@mkdir -p $(LOGS_DIR)
	$(call place_route,detail_place)

# EQUIVALENCE
# The placed netlist has scan. Its scan outputs are taken off a copy, as they are off the reference, and
# scan_en is held low. The spare cells, which the RTL lacks and nothing reads in the function, are taken
# off the copy as well. The checker refuses paths through links, so it runs in the real folder.
EQUIV_DIR = $(abspath $(realpath $(RESULTS_DIR)))/equiv
equiv: $(RESULTS_DIR)/5_detail_place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/reference $(EQUIV_DIR)/netlist $(EQUIV_DIR)/scan
	python3 scripts/remove_ports.py $(reference_words) $(EQUIV_DIR)/reference/sce_slice.v scan_out
	python3 scripts/remove_ports.py $(RESULTS_DIR)/5_detail_place.v $(EQUIV_DIR)/scan/sce_slice.v scan_out
	python3 scripts/remove_spares.py $(EQUIV_DIR)/scan/sce_slice.v $(EQUIV_DIR)/netlist/sce_slice.v
	$(call equivalence_job,$(LIB_FILES)) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(call equivalence,job.yaml,$(abspath $(LOGS_DIR))/equivalence.log)

# FLOORPLAN AND SCAN CHECK
# A level with a fixed die box stands in A0's slot, so its outline, core and pins are held to A0's
# floorplan as well, which is built first where it is missing.
FLOORPLAN_REFERENCE = $(if $(filter sce_slice,$(LEVEL)),,$(A0_RESULTS_DIR)/2_floorplan.def)
check_floorplan: $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/5_detail_place.odb
	$(if $(FLOORPLAN_REFERENCE),$(call other_level,sce_slice) floorplan)
	for stage in floorplan:2_floorplan placed:5_detail_place; do \
	  CHECK_STAGE=$${stage%%:*} CHECK_DEF=$(RESULTS_DIR)/$${stage##*:}.def CHECK_REFERENCE=$(FLOORPLAN_REFERENCE) \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LOGS_DIR)/check_$${stage%%:*}.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE|Error)' $(LOGS_DIR)/check_$${stage%%:*}.log; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# EARLY SIGN-OFF
early: $(RESULTS_DIR)/5_detail_place.odb
	env -u SCE_MODE signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/5_detail_place.def

# CI
# Synthesis through placement, which stops on an unmatched constraint, an unconstrained endpoint, an
# illegal macro or an unconnected supply, then equivalence, the floorplan check and early sign-off.
ci-flow: detail_place
	$(MAKE) equiv
	$(MAKE) check_floorplan
	$(MAKE) early

.PHONY: synth floorplan pdn place detail_place equiv check_floorplan early ci-flow

include verify.mk
include flow/backend.mk

# PICTURE
PICTURE_DEF ?= $(RESULTS_DIR)/5_detail_place.def
PICTURE_PNG ?= $(RESULTS_DIR)/picture.png
picture: $(PICTURE_DEF) flow/picture.tcl
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(abspath $(PICTURE_PNG)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(LOGS_DIR)/picture.log 2>&1
	convert $(PICTURE_PNG) -resize 800x $(PICTURE_DOC)

# CONGESTION PICTURE
# The first global route's overflow, drawn by our own script over the die and the macros.
congestion_picture: $(RESULTS_DIR)/7_grt.odb scripts/congestion_picture.py
	python3 scripts/congestion_picture.py $(RESULTS_DIR)/7_grt.def $(REPORTS_DIR)/7_congestion.rpt \
	  $(CONGESTION_PICTURE)

.PHONY: picture congestion_picture
include checks.mk
include eco/b0.mk
include eco/b1_source.mk
include eco/b1.mk
include handoff.mk
