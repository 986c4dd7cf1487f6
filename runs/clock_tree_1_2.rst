Clock tree and scan order for release 1.2
=========================================

Release 1.1's worst setup path at SS (``u_prefix.ck_xr[64]`` to ``u_prefix.ck_bl[76]``, +27.9 ps) and
every worst hold path on record crossed between clock branches. We measured the tree with a report of
our own (``make clock-skew``: flow/clock_skew.tcl writes each register's branch, leaf and early and
late arrival at SS and FF, the tree and the data graph; scripts/clock_skew.py prints each branch's
mean, the spread, the local skew of register pairs joined by a timed path and the scan hops, and fails
over the budget in the plan, Clocks, resets and modes). Arrivals are the mean of the early and late
arrival at a clock pin.

Release 1.1
-----------

On release 1.1's A0 layout (commit 72f6d33) with sign-off's extraction:

::

    SS  free tree 5403 regs  mean 317.4   gated branches -1.2 to +9.6 ps from it
    FF  free tree 5403 regs  mean 221.1   gated branches -15.0 to +0.0 ps from it
    local skew  18.1 / 20.7 ps at SS, 19.2 / 20.3 ps at FF (capture later / earlier)
    spread      25.7 ps at SS, 23.8 ps at FF
    scan hops   8,065 within a branch, 4,234 between branches; hold cells on QN to SI: 22 and 410

- The gated branches sat on the other side of the free tree at each corner. The RTL's clock gate is
  ICGx1 in RVT, whose delay grows from FF to SS by more than that of the SLVT tree around it, so the
  builder's balance could not hold at both corners.
- The 51.8 ps that sign-off's worst setup path shows between two prefix branches is mostly on-chip
  variation: the launch is read late and the capture early (5% on cells and nets) over about 140 ps
  of tree below the point where the two paths part, and the common path gives back 27.7 ps. The two
  registers' mean arrivals differ by 1.4 ps on the flow's extraction.
- Sign-off's clock skew figure (25.5 ps) is the spread of one clock's register arrivals, the largest
  over its modes and corners. It counts no pairs and no branches.
- Scan chains were ordered by place alone, so a third of the shift hops joined two branches, and those
  hops took 410 of A0's 432 hold cells on scan inputs (646 of 675 in B0).

Trials
------

Each trial ran from placement to the final layout; figures are the flow's own extraction. Branch
ranges are the gated branches' means against the free tree's, in ps.

======= ============================================= ====== ====== ============ ============ ====== ====== ====== ======
trial   change                                        setup  hold   SS branches  FF branches  local  spread insert clock
                                                      ps     cells                            SS ps  SS ps  SS ps  mW
======= ============================================= ====== ====== ============ ============ ====== ====== ====== ======
1.1     release 1.1 (extraction without surroundings) 18.3   1,206  +0.1..+11.4  -13.6..-2.3  22.1   29.2   317.4  8.20
t1      SLVT ICGx2, scan by branch                    23.7   698    -1.1..+13.1  -3.3..+9.0   28.9   31.9   302.1  7.92
t4      t1 and a tree built without timing            18.4   795    +0.0..+15.9  -0.4..+12.3  32.3   33.6   318.1  7.31
t7      t1 and the double-width rule on all levels    29.2   684    -0.9..+13.4  -4.0..+9.1   29.1   33.6   303.0  7.88
t8      t1 and a free tree aim of 5 ps                21.5   865    -10.0..+0.0  -6.6..+4.9   19.0   26.2   351.4  9.34
t9      t7 and an aim of 5 ps                         34.2   966    -10.1..-0.0  -6.6..+4.2   20.1   26.0   344.8  9.14
t10     t7, aim 3 ps, new extraction, 5 ps margin     32.0   827    -4.1..+7.8   -5.0..+7.0   15.8   21.1   319.8  9.45
t11     t10 with an aim of 4 ps                       25.6   833    -9.4..+2.9   -4.6..+5.6   17.5   19.6   334.4  9.10
t12     t10 with an aim of 3.5 ps                     24.6   966    -5.2..+6.7   -3.0..+7.9   15.1   18.1   317.5  9.44
t13     t10, setup repaired to 30 ps on global routes 56.6   827    -3.8..+7.8   -4.7..+7.1   15.2   21.4   319.3  9.45
======= ============================================= ====== ====== ============ ============ ====== ====== ====== ======

- The builder's skew bound at 10 ps instead of 20 and its tree repair on the routed tree (with a 10 ps
  bound) left the layout unchanged: the repair undid its round, since it counts the clock gates' own
  pins as sinks. Its gate cloning made no copies. Those three runs equal t1.
