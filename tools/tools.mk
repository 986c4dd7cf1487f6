# THREADS
THREADS ?= 4

# SYNTHESIS
synthesize = gatesyn tools/synth.tcl $(1) > $(LOGS_DIR)/$(2).log 2>&1

# PLACE AND ROUTE
# Every stage leaves a run record and stops at a constraint or setting that matches nothing. The
# asynchronous reset inputs have no input delay by design, and the placement stage checks its
# unconstrained endpoints itself, so those two check_setup messages may pass.
place_route = laypnr -threads $(THREADS) -no_init -no_splash --run-record $(LOGS_DIR)/$(1).json --no-guess \
  --allow STA-9760,STA-9764 -exit flow/$(1).tcl > $(LOGS_DIR)/$(1).log 2>&1
export POST_DETAIL_PLACE_TCL = tools/place_checks.tcl

# EQUIVALENCE
# The reference is the word-level copy of the RTL that synthesis writes, with the registers of the
# netlist under their names, so the check pairs registers one to one.
reference_words = $(RESULTS_DIR)/synth/words.v
equivalence_job = sed 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(1)))|' tools/equivalence.yaml
equivalence = eqcheck --config $(1) > $(2) 2>&1
comma := ,
empty :=
space := $(empty) $(empty)
