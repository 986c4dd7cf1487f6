First full sign-off
===================

The routed layout of ``runs/route_first.rst`` (RTL of 55,528 synthesized cells, NUM_MUL = 3) passed
the whole sign-off, both modes at SS, TT and FF, in 23 minutes with 8 cores. The figures are in
``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed, 281 s
    PASS  clocks       16 of 16 items passed, 993 s
    PASS  ir           2 of 2 items passed, 1206 s
    PASS  drc          3 of 3 items passed, 1389 s
            note: the deck ran on 144 of the die's 720 windows; --seed draws others
            note: 88063 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF PASS sce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Results
-------

=============================== ================== =============================================
figure                          value              limit or note
=============================== ================== =============================================
setup slack, func SS            +40.8 ps           0
hold slack, func FF             +6.7 ps            0 (worst mode and corner)
hold slack, func SS             +15.0 ps           0
clock slew at TT                36.8 ps            60 ps
port skew to the mean, clk      10.6 ps            46.85 ps (5% of the period)
clock skew                      34.8 ps
static IR drop, VDD             2.22% (14.0 mV)    3%
static IR drop, VSS             2.35% (14.8 mV)    3%
power at SS, workload           136.4 mW           SRAMs at 4 mW each, as estimates
router violations, DRC          0, 0
placed cells, cell area         82,898, 11,082 um2 utilization 50.3%
wire length                     920,802 um         signals on M2 to M7
=============================== ================== =============================================

Changes for this run
--------------------

The configuration gained the entries that follow the implementation:

- ``[power]`` sources: one bump every 40 um for each supply on the M9 straps, with VDD and VSS bumps
  interleaved.
- ``[[inserted]]`` for the scan ports, held at ``scan_en = 0`` and ``test_mode = 0``.
- ``[[allow]]`` for the unread inputs ``apb_pprot``, ``apb_pstrb[1]`` and the 15 bits of
  ``apb_pwdata`` that hold no writable field.
- Five ``[[crossing]]`` entries: the bridge's request, acknowledge and core reset level through their
  synchronizers, the two resets, and the held access and response as qualified buses.

IR drop
-------

With a single feed point for each bump, in a partial run on the same routed layout, both supplies
failed:

::

    FAIL  ir           0 of 2 items passed, 802 s
            fail drop/VDD: 3.9544 % (at most 3), 24.9 mV at clkbuf_leaf_234_clk (123.552, 52.65)
            fail drop/VSS: 3.4579 % (at most 3), 21.8 mV at clkbuf_leaf_237_clk (115.776, 63.18)

The drop was 15 to 25 mV over the whole west arm, and only 3 to 6 mV under the notch, where few cells
stand. A single 1.6 um point takes all of a bump's current into one spot of a 1.6 um M9 strap, so the
spreading resistance of the strap around it dominates. A bump's pad of about 16 um sits on the strap
under it over its whole width, the footprint that the plan's estimate uses. Each bump is now five
points 4 um apart along its strap. In a rerun of the same solve this gave 2.22% on VDD, and sign-off
then read 2.22% and 2.35%.

============================= =========== ===========
feed of each bump             VDD         VSS
============================= =========== ===========
one point                     3.95%       3.46%
five points along 16 um       2.22%       2.35%
============================= =========== ===========

The plan estimated 2.4%. The SRAM power is the stated 4 mW per macro, so the drop is an estimate.

Not checked
-----------

- DRC ran on 144 of the die's 720 windows.
- The SRAM timing views are typical only, so every path through a macro is an estimate.
- Mutants: three survivors in control logic, which the bar allows.
- The scan chains and the shift mode's function are left to the project's own scan shift check.
