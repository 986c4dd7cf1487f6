include tools/eco.mk

# B0 is an ECO on A0's layout, so its targets stand in A0's make only.
ifeq ($(LEVEL),sce_slice)
B0_DIR ?= build/b0
B0_FINAL = $(B0_DIR)/final
B0_SDC = $(B0_DIR)/sce_slice_b0.sdc

# B0 CONSTRAINTS
# The A0 constraints with the B0 hold uncertainty and transition limit.
$(B0_SDC): $(SDC_FILE) eco/b0_sdc.patch
	@mkdir -p $(B0_DIR)
	patch -s -o - $(SDC_FILE) eco/b0_sdc.patch > $@

# ECO
# The ECO works on a copy of A0's final database, so A0's results stay as make left them, and reads
# A0's extraction from the finishing stage.
$(B0_DIR)/a0_final.odb: $(RESULTS_DIR)/9_final.odb
	@mkdir -p $(B0_DIR)
	cp $< $@

$(B0_FINAL)/sce_slice_b0.odb: $(B0_DIR)/a0_final.odb $(B0_SDC) $(BACKEND_SCRIPTS) eco/b0.tcl tools/eco_checks.tcl
	@mkdir -p $(B0_DIR)/logs $(B0_DIR)/reports $(B0_FINAL)
	RESULTS_DIR=$(B0_DIR) REPORTS_DIR=$(B0_DIR)/reports SDC_FILE=$(B0_SDC) A0_SPEF=$(FINAL_DIR)/sce_slice.spef \
	  $(call eco_stage,b0)

# GDS AND PICTURE
$(B0_FINAL)/sce_slice_b0.gds: $(B0_FINAL)/sce_slice_b0.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --cells $(CELL_GDS) \
	  --def $(B0_FINAL)/sce_slice_b0.def --out $@ > $(B0_DIR)/logs/gds.log 2>&1

$(B0_DIR)/sce_slice_b0.png: $(B0_FINAL)/sce_slice_b0.odb flow/picture.tcl
	PICTURE_DEF=$(B0_FINAL)/sce_slice_b0.def PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(B0_DIR)/logs/picture.log 2>&1

b0: $(B0_FINAL)/sce_slice_b0.gds $(B0_DIR)/sce_slice_b0.png

# ECO CHECK
eco-check:
	python3 scripts/check_eco.py $(FINAL_DIR)/sce_slice.def $(B0_FINAL)/sce_slice_b0.def --lef $(SC_LEF) $(ADDITIONAL_LEFS)

# B0 SIGN-OFF
B0_SIGNOFF_CONFIG = signoff/sce_slice_b0.toml
signoff-b0: b0
	env -u SCE_MODE signoff run $(B0_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
	$(MAKE) clock-skew CLOCK_NAME="B0, sign-off extraction" CLOCK_LAYOUT=$(B0_FINAL)/sce_slice_b0.odb \
	  SDC_FILE=$(B0_SDC) CLOCK_REPORT=$(B0_DIR)/reports/clock_skew LOGS_DIR=$(B0_DIR)/logs \
	  CLOCK_SPEF_SS=build/signoff/sce_slice_b0/parasitics/SS.spef CLOCK_SPEF_FF=build/signoff/sce_slice_b0/parasitics/FF.spef
	$(MAKE) xcheck
	$(MAKE) scan-check NETLIST=$(B0_FINAL)/sce_slice_b0.v
	$(MAKE) cell-check LAYOUT=$(B0_FINAL)/sce_slice_b0.def
	$(MAKE) eco-check

# TRANSITION AGAINST SIGN-OFF
B0_SLEW_SPEF ?= $(B0_FINAL)/sce_slice_b0.spef
B0_SIGNOFF_DIR ?= build/signoff/sce_slice_b0
B0_SLEW_NAME ?= B0 at $(B0_FINAL)
slew-correlation-b0:
	$(MAKE) slew-correlation SDC_FILE=$(B0_SDC) SLEW_LAYOUT=$(B0_FINAL)/sce_slice_b0.odb SLEW_DEF=$(B0_FINAL)/sce_slice_b0.def \
	  SLEW_SPEF=$(B0_SLEW_SPEF) SLEW_SIGNOFF_DIR=$(B0_SIGNOFF_DIR) SLEW_NAME="$(B0_SLEW_NAME)" \
	  SLEW_REPORT=$(B0_DIR)/reports/slew_correlation LOGS_DIR=$(B0_DIR)/logs

.PHONY: b0 eco-check signoff-b0 slew-correlation-b0
else
b0 eco-check signoff-b0 slew-correlation-b0:
	@echo "B0 is an ECO on A0: make $@ with LEVEL=sce_slice" >&2; exit 1

.PHONY: b0 eco-check signoff-b0 slew-correlation-b0
endif