- On placement estimates at the clock tree stage every gated branch of t1 was within +4.5 ps of the
  free tree. Routed, they came out 4.6 ps later on the mean, and up to 10.7 ps later for the suffix
  builder's gates, whose registers span up to 160 um. Global-route estimates did not predict the
  routed offsets either (up to 9 ps apart).
- A free tree aim, built as skew by the tree builder, moves the gated branches against the free tree.
  The builder's result moves more than the aim (5 ps put branches 10 ps early), so the aim is 3 ps.
- The double-width rule on every level above the registers, the gated branches' own levels included,
  gained 5.5 ps of setup (t7 against t1).
- With the tree balanced, the worst setup paths at SS still lose about 26 ps to on-chip variation on
  the part of the tree that two registers do not share (common path 17 to 27 ps). The remaining limit
  was the setup repair, which stopped at its 5 ps margin on global routes; repaired to 30 ps, the flow
  reads +56.6 ps for 5 um2 more cell area (t13).
- Clock power rose from 8.2 to 9.5 mW at SS with the aim, which adds tree buffers (1,057 to 1,108).

Scan order
----------

flow/scan_stitch.tcl orders the flops by clock branch first (branches in a serpentine over their
centroids, each branch's flops in a serpentine over their places) and keeps eight chains, chain 7 on
pclk, the same balance (1,747 or 1,748 flops a chain) and the synchronizer pairs. A pair now stays
together only on the same branch; pairs across branches had put 259 hops between branches into one
chain. The scan wire length rose from 55,400 to 59,600 um.

Release 1.2
-----------

``make signoff`` on the layout of commit 88226c1 gave SIGNOFF PASS for A0 (28 checks) and
``make clock-skew`` within the budget on sign-off's extraction. A0, release 1.1 (layout of 72f6d33)
against release 1.2:

===================================================== ================ ================
figure (A0, sign-off's extraction)                    release 1.1      release 1.2
===================================================== ================ ================
free tree mean arrival at SS                          317.4 ps         327.1 ps
gated branches against the free tree, SS              -1.2 to +9.6 ps  -4.5 to +8.0 ps
gated branches against the free tree, FF              -15.0 to +0.0 ps -4.7 to +7.5 ps
local skew at SS, capture later / earlier             18.1 / 20.7 ps   15.2 / 14.8 ps
local skew at FF, capture later / earlier             19.2 / 20.3 ps   11.9 / 12.9 ps
with derates: setup sense at SS, hold sense at FF     51.2 / 39.4 ps   46.6 / 30.7 ps
spread of clk register arrivals, SS / FF              25.7 / 23.8 ps   21.7 / 16.6 ps
sign-off's clock skew figure                          25.5 ps          21.7 ps
tree buffers (all trees) and clock gates              1,057 and 36     1,108 and 36
clock power at SS, the flow's timer                   8.04 mW          9.46 mW
clock power, sign-off's workload at SS                4.97 mW          6.07 mW
A0 setup at SS (sign-off)                             +27.9 ps         +58.8 ps
A0 hold at FF / SS (sign-off)                         +2.2 / +7.7 ps   +6.4 / +16.2 ps
hold cells                                            1,206            827
scan hops between branches                            4,234            36
hold and delay cells between QN and SI                432 (410 on      16 (none on
                                                      hops between)    hops between)
===================================================== ================ ================

Mean arrival of each clk branch at SS on sign-off's extraction, and its offset from the free tree's
mean, in ps:

================================================ ====== ============== ==============
branch (clk)                                     regs   1.1 mean, off  1.2 mean, off
================================================ ====== ============== ==============
free tree                                        5403   317.4 +0.0     327.1 +0.0
u_ingest.u_staging_gate.u_icg                    266    317.1 -0.3     326.4 -0.6
u_mul_array.g_lane[0].u_gate.u_icg               310    318.8 +1.4     327.7 +0.6
u_mul_array.g_lane[1].u_gate.u_icg               310    321.0 +3.6     329.5 +2.5
u_mul_array.g_lane[2].u_gate.u_icg               310    319.2 +1.8     329.6 +2.6
u_prefix.g_group[0].u_gate.u_icg                 124    323.9 +6.6     325.2 -1.9
u_prefix.g_group[1].u_gate.u_icg                 124    324.5 +7.2     325.1 -2.0
u_prefix.g_group[2].u_gate.u_icg                 124    326.2 +8.8     329.8 +2.8
u_prefix.u_value_gate.u_icg                      130    324.4 +7.0     328.8 +1.8
u_round_acc.g_lane[0].u_gate.u_icg               128    323.2 +5.8     328.3 +1.2
u_round_acc.g_lane[1].u_gate.u_icg               128    317.8 +0.4     326.1 -0.9
u_round_acc.g_queue[0].u_gate.u_icg              124    325.2 +7.8     327.5 +0.4
u_round_acc.g_queue[1].u_gate.u_icg              124    326.0 +8.6     325.9 -1.1
u_round_acc.g_queue[2].u_gate.u_icg              124    327.0 +9.6     324.7 -2.4
u_round_acc.g_ring[0].u_gate.u_icg               124    319.0 +1.6     325.0 -2.0
u_round_acc.g_ring[1].u_gate.u_icg               124    319.5 +2.1     326.1 -0.9
u_round_acc.g_ring[2].u_gate.u_icg               124    326.4 +9.0     326.8 -0.3
u_round_acc.g_ring[3].u_gate.u_icg               124    321.5 +4.1     327.2 +0.2
u_round_acc.u_fold_gate.u_icg                    251    320.8 +3.4     323.6 -3.5
u_round_acc.u_fold_value_gate.u_icg              131    324.6 +7.3     326.5 -0.6
u_round_acc.u_g_high_gate.u_icg                  128    321.3 +3.9     326.3 -0.8
u_round_acc.u_g_low_gate.u_icg                   128    318.5 +1.1     326.7 -0.3
u_round_acc.u_gate.u_icg                         194    324.7 +7.4     328.7 +1.6
u_round_acc.u_sum_gate.u_icg                     124    320.9 +3.5     330.4 +3.3
u_round_acc.u_write_gate.u_icg                   146    322.5 +5.1     327.4 +0.3
u_suffix_builder.g_lane[0].u_sum_gate.u_icg      268    322.2 +4.9     328.0 +1.0
u_suffix_builder.g_lane[1].u_sum_gate.u_icg      268    325.7 +8.4     328.5 +1.4
u_suffix_builder.g_pending[0].u_push_gate.u_icg  164    321.3 +4.0     327.4 +0.3
u_suffix_builder.g_pending[1].u_push_gate.u_icg  164    323.1 +5.8     327.6 +0.6
u_suffix_builder.g_pending[2].u_push_gate.u_icg  164    322.0 +4.6     325.5 -1.5
u_suffix_builder.g_slot[0].u_e_gate.u_icg        124    323.5 +6.1     335.0 +8.0
u_suffix_builder.g_slot[0].u_fill_gate.u_icg     132    318.8 +1.4     322.9 -4.2
u_suffix_builder.g_slot[1].u_e_gate.u_icg        124    316.1 -1.2     326.8 -0.3
u_suffix_builder.g_slot[1].u_fill_gate.u_icg     132    317.5 +0.2     324.5 -2.6
u_suffix_builder.g_slot[2].u_e_gate.u_icg        124    324.6 +7.2     328.0 +0.9
u_suffix_builder.g_slot[2].u_fill_gate.u_icg     132    319.6 +2.2     322.6 -4.5
u_suffix_builder.u_gate.u_icg                    1107   321.0 +3.7     327.1 +0.0
================================================ ====== ============== ==============

In B0 the tree is A0's. B0 of release 1.1 had 675 hold and delay cells between QN and SI (646 on hops
between branches); B0 of release 1.2 has 30, none on hops between branches.

- Release 1.1 broke the budget at FF, where 19 gated branches sat 7 to 15 ps before the free tree,
  and its FF local skew was 20.3 ps against 20. ``make clock-skew`` fails on that layout (exit 1), and
  on a table set without its power report (exit 2).
- The worst setup path at SS is now ``u_mul_array.res_data[64]`` to ``u_prefix.ck_bl[93]``, +58.8 ps:
  787 ps of the challenge product's carry logic, and 49 ps between a late launch and an early capture,
  of which the common path gives back 21.2 ps. The two registers' mean arrivals differ by 1.4 ps.
- The clock costs 1.1 mW more at sign-off's workload (0.8% of the block's 137 mW), from the SLVT
  gates, the double-width rule on the lower levels and 51 more buffers.

What was not checked
--------------------

- The aim is one number for every gated branch. Per-branch aims were not tried; the suffix builder's
  long branches remain the latest at FF.
- The clock tree trials ran once each at four threads. The builder's result moves by several ps
  between nearby aims, so the trial table is not a smooth curve.
