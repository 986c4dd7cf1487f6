# RESET X CHECK
# Four states from an unknown start, with the level's RTL defines. A failed check ends the run with
# exit 1.
four_state_sim = poppy sim $(addprefix +define+,$(RTL_DEFINES)) $(1) --top $(2) --seed 1 --threads $(THREADS) > $(3) 2>&1

# SCAN SHIFT
# The kit's cell models run with their timing blocks off.
netlist_sim = poppy sim -nospecify $(1) --top $(2) --seed 1 --threads $(THREADS) > $(3) 2>&1

# PASS TIME
# The testbench reads its case below the working folder, so the run starts in the given folder and the
# log path stays relative to the caller's.
bench_sim = (cd $(1) && poppy sim --timescale $(2) $(addprefix +define+,$(RTL_DEFINES)) $(3) --top $(4) --seed 1 \
  --threads $(THREADS)) > $(5) 2>&1
