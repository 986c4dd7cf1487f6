Speed grade to GDS
==================

We took the 1.2 GHz grade ``sce_slice_9600`` from the RTL of commit dfb5403 through every stage to
GDS, with its own layout settings: release 1.2's die box, a 5 ps hold margin over its 10 ps
uncertainty, every data net repaired 17% under 120 ps, and each SRAM row tuned on its smallest macro
lead. Its timing was expected to be open, so the runs used ``STAGE_SLACK=off``: setup and hold stand in
each stage's run record as off, and every other check still ends the stage. All runs were at three
threads. The whole flow, synthesis to GDS, takes about nine minutes there.

The clock tree and global route stages read setup 23.0 and 21.1 ps short on estimates, while the
routed layout reads +21.1 ps on the flow's extraction and +15.2 ps at sign-off. Held to setup there,
the flow would stop the grade at the clock tree stage, so the Makefile sets ``STAGE_SLACK=off`` for
the grade until those stages close too, and sign-off judges its slack.

Trunk
-----

The first run stopped at global route on the stage's limits check:

::

    Pin                                    Limit    Slew   Slack
    clkbuf_2_0_0_clk/A                    120.00  124.51   -4.51 (VIOLATED)

The tree builder had put a BUFx4f on the trunk from the clock pin to the tree's first branch, driving
118 um of wire into a BUFx24. The builder sized it on its own estimate; placement estimates read the
net at 93.6 ps and global routes at 124.5 ps, over the grade's limit, which applies to clock nets as
well. The trunk above the first branch is common to every register and every macro branch, so the
grade's settings now give its buffers BUFx24 (``trunk_buffer``), which moves the whole tree together.

Port buffer
-----------

The second run reached GDS. The partial sign-off below then failed one item of its electrical check:

::

    FAIL  electrical   12 of 13 items passed, 488 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rnd_ready

Setup repair at the clock tree stage had taken out the buffer that ``buffer_ports`` had put on
``rnd_ready``, whose 418 ps budget is tight, and no later step put it back. The flow now gives any
port whose net meets anything but buffers a new buffer after each setup repair that may remove
buffers, at the clock tree stage and on global routes. It put one back on ``rnd_ready`` in the third
run, and none in A0, whose final DEF stayed release 1.2's.

Stage figures
-------------

Third run, on the flow's own timing at each stage (setup at SS, hold the worse of SS and FF, in ps;
placement and the clock tree stage on placement estimates, global route on global routes, the rest
on the extraction):

======================== ======== ========== ======= ======================================================
stage                    setup    setup TNS  hold    notes
======================== ======== ========== ======= ======================================================
placement, before repair -120.78  -2,716.67          88,925 cells, 58.57% of the L-shaped core
placement                +22.68   0          -12.51  hold is not repaired here
clock tree               -23.04   -73.83     -52.41  89,911 cells; hold is left to global route
global route, before     -25.53   -1,635.88  -48.17  183 gcell edges over the adjusted capacity
global route             -21.10   -890.12    +5.03   161 after setup repair, 114 at the end, none beyond the
                                                     reserve; 91,240 cells
detailed route           +21.08   0          -2.41   24 ends under the 5 ps margin at FF
post-route hold          +21.06   0          +5.09   24 delay cells, 48 nets routed again
final                    +21.06   0          +5.09   91,264 cells, 782 hold cells (none on SRAM inputs),
                                                     worst transition 96.8 ps
======================== ======== ========== ======= ======================================================

The final layout holds 91,264 standard cells, 13% more than A0's 80,581, with 11,878 um2 of standard
cell area: 34,636 um2 with macros and taps, 59.2% of the L-shaped core. Most of the growth is timing
repair, 12,225 buffers and 22,258 inverters against A0's 8,315 and 16,331. No net is over 120 ps, and
the worst data transition is 96.8 ps, under the 99.6 ps repair target.

Global route overflow on the three passes, against release 1.2's A0, all within the reserve:

================== ============= ============= ========
run                first         after repair  final
================== ============= ============= ========
A0, release 1.2    181           140           135
grade, run 1       213           195           126
grade, run 2       193           172           125
grade, run 3       183           161           114
================== ============= ============= ========

