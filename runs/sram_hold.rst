Hold at the SRAM inputs
=======================

``make sram-hold`` (flow/sram_hold.tcl, summarized by scripts/sram_hold.py) times every SRAM input at FF
twice: on the clock tree stage's database with placement estimates, and on the final layout with the
flow's extraction. For each input it takes the worst hold path and gives the hold cells on it, the
slack without their delay (raw), the launching register and its distance, the clock arrivals as the
hold check takes them (early at the register, late at the macro) and the requirement: the view's 50 ps
input hold and the 5 ps uncertainty, less the common path credit. Each hold cell is counted at the macro
where its chain of hold cells ends. It ran on the release 1.0 layout (commit c13c00e) and on the layout
of commit 72f6d33, which repairs hold only on global routes and after routing.

Release 1.0: where the 491 hold cells stand
-------------------------------------------

Hold cells by row and macro, and raw slack (worst input, median) and clock lead (register early arrival
less macro late arrival, mean) at the clock tree stage and on the final layout:

====================== ===== ================= ============== ================= ==============
macro                  cells raw min/median,   lead, tree     raw min/median,   lead, final
                             tree stage (ps)   stage (ps)     final (ps)        (ps)
====================== ===== ================= ============== ================= ==============
north row (I0-I3,      27    6.6 / 112.7       9.9            9.1 / 118.0       19.8
W0-W3)
suffix A0              125   -8.6 / 1.7                       4.8 / 15.3        12.0
suffix A1              91    -6.9 / 5.3                       7.7 / 19.3        15.7
suffix A2              0     20.3 / 32.0                      27.8 / 39.8       18.5
suffix A3              28    5.1 / 24.1                       17.7 / 35.9       14.1
suffix B0              115   -1.9 / 3.9                       11.8 / 16.4       11.9
suffix B1              78    -1.6 / 5.7                       12.6 / 19.6       15.9
suffix B2              0     18.1 / 30.4                      24.8 / 38.1       18.5
suffix B3              27    4.1 / 23.5                       16.6 / 36.4       14.2
south row total        464   -8.6 / 20.4       0.4            4.8 / 32.5        15.1
====================== ===== ================= ============== ================= ==============

480 of the 491 cells were placed by the hold repair of the clock tree stage (its report: 480 macro hold
cells), and 4 of the 16 macros took 409.

Worst hold paths into the SRAM inputs at FF, final layout of release 1.0 (hold cells included):

::

    pin                                        launch register                    dist  launch   macro   need   slack
    u_cycle_store.u_index_ram_1.u_macro/ce_in  u_cycle_store.index_ce[1]          24.1   200.1   182.0   52.4   26.93
    u_cycle_store.u_index_ram_3.u_macro/addr_in[5] u_cycle_store.index_addr[3][5] 44.2   202.2   182.2   52.4   28.93
    u_suffix_store.u_ram_b_2.u_macro/wd_in[45] u_suffix_store.wdata[813]           6.6   202.0   187.1   44.5   24.84
    u_suffix_store.u_ram_b_3.u_macro/ce_in     u_suffix_store.ce[7]               17.3   204.7   189.8   44.5   27.24

Cause
-----

- The data side is the same at both stages: from the register's clock to the pin, less hold cells,
  the median path takes 60.9 ps on placement estimates and 60.5 ps on the extraction on the south row
  (launching registers a median 9.6 um away), 157.0 ps and 150.6 ps on the north row (147 um). The
  view's hold is 50 ps at every slew. The difference lies in the clocks.
- At the clock tree stage the register tree is estimated with M5's resistance for its wires, and the
  macro branch, which taps the tree high up, has little wire. Once routed, the register tree's arrival
  grows more than the branch's: the hold check's lead of the south row's registers over their macros
  is 0.4 ps on placement estimates and 15.1 ps on the extraction, and the north row's 9.9 ps and 19.8 ps.
- Hold was repaired at the clock tree stage to a 10 ps margin on those estimates. The south row read up
  to 8.6 ps short there (433 inputs under 10 ps), so repair put 464 cells on it. On the final layout
  the same inputs, without their hold cells, were 4.8 ps or more: 8 were under 10 ps and none under
  4 ps.
- The branch's taps and the launching registers' places were not the cause. In mean arrivals on the
  extraction the branch leads its channel registers by 36 to 49 ps (the finishing stage's macro clock
  report, layout of commit 72f6d33), about the planned 40, and the launching registers' places set
  only the data side, which did not differ between the two stages.

Fix
---

Hold is no longer repaired at the clock tree stage. It is repaired on global routes and again after
detailed routing on the flow's extraction (Bowbells-SCE slice plan, Sign-off and the B0 ECO). On the
layout of commit 72f6d33:

- hold cells at SRAM inputs: 0 (491 in release 1.0), on both rows and all 16 macros;
- the worst SRAM input at FF, with no hold cell: 16.35 ps at suffix A0 (wd_in[76], launched by
  u_suffix_store.wdata[76] 4.7 um away, register at 200.6 ps, macro at 190.9 ps, need 44.5 ps), and
  18.53 ps on the north row (index I3 ce_in);
- raw slack: south row 16.4 ps worst, 29.9 ps median; north row 18.5 ps, 118.2 ps; hold-check lead
  11.9 ps south and 20.2 ps north.

Under B0's 10 ps uncertainty these inputs keep 11.4 ps or more, so the ECO needs nothing there, beside
the frozen macros where it has least room.
