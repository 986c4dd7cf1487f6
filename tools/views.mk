# HAND-OFF VIEWS
views_session = laypnr -threads $(THREADS) -no_init -no_splash --run-record $(1).json --no-guess $(if $(2),--allow $(2)) \
  -exit flow/views.tcl > $(1).log 2>&1

# The timing model leaves out set_max_delay bounds that end on a clock (LPN-0006). The SDC sets those for
# the APB bridge's crossings between clk and pclk, inside the block.
views_corner = $(call views_session,$(1),LPN-0006)

# A mode's SDC is written with the three corners loaded, so the messages that the stages after
# placement let pass for two corners pass here too (tools/backend.mk).
views_mode_allow = STA-1122,STA-1140
views_mode = $(call views_session,$(1),$(views_mode_allow))
views_abstract = $(call views_session,$(1))
