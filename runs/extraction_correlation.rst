Extraction correlation: the flow's parasitics against sign-off's
================================================================

The flow extracts the routed layout once with the platform's rules and reads the one SPEF at SS and
FF. On the release 1.1 A0 layout (commit d5370ff) that extraction read up to 7.5 ps more hold slack
than sign-off's in the suffix store row, where the rdata registers' scan inputs and the macros' write
data pins sit, while the flow's timer agreed with sign-off within 0.1 ps on sign-off's SPEF (Hold
correlation run record). This record compares the two extractions net by net, names the cause, and
gives the hold correlation before and after the change of the flow's extraction settings.

Inputs: the release 1.1 final layout and its flow SPEF, and the sign-off run of the same layout (its
parasitics and its timing facts of the func mode). The change is commit d293000. The after figures
come from ``make extract`` and ``make hold-correlation`` on that layout, the before figures from
flow/hold_ends.tcl on the release 1.1 SPEF, which gave the same file as the last hold correlation run.
All runs used 4 threads.

Method
------

- ``make parasitics-compare`` lists the nets of the worst hold path to each end in ``PATH_ENDS``
  (flow/path_nets.tcl: data nets, and the clock nets back to the port of the launching and of the
  capturing register), and scripts/parasitics_compare.py reads both SPEFs for those nets. It prints
  total, ground and coupling capacitance, resistance, the largest path resistance and Elmore delay from
  the driver to a load, and the ratio of sign-off's figure to the flow's. Over all 86,812 routed nets it
  also fits each file's capacitance and resistance to the routed length by layer and the vias by cut
  layer from the DEF, since the SPEF carries no layers.
- The ends taken are the 534 ends of the suffix store at FF that the flow read more than 4 ps above
  sign-off and that sign-off put under 40 ps: 1,073 data nets, 105 clock nets on the launch side and 32
  on the capture side alone.
- Sign-off writes one SPEF a corner, but its SS, TT and FF files are the same file (same checksum), and
  the comparison gives the same figures with each. Sign-off scales no corner, so the flow's single file
  at SS and FF is consistent with it, and corner scaling is not the cause.
- scripts/hold_correlation.py now also splits its rows by region with ``--def``: each macro row (its
  macros' pins and the cells within 15 um of the row), the band between the rows, the rest of the cells
  (under the notch) and the ports.

Cause
-----

Resistance agrees: per layer within 0.1%, and 3 to 6% (0.5 ohm) higher per via at sign-off. The
difference is capacitance, and it depends on the layer. Fitted over all routed nets (fF/um):

======= =========== =========== ============ ==============================
layer   flow before sign-off    flow after   sign-off / after
======= =========== =========== ============ ==============================
M2      0.2201      0.1858      0.1778       1.045
M3      0.1529      0.1425      0.1461       0.976
M4      0.1852      0.1763      0.1735       1.016
M5      0.1604      0.1489      0.1540       0.967
M6      0.1639      0.1635      0.1585       1.032
M7      0.1271      0.1352      0.1226       1.103
======= =========== =========== ============ ==============================

At its default depth of surroundings the flow's extraction read M2 18% above sign-off, M3 to M5 5 to 8%
above, M6 the same and M7 6% below. Over the design it put 46% more ground capacitance than sign-off
and 28% less coupling, 7.5% more in total. Short data nets (on M2 to M4) and clock leaves therefore read
heavy, while the M6 and M7 clock trunks read the same or lighter. For
the hold paths into the suffix store this gives, taking sign-off's SPEF in the flow's timer as the
reference (it agrees with sign-off within 0.1 ps), on the 150 ends that differ most:

============================== ============ ============
mean, ps (flow less sign-off)  before       after
============================== ============ ============
hold slack                     +4.95        +3.17
launch clock arrival (early)   -3.07        -6.44
data path                      +1.57        +0.47
capture clock arrival (late)   -6.53        -9.33
============================== ============ ============

The data path part came from the lower layers. The clock part comes from the trunks: with the same
total capacitance, sign-off's Elmore delays on the clock nets are 11% higher after the change (4%
before), so sign-off places more of a trunk's capacitance far from its driver. After the change, on the
capture branch alone of the suffix store paths, sign-off reads 1.01 times the flow's capacitance and
1.19 times its Elmore delay. The capture branches into the suffix store are longer than the launch branches, so
the difference grows with the clock latency that the two registers do not share.

