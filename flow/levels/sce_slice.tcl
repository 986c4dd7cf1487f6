# FLOORPLAN
# The die box is release 1.2's, the chip's slot, which came from 53% utilization of the L-shaped core at
# the RTL freeze. Sized from the area again, the revision byte's logic gave a box one row lower.
set utilization 0.53
set die_box {297.324 230.85}

# CLOCK TREE
# The tree's trunk keeps the buffers that the builder chose. Each macro row hangs on one branch, tuned
# by trial on the row: the mean clock of its macros leads the mean clock of their channel flops by
# macro_lead at FF, on placement estimates.
set trunk_buffer ""
# B0 keeps this tree under its 120 ps, so the builder takes no buffer smaller than BUFx12f: given BUFx4f,
# it sized one for 16 leaf buffers on placement estimates (76 ps), which sign-off's extraction read at
# 126.6 ps. Upsizing such buffers after the tree was built broke its balance (clock tree with spare
# islands run record).
set tree_buffers {BUFx12f BUFx16f BUFx24}
# With these buffers the builder's balance moved with the free tree's aim (flow/cts.tcl) by more than
# the aim itself. On the flow's extraction, aimed 3 ps late one gated branch came 11.3 ps early at FF,
# aimed 0 ps two came up to 11.3 ps late at SS, and aimed 1.5 ps one came 13.3 ps early at FF; aimed
# 2 ps every branch lay within 8.8 ps of the free tree (clock tree with spare islands run record).
set free_tree_aim 2
# The prefix unit's value gate arrives earlier against the free tree at FF than at SS in every tree of
# this kind (by 4.0 to 7.2 ps): sign-off's extraction read it 10.4 ps early at FF, over the 10 ps budget,
# and 3.6 ps early at SS. On the same routes and extraction, the LVT ICGx2 moves its branch 12.2 ps
# later at SS and 4.0 ps at FF; a BUFx4f ahead of the gate moved it 18.5 and 12.1 ps (clock tree with
# spare islands run record). The post-route hold stage makes the swap (flow/hold.tcl).
set gate_masters {u_prefix.u_value_gate.u_icg ICGx2_ASAP7_75t_L}
set macro_lead 40.0
set macro_tuning row_mean

# REPAIR
# Hold is repaired to hold_margin over the SDC's hold uncertainty, in A0 and in the B0 ECO alike. On the
# 1,000 worst hold ends of the release 1.1 layout, the flow's extraction read at most 4.75 ps more slack
# than sign-off's (extraction correlation run record). Data nets are repaired to the SDC's 160 ps, and
# nets whose drivers the B0 ECO freezes to B0's 120 ps.
set hold_margin 5
set transition_limit 160
set frozen_transition 120
set transition_margin 0.0

# EXTRACTION
# Two metal layers of surroundings, the smallest depth that reaches the M9 straps over M7 and the M2 along
# the south edge (transition correlation run record). At one layer sign-off read nets up to 1.30 times
# the flow; at two, 1.112.
set extraction_depth 2
