Speed grade in A0's slot
========================

The 1.2 GHz grade ``sce_slice_9600`` is the RTL of commit dfb5403 with ``SCE_GRADE_9600`` defined,
synthesized against its 0.833 ns constraints. It synthesizes to 57,076 standard cells and 8,332.0 um2,
87.4 um2 (1.1%) more than A0's 55,543 cells and 8,244.6 um2 from the same RTL. The grade has to drop
into A0's slot in the chip, so its die box, notch, core and pins must be release 1.2's.

Cause
-----

The floorplan stage sized the outline from the synthesized area at 53% of the L-shaped core. With the
grade's larger area that gave a core 0.81 um (three rows) taller than A0's:

::

    outline: core 295.164 x 229.500 um, notch 98.334 x 91.800 um, cells 8332.0 um2, macros 22471.7 um2

The die box of 297.324 x 231.66 um is 68,878 um2, over the grade's die area goal of 68,640 um2, and
its notch and its west and notch pins moved with it.

Fix
---

The grade's layout settings (flow/levels/sce_slice_9600.tcl) fix the die box at 297.324 x 230.85 um.
The floorplan takes the core as the box less the 1.08 um margin, on the site and row grid, and derives
the notch, the macro rows and the pins from it exactly as for A0. The floorplan check holds such a
level to the box and to A0's floorplan: the die outline, the rows and the layer and place of every
signal pin, to the database unit. Utilization is then a result, and is reported instead of checked:

::

    fixed die box 297.324 x 230.850 um: cells and macros take 52.66% of the L-shaped core
    PASS  box          die 297.324 x 230.850 um, the level's box 297.324 x 230.850 um
    PASS  outline-a0   die outline of 6 corners equal to A0's, 4027 rows equal to A0's 4027
    PASS  pins-a0      755 signal pins against A0's 755: 0 off A0's place or layer
    NOTE  utilization  53.15% of the L-shaped core in the fixed die box at the floorplan stage
    NOTE  utilization  58.57% of the L-shaped core in the fixed die box at the placed stage

The pin order check (``scripts/pin_table.py``) also passes on the grade's final DEF: 387 pins on the
west and notch edges follow the committed order.

Before and after, from synthesis to placement at three threads:

================================== ======================= =======================
figure                             outline sized at 53%    release 1.2's box
================================== ======================= =======================
core                               295.164 x 229.500 um    295.164 x 228.690 um
die box                            297.324 x 231.660 um    297.324 x 230.850 um
die area (goal 68,640 um2)         68,878 um2              68,637 um2
utilization of the L at floorplan  53.0%                   53.15%
placed WNS before setup repair     -147.83 ps              -120.78 ps
placed WNS after setup repair      +19.30 ps               +22.68 ps
placed hold, worst                 -12.44 ps               -12.51 ps
same slot as A0                    no                      yes (floorplan check)
================================== ======================= =======================

Each column is one run. The placer's result moves by tens of ps between two almost equal outlines, so
the 27 ps between the placed WNS figures is not read as a gain of the box.

The check was seen to fail on two copies of the grade's floorplan DEF: with ``apb_paddr[0]`` moved
0.24 um along the south edge (``pins-a0`` fails on that pin), and with the die 0.81 um taller
(``outline``, ``box`` and ``outline-a0`` fail). A0's checks print as before, with its utilization held
to 53 +- 1% at the floorplan.

Not checked
-----------

- The reference is A0's floorplan as built in the same checkout. A0's flow reproduces release 1.2's
  final DEF, so that floorplan is release 1.2's, but the check itself compares with A0, not with the
  release.
- Macro places are held to their rows and channels by the existing checks, not to A0's exact places.