Fix
---

The extraction counts one metal layer of surroundings (``extract_parasitics -context_depth 1``), in one
proc in the extraction section of flow/corners.tcl that writes the SPEF and reads it at SS and FF. The
route, post-route hold and finish stages and the B0 ECO's final timing call it, and ``make extract``
extracts an existing final layout again. With it the total capacitance is within 0.4% of sign-off's
(0.996), and M2 to M6 are within 5%.

Depth 0, 2 and 3 and the default were tried, as were ``-cc_model`` 3 and 20, ``-max_res`` from 50 to
10,000 ohm and a coupling factor of 1.25 to 2 on ``read_spef``. Only depth 1 brought the totals in
line. The coupling factor made SS worse by up to 20 ps. No setting of the layout tool's extraction
scales one layer: ``adjust_rc`` is not available in it, and its RC network cannot be changed after
extraction. As a trial outside the flow, M6 and M7 capacitance raised by 5 and 10% in the SPEF, net by
net by routed length, brought the FF figure over the 1,000 worst ends to 3.8 ps and the suffix row's
to 4.2 ps. This is not part of the flow.

Hold correlation before and after
---------------------------------

The flow's hold slack on its own extraction, less sign-off's, in ps. Before is the release 1.1 SPEF,
after is the same layout extracted again by ``make extract``. The whole design:

======= ====== ====== ====================== ======================
corner  ends   found  before max/p99/mean    after max/p99/mean
======= ====== ====== ====================== ======================
SS      50     50     3.27 / 2.86 / -0.62    2.34 / 1.97 / -1.29
SS      200    200    3.51 / 3.30 / -0.18    3.12 / 2.71 / -0.64
SS      1000   589    4.82 / 4.15 / 0.22     3.99 / 3.06 / -0.17
SS      <10    3, 4   0.44 / -2.73 / -2.11   -1.68 / -1.74 / -2.80
SS      <15    10, 12 0.44 / -0.15 / -1.59   -0.49 / -0.96 / -2.34
FF      50     50     2.77 / 2.68 / 1.37     3.37 / 2.97 / 1.54
FF      200    200    3.59 / 3.01 / 0.79     3.40 / 3.34 / 0.89
FF      1000   1000   4.74 / 3.36 / 0.77     4.75 / 3.40 / 0.67
FF      <10    399,   3.06 / 2.77 / 0.47     3.37 / 2.82 / 0.50
               413
FF      <15    1233,  3.96 / 3.01 / 0.59     4.36 / 3.15 / 0.48
               1264
FF      all    13712  7.54 / 4.73 / 0.96     5.50 / 3.36 / 0.49
======= ====== ====== ====================== ======================

Only 589 ends are under 40 ps at SS. The rows <10 and <15 take the ends that the flow reads under 10
and 15 ps, so their count changes with the extraction. The row "all" takes every end under 40 ps at
sign-off. By region (max / p99 / mean):

