A0 hold at A0's own limit
=========================

Release 1.0 repaired A0's hold to a 10 ps margin over its 5 ps uncertainty at the clock tree stage and
on global routes, so that A0 already met B0's 10 ps and the B0 ECO needed no hold repair. This record
has the trials that closed A0 at its own limit instead, with a measured margin of 4 ps (hold
correlation run record), and the result.

Trials
------

Each trial ran the flow from the clock tree stage (the tree and the placement were those of release
1.0; only the hold repair changed) to the final layout at 4 threads, in a build folder of its own,
and then the B0 ECO on a copy of its final database. The figures are the flow's own: global route
setup after repair, and setup and hold on the flow's extraction of the final layout (hold at FF, the
worse corner). SRAM hold is the hold cells at SRAM inputs, post-route the cells that the post-route
hold stage added, and B0 ECO the ends under the ECO's 4 ps margin at FF and the cells that it added.

===== ================================================ ====== ===== ======= ===== ===== ======== ===============
trial change against the one before                    hold   SRAM  setup   setup hold  post-    B0 ECO
                                                       cells  hold  global  final final route
===== ================================================ ====== ===== ======= ===== ===== ======== ===============
1.0   release 1.0: 10 ps margin at the tree stage and  4,691  491   +36.6   +41.3 +8.2  none     0; 0
      on global routes
g1    no hold repair at the tree stage; on global      4,346  194   +9.7    +18.3 +7.3  0        6; 4
      routes to 4 ps, with delay cells HB1 to HB3;
      post-route hold stage on the extraction to 4 ps
g2    g1, and setup repaired once more after hold      4,348  194   +17.7   +26.4 +7.0  2        not run
      (no buffer removed)
g3    g1, hold repair told to keep 10 ps of setup      4,346  194   +9.7    +18.3 +7.3  0        not run
g4    g2, and hold repair only at ends that miss the   1,206  0     +6.6    +18.3 +4.1  18       288; 295
      margin (no padding of the ends that meet it)
===== ================================================ ====== ===== ======= ===== ===== ======== ===============

- g1: without the tree stage's repair, the SRAM inputs took 194 hold cells instead of 491 (SRAM hold
  run record). Global route setup fell to +9.7 ps, because the 4,333 delay cells came after the last
  setup repair and took its slack. Hold at FF stayed at +7.3 ps on a 4 ps margin: the repair, by
  default, also pads ends that meet the margin (Tools, Notes), so B0 still found
  only 6 ends under its margin.
- g3: the hold repair's own setup margin changed nothing; the layout was identical to g1.
- g2: a second setup repair after hold, which may not take buffers out, brought global route setup
  back to +17.7 ps.
- g4: with repair only at ends that miss the margin, global route hold took 1,175 delay cells for the
  same 770 failing ends (4,333 in g1), none of them at SRAM inputs, and the post-route hold stage 18
  more for 17 ends that the detailed routes had left under 4 ps. Hold at FF is +4.1 ps on the flow's
  extraction. Global route setup reads +6.6 ps; the final layout +18.3 ps, the same as g1.
- g4 is the committed flow (commit 72f6d33); ``make finish`` on it in build/flow gave the same figures.

The B0 ECO's record on g4's layout is in the B0 ECO run record of release 1.1.

Why not more setup
------------------

Release 1.0's global route setup repair ended at +36.6 ps against a target of 5 ps: it ran after the
tree stage's hold cells were in, and overshot. In g2 and g4 the same repair ends near its target. The
final setup figure (+18.3 ps on the flow's extraction) meets A0's limit with the 30 ps setup
uncertainty already taken; no setting was changed to buy back the rest.