The congestion picture of the third run (``make congestion_picture LEVEL=sce_slice_9600``, written to
the grade's build folder) puts the overflow where A0's is: at the mouths of the channels of the suffix
store's pairs 1 and 2, just above the row, and a short way down pair 2's channel. Unlike A0, the
grade has almost none along the south edge under the east pairs.

The three runs:

=========================== =============== =============== ===============
figure                      run 1           run 2           run 3
=========================== =============== =============== ===============
change                      first run       trunk BUFx24    port buffers
global route setup / hold   +1.51 / +5.07   -9.16 / +5.01   -21.10 / +5.03
global route limits         1 pin, 124.5 ps none            none
final setup / hold          stopped         +22.57 / +5.13  +21.06 / +5.09
hold cells                  815 at route    773             782
worst data transition       124.5 ps        94.7 ps         96.8 ps
=========================== =============== =============== ===============

Partial sign-off
----------------

``signoff run signoff/sce_slice_9600.toml --only slack,electrical,clocks,sdc,constrained,exceptions,placement
-j 3`` (``--out build/signoff/grade_partial``) on the second run's layout:

::

    PASS  placement    4 of 4 items passed, 33 s
    FAIL  electrical   12 of 13 items passed, 488 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rnd_ready
    PASS  slack        36 of 36 items passed, 489 s
    PASS  clocks       16 of 16 items passed, 2698 s
    PASS  exceptions   3 of 3 items passed, 2698 s
    PASS  constrained  19 of 19 items passed, 2698 s
    PASS  sdc          23 of 23 items passed, 2699 s
    figures: ... setup_slack_ns=0.013517 hold_slack_ns=0.004673 ...

Sign-off read setup at +13.5 ps (func, SS) where the flow's extraction read +22.6 ps, and hold at
+4.7 ps at FF where the flow read +5.1 ps. Its clock figures: clk insertion 359.0 ps at SS, clock
skew 23.6 ps (the spread of register arrivals), clock slew 30.7 ps at TT. The run took 45 minutes, most
of it in the exceptions audit of each mode, one at a time, and its processes held at most 8.7 GB
together.

The same run on the third run's layout, with ``rnd_ready`` buffered again:

::

    PASS  placement    4 of 4 items passed, 28 s
    PASS  electrical   13 of 13 items passed, 486 s
    PASS  slack        36 of 36 items passed, 487 s
    PASS  exceptions   3 of 3 items passed, 2845 s
    PASS  clocks       16 of 16 items passed, 2846 s
    PASS  constrained  19 of 19 items passed, 2846 s
    PASS  sdc          23 of 23 items passed, 2846 s
    figures: die_area_um2=68637 core_area_um2=67501 cell_area_um2=11877 period_ns=0.833 setup_slack_ns=0.015178 hold_slack_ns=0.004648 ...
    SIGNOFF PARTIAL sce_slice_9600 (not signed off): 7 passed; not run: ...

Nothing of the seven fails. Setup is +15.2 ps at SS (the flow read +21.1 ps), hold +4.6 ps at FF and
+18.4 ps at SS with the 10 ps uncertainty, clk insertion 361.1 ps at SS, clock skew 24.0 ps, port skew
9.2 ps and clock slew 30.9 ps at TT. The worst data transition is 96.8 ps, as the flow read it.
So on this RTL the grade meets its clock on the checks that were run; what it needs before sign-off is
the rest of the checks.

Hold margin
-----------

``make hold-correlation LEVEL=sce_slice_9600 HOLD_SIGNOFF_DIR=build/signoff/grade_partial`` compared the
third run's hold slack, end by end, with the partial sign-off's timing of the same layout:

::

    # FF sign-off worst: u_mul_array.held[0][4]$_DFFE_PP_/SI 4.65 ps
    FF       1000 extraction all                  1000       0      2.59      1.71      0.05
    FF       1000 extraction band                 1000       0      3.12      1.07      0.12
    FF       1000 extraction u_suffix_store row   1000       0      2.59      2.14      0.28
    SS       1000 extraction all                   446       0      3.25      1.49      0.14

The flow's extraction reads at most 2.6 ps more hold slack than sign-off's at FF over the 1,000 worst
ends (3.1 ps over the 1,000 worst of the band between the macro rows) and 3.3 ps at SS, so the grade
keeps A0's 5 ps margin over its 10 ps. Global routes read up to 20.9 ps more at SS and 18.9 ps at FF,
most of it in the band, which is why hold is repaired again after routing, as in A0.

Clock plan at 0.833 ns
----------------------

``make clock-skew LEVEL=sce_slice_9600`` on the third run, with the flow's extraction at both corners,
against A0 of release 1.2:

=============================================== ================ ================ ================
figure                                          A0, flow         A0, sign-off     grade, flow
                                                extraction       extraction       extraction
=============================================== ================ ================ ================
free tree mean arrival at SS                    318.9 ps         327.1 ps         353.9 ps
on-chip variation, worst setup pair at SS       32.0 ps          32.5 ps          28.7 ps
common path of that pair                        16.2 ps          16.5 ps          20.3 ps
local skew at SS, later / earlier               15.2 / 14.0 ps   15.2 / 14.8 ps   23.4 / 23.0 ps
local skew at FF, later / earlier               12.2 / 12.4 ps   11.9 / 12.9 ps   14.7 / 15.9 ps
gated branches against the free tree, SS        -4.7..+7.8 ps    -4.5..+8.0 ps    -9.5..+5.9 ps
spread of clk register arrivals, SS / FF        21.4 / 16.7 ps   21.7 / 16.6 ps   28.2 / 20.0 ps
tree buffers and clock gates                    1,108 and 36     1,108 and 36     1,153 and 36
clock power at SS, the flow's timer             9.45 mW          9.46 mW          12.40 mW
=============================================== ================ ================ ================

Sign-off's own insertion figure (``clock_latency``, the mean clk arrival at SS on its extraction) is
327.1 ps for A0 and 361.1 ps for the grade. The grade's tree is within the plan's budget at both
corners, but its gated branches reach -9.5 ps against the 10 ps bound.

The skew budget stays as the plan derives it. The SS local figure follows the 30 ps setup uncertainty,
which the grade keeps. The FF local figure already takes B0's 10 ps hold uncertainty, which is now the
grade's own (a shortest scan hop of about 39 ps less 7 ps of SI hold and 10 ps leaves 22 ps). The
branch figure is a third of the SS local one. The tree's 40 ps, about 20 ps either side of the mean,
was under half of sign-off's port bar of 5% of the period, 47 ps at 0.937 ns; at 0.833 ns the bar is
41.7 ps and half of it 20.8 ps, so the figure still holds, with 0.8 ps to spare instead of 3.4. No
figure must change.

We propose a target for the grade's tree from release 1.2's figures. Release 1.2's 327 ps of
insertion cost about 28 ps of on-chip variation on the worst path, 3.0% of 937 ps. Held to the same
share of 833 ps the variation may take 25 ps, and with it the insertion may be 327 x 833 / 937, about
290 ps at SS on sign-off's extraction. Clock power at sign-off's workload was 6.1 mW; the same tree per
clock at 1.2 GHz is 6.1 x 937 / 833, about 6.8 mW, which we propose as its bound.

The grade's tree misses both. Its insertion reads 353.9 ps on the flow's extraction and 361.1 ps on
sign-off's, about 70 ps over the proposed 290, and its power on the flow's timer is 12.40 mW, 17% over
A0's 9.45 mW scaled to 1.2 GHz (10.6 mW). The variation on its worst pair is 28.7 ps, because that
pair shares 20 ps of common path. Its trunk reaches the first branch at 124 ps at SS (A0: 116 ps), so
27 of the extra 35 ps of insertion lie below the first branch. Sign-off's workload power was not
run for the grade; in proportion to A0's two figures it would be about 8.0 mW.

Not checked
-----------

- Every run here was taken once, at three threads, with the RTL of commit dfb5403. The RTL work in
  progress will move the placement and the figures.
- The transition margin stays at the provisional 17%. On the second run sign-off's worst data
  transition at SS was 94.7 ps, as the flow's; no net-by-net comparison was made.
- Sign-off's power, IR drop, DRC, LVS, equivalence, gate-level simulation and the function checks
  were not run on the grade's layout.