::

    corner region          ends  found  before max/p99/mean   after max/p99/mean
    SS     band             200    200   4.82   4.54   0.37    3.99   3.17  -0.01
    SS     band            1000    207   4.82   4.30   0.39    3.99   3.12   0.01
    SS     outside rows    1000    145   3.44   2.27   0.15    3.06   1.80  -0.44
    SS     cycle_store row 1000    111   4.52   3.87   0.53    2.86   2.73   0.22
    SS     suffix_store row  50     50   3.51   3.00  -0.65    2.68   1.65  -1.04
    SS     suffix_store row 1000   126   4.15   3.51  -0.25    3.39   2.68  -0.50
    FF     band              50     50   2.77   2.62   0.81    2.24   2.20   0.91
    FF     band             200    200   3.59   2.83   0.76    2.85   2.39   0.79
    FF     band            1000   1000   3.95   3.19   0.81    3.52   2.78   0.65
    FF     band             <10    198   2.83   2.62   0.49    2.85   2.35   0.60
    FF     band             <15    532   3.59   3.00   0.68    3.20   2.60   0.59
    FF     outside rows      50     50   2.01   1.99   0.65    1.94   1.79   0.36
    FF     outside rows     200    200   2.79   2.08   0.54    2.61   2.02   0.28
    FF     outside rows    1000   1000   4.38   2.44   0.59    3.37   2.54   0.32
    FF     outside rows     <10     39   1.96   1.78   0.39    1.79   1.60   0.11
    FF     outside rows     <15    193   2.79   2.08   0.44    2.61   2.02   0.17
    FF     cycle_store row   50     50   3.01   2.90   1.10    3.40   3.37   1.34
    FF     cycle_store row  200    200   3.07   2.90   0.93    3.54   3.40   0.94
    FF     cycle_store row 1000   1000   3.38   2.89   0.84    3.56   2.97   0.66
    FF     cycle_store row  <10     91   3.01   2.76   0.69    3.37   3.34   0.76
    FF     cycle_store row  <15    285   3.07   2.89   0.76    3.54   3.37   0.74
    FF     suffix_store row  50     50   3.06   2.77   0.43    2.68   2.53   0.36
    FF     suffix_store row 200    200   5.37   4.41   0.67    4.75   4.43   0.50
    FF     suffix_store row 1000  1000   7.54   4.92   1.73    4.85   4.36   1.12
    FF     suffix_store row <10     71   3.06   2.77   0.17    2.68   2.39   0.14
    FF     suffix_store row <15    223   3.96   3.60   0.27    4.36   3.74   0.16
    FF     suffix_store row all   4545   7.54   5.06   1.51    5.50   4.18   0.82

The regions' rows under 10 and 15 ps at SS hold one to seven ends each, at most 0.44 ps before and
under zero after, and no port end is under 40 ps at sign-off. The flow's worst slack on the final layout moved from 18.3 to 24.3 ps
for setup (sign-off +27.9 ps) and from 4.06 to 3.49 ps for hold (sign-off +2.19 ps at FF).

- The change removes the data path part: the suffix store row's worst end goes from 7.5 to 5.5 ps, the
  FF p99 over every end under 40 ps from 4.7 to 3.4 ps, and at SS the largest difference over the 50,
  200 and 1,000 worst ends is lower in every region.
- The clock part stays and grows slightly. At FF the cycle store row and the suffix row's ends under
  15 ps read 0.4 to 0.5 ps worse than before, so the rows under 10 and 15 ps over the design rise from
  3.1 to 3.4 ps and from 4.0 to 4.4 ps.

Hold margin
-----------

With the change, the flow's extraction reads at most 4.75 ps more slack than sign-off over the 1,000
worst ends at either corner, 4.36 ps on the ends that it reads under 15 ps and 3.37 ps on those under
10 ps. That is the figure for the margin: 4.75 ps, which a 5 ps margin covers. The largest difference
anywhere, 5.5 ps, is at ends with 10.9 ps or more at sign-off (28 ends over 4.5 ps, most of them in
the suffix store row). The margin in flow/corners.tcl is still 4 ps, and this record does not change
it. Without the change the same figure is 4.74 ps, and 7.5 ps anywhere.

Unchecked
---------

- No stage was rerun with the new extraction: the post-route hold repair, the B0 ECO and sign-off of a
  layout built with it are unchecked, and so are the hand-off SPEF views, which flow/views.tcl still
  extracts at the default depth.
- On the suffix store paths the flow's clock arrivals read 4 to 10 ps earlier than sign-off's after the
  change. The port budgets
  follow the mean register arrival, and the macro clock lead report uses the flow's extraction. Neither
  was compared with sign-off.
- The layer fit takes a net's length and vias alone, so the per-via and per-pin figures carry the rest
  of the misfit and are not read as physical values.
- The comparison script stopped with an error on a SPEF with a resistor line cut short (line 168,064,
  "unparsed resistor"), on a net list with a net that the SPEF lacks, and on a missing file. The region
  split stopped on a DEF with no macro placed, and on the first run on a port end, which is now its own
  region.
