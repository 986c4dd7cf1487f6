# FLOORPLAN
# The grade takes A0's slot in the chip, so the die box is release 1.2's and not sized from the area.
# The core, notch, macro rows and pins follow from it as they do in A0.
set die_box {297.324 230.85}

# CLOCK TREE
# The trunk takes the largest tree buffer, because a weak one on the long trunk from the clock pin breaks
# 120 ps on global routes. With 10 ps of hold uncertainty every SRAM needs the whole lead, so each macro
# is measured against its own channel flops and the row is tuned on the smallest lead.
set trunk_buffer BUFx24_ASAP7_75t_SL
# With the spare islands in, one gated branch's first net ran from its BUFx24 to loads 95 um away and
# read 129.6 ps on global routes. A bound between tree cells buffers such runs: at 60 um the free tree's
# mean insertion at SS was 430.0 ps, at 80 um 370.5 ps, both within the skew budget and under 120 ps on
# the flow's extraction (clock tree with spare islands run record).
set tree_buffer_distance 80
# The tree takes no BUFx4f. Given it, the builder drove two subtrees of 13 leaf buffers each from a
# BUFx4f whose stage read 42 ps at SS, so that their 400 registers came 21 to 25 ps after the free tree's
# mean and broke the local skew budget. From BUFx6f up every branch and pair was within budget, at 361 ps
# of insertion (run record of the grade's challenge window).
set tree_buffers {BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set macro_lead 40.0
set macro_tuning each_macro

# REPAIR
# The hold margin is A0's 5 ps. On the grade's own layout the flow's extraction read at most 2.6 ps more
# hold slack than sign-off's at FF, and 3.3 ps at SS, over the 1,000 worst ends (make hold-correlation).
# Every data net is repaired transition_margin under the 120 ps limit. Over every data net above 80 ps
# of release 1.2's A0 and B0, sign-off read transition at most 1.112 times the flow's two-layer
# extraction, which needs 10.1%, so the margin is 11% (transition correlation run record).
set hold_margin 5
set transition_limit 120
set frozen_transition 120
set transition_margin 0.11

# EXTRACTION
# Two metal layers of surroundings: with one, M7 under the M9 supply straps and M2 along the south edge
# read light, and sign-off read transition up to 30% above the flow (transition correlation run record).
set extraction_depth 2
