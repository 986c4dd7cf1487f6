SRAM clock lead for the speed grade
===================================

The SRAMs' clock pins hang on a branch of their own, one tree for each macro row, so that each macro
clocks about 40 ps ahead of its channel flip-flops at FF and its 50 ps input hold is met without hold
cells. Release 1.2's A0 put 78 hold cells on two suffix store macros, ``u_ram_a_3`` (31) and
``u_ram_b_3`` (47), whose clocks led their channel flops by 34.1 and 35.1 ps at FF. At A0's 5 ps hold
uncertainty that costs 4.72 um2. The grade checks hold with 10 ps, so it needs the whole lead on every
macro.

Cause
-----

We timed release 1.2's databases again: each macro's clock against the mean of its own channel flops,
at FF, on the clock tree stage's placement estimates and on the final extraction, and
``make sram-hold`` on the final layout.

- No tap of the south row gave 40 ps. The branch tries the ungated nets above the row's median channel
  flop and keeps the one whose lead comes nearest the target. Those nets lie a tree level apart, and on
  the south row the lead jumped from 29.7 ps (``clknet_2_0_0_clk``) to 63.5 ps
  (``clknet_1_0_0_clk``). The row was built 10 ps short on estimates, and routing gave back about 6.
- The row's mean hid the macros. Measured on their own channel flops, the south row's macros led by
  24.6 to 37.8 ps on estimates, where the row's mean read 29.7. The end pairs 0 and 3 hang on the
  branch's later leaves and led least, on estimates and once routed.
- Of the four end macros, ``u_ram_a_3`` and ``u_ram_b_3`` kept the least of the lead in the hold check
  (8.0 and 8.8 ps between an early launch and a late macro clock) and had the least raw hold slack
  (8.3 and 6.0 ps at FF without their hold cells, 17.2 ps or more elsewhere), so their ends missed the
  margin on global routes and took the cells.

Release 1.2's A0, lead in ps at FF (macro clock ahead of the mean of its own channel flops):

=============== ====== ====== ====== ====== ====== ====== ====== ====== ===========
stage           a_0    a_1    a_2    a_3    b_0    b_1    b_2    b_3    north row
=============== ====== ====== ====== ====== ====== ====== ====== ====== ===========
clock tree      25.1   28.5   37.8   27.7   24.6   27.9   37.8   28.2   37.6..40.4
final           34.8   37.0   38.6   34.1   34.9   37.1   38.2   35.1   45.2..46.5
hold cells      0      0      0      31     0      0      0      47     0
=============== ====== ====== ====== ====== ====== ====== ====== ====== ===========

Fix
---

A level may tune its rows macro by macro (``macro_tuning each_macro`` in its layout settings; A0 keeps
``row_mean``). The row's figure is then its smallest macro lead, each macro against its own channel
flops. The branch taps the latest net that gives the target or more, and then takes the surplus off
with buffers (BUFx4f, SLVT) between the tap and the branch root, one at a time, until one more would
leave a macro under the target. A buffer is worth 8.5 to 9.7 ps here. The grade's third run (clock
tree stage report; the grade layout run record has the three runs):

::

    north  clknet_2_0_0_clk           52.4
    north  clk_macro_north_trim_0     42.7
    north  clk_macro_north_trim_1     34.2
    south  clknet_4_0_0_clk           41.0
    south  clk_macro_south_trim_0     31.3

The north row keeps one trim buffer and the south row none; the buffer that broke 40 ps was taken out
again. On the grade the lead then reads 41.0 to 48.7 ps at the clock tree stage and 42.8 to 54.9 ps on
the final extraction, and no hold cell stands on an SRAM input. ``make sram-hold`` gives the worst
SRAM input 11.9 ps of hold slack at FF (``u_ram_a_3``) with the 10 ps uncertainty in.

The same tuning was tried on A0's placement (a trial at three threads in a folder of its own; A0 keeps
its row tuning). There the south row tapped ``clknet_1_0_0_clk`` (59.2 ps) and kept two of three trim
buffers (49.8, 41.3, then 32.8), and no tap of the north row reached 40 ps on the smallest macro, so
the row took the clock port itself (36.7 ps):

============================================== ============== =============== ===============
figure                                         A0, release    A0, each macro  grade, each
                                               1.2 (row mean) (trial)         macro
============================================== ============== =============== ===============
south row lead at the clock tree stage         24.6..37.8     41.1..53.4      41.0..45.3
south row lead, final extraction               34.1..38.6     45.2..48.5      42.8..48.5
north row lead, final extraction               45.2..46.5     44.0..45.2      50.1..54.9
hold cells on SRAM inputs                      78             0               0
setup, final extraction                        +56.61 ps      +46.12 ps       +21.06 ps
hold at FF, final extraction                   +6.38 ps       +5.93 ps        +5.09 ps
============================================== ============== =============== ===============

The trial's worst setup path is the challenge product into ``u_prefix.ck_bl[120]``, as in the
release, and no SRAM path is among its ten worst; it ran at three threads against the release's four, so
the 10 ps is not put down to the lead.

On the grade's own placement we also ran its flow with A0's row tuning. The rows then took
``clknet_2_0_0_clk`` (north, 55.1 ps on the row's mean) and ``clknet_4_0_0_clk`` (south, 43.2 ps):
the south row happened to land over 40 ps, with no SRAM hold cell, but the north row came out at 58.1
to 63.4 ps on the final extraction, about 8 ps more than macro tuning gives it, which the write paths
into the cycle store pay.

Not checked
-----------

- The tuning reads placement estimates. Routing added 6 to 10 ps to the lead on every run here, so the
  final leads lie over the target; the target itself was left at 40 ps.
- Hold at the SRAM inputs was judged on the flow's extraction. On the grade's third run
  ``make hold-correlation`` read that extraction at most 2.6 ps over sign-off's at FF on the suffix
  store row's 1,000 worst ends; the SRAM inputs were not listed one by one.
