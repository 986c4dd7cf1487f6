Hold correlation: the flow's timing against sign-off's
=======================================================

``make hold-correlation`` writes the flow's hold slack of every end within 80 ps of failing, at SS and
FF (flow/hold_ends.tcl), three times: on the global routes of the global route stage, rerouted in the
same session (global); on the flow's extraction of the final layout (extraction); and on sign-off's
extraction of the same layout read into the flow's timer (signoff_rc). scripts/hold_correlation.py compares both
with the slack rows of the last sign-off run of the same layout (its timing facts of the func mode at
SS and FF), over the 50, 200 and 1,000 worst ends at sign-off that are under 40 ps, and prints how much
more slack the flow read than sign-off: the largest difference, the 99th percentile and the mean. A
positive figure means the flow was optimistic.

Release 1.0
-----------

On the release 1.0 layout (commit c13c00e, its sign-off run at commit 4844278), with both corners
loaded in one session as the flow's stages load them:

::

    corner  worst source      found missing    max_ps    p99_ps   mean_ps
    # SS sign-off worst: u_prefix.ck_xr[11]$_DFF_P_/SI 13.83 ps
    SS         50 extraction     50       0      2.00      1.83     -0.01
    SS        200 extraction    136       0      2.14      1.83      0.13
    SS       1000 extraction    136       0      2.14      1.83      0.13
    SS        <15 extraction      1       0     -0.37     -0.37     -0.37
    SS         50 global         50       0     15.90     13.93      4.44
    SS        200 global        136       0     15.90     15.05      3.73
    SS       1000 global        136       0     15.90     15.05      3.73
    SS         50 signoff_rc     50       0      0.13      0.04     -0.14
    SS        200 signoff_rc    136       0      0.13      0.06     -0.16
    SS       1000 signoff_rc    136       0      0.13      0.06     -0.16
    SS        <15 signoff_rc      1       0     -0.10     -0.10     -0.10
    # FF sign-off worst: u_prefix.capture_data[94]$_DFF_P_/SI 8.17 ps
    FF         50 extraction     50       0      1.39      1.07      0.16
    FF        200 extraction    200       0      2.99      2.06      0.48
    FF       1000 extraction   1000       0      3.49      2.41      0.52
    FF        <10 extraction      2       0      0.03     -0.11     -0.04
    FF        <15 extraction     84       0      1.39      1.17      0.10
    FF         50 global         50       0      9.82      9.12      1.24
    FF        200 global        200       0     12.86     11.32      2.05
    FF       1000 global       1000       0     13.22     10.51      1.63
    FF        <15 global         68       0      3.14      2.60     -0.05
    FF         50 signoff_rc     50       0      0.02      0.01     -0.21
    FF        200 signoff_rc    200       0      0.07      0.06     -0.06
    FF       1000 signoff_rc   1000       0      1.62      0.07     -0.01
    FF        <10 signoff_rc      3       0      0.01      0.00     -0.00
    FF        <15 signoff_rc     96       0      0.06      0.05     -0.12

Only 136 ends are under 40 ps at SS, so the SS rows for 200 and 1,000 hold those 136. The rows <10
and <15 take the ends that the flow reads under 10 and 15 ps; release 1.0 padded every end to 10 ps,
so few are there.

What follows
------------

- The flow's extraction reads at most 3.5 ps (FF) and 2.2 ps (SS) more hold slack than sign-off on the
  worst ends. The hold margin of A0's repair and of the B0 ECO is therefore 4 ps over the SDC's hold
  uncertainty (flow/corners.tcl).
- Global routes read up to 15.9 ps (SS) and 13.2 ps (FF) more slack than sign-off on the same ends, so a
  repair on global routes alone, at that margin, would leave ends short after routing. Release 1.0 hid
  this under its 10 ps margin. Hold is therefore repaired once more after detailed routing, on the
  flow's extraction (the post-route hold stage, flow/hold.tcl).
- With sign-off's extraction read into the flow's timer, the flow reads within 0.13 ps (SS) and 1.62 ps
  (FF) of sign-off on the same ends, so the difference lies in the extraction, not in the timer.

Release 1.1 layout
------------------

On the A0 layout of commit 72f6d33, repaired to the 4 ps margin, after its sign-off run (SIGNOFF PASS,
hold +2.19 ps at FF and +7.68 ps at SS):

::

    corner  worst source      found missing    max_ps    p99_ps   mean_ps
    # SS sign-off worst: u_round_acc.g_queue[0].value[47]$_DFF_P_/SI 7.68 ps
    SS         50 extraction     50       0      3.27      2.86     -0.62
    SS        200 extraction    200       0      3.51      3.30     -0.18
    SS       1000 extraction    589       0      4.82      4.15      0.22
    SS        <10 extraction      3       0      0.44     -2.73     -2.11
    SS        <15 extraction     10       0      0.44     -0.15     -1.59
    SS         50 global         50       0     23.96     16.54      3.98
    SS        200 global        200       0     25.46     17.94      0.77
    SS       1000 global        589       0     25.46     17.25     -0.40
    SS        <10 global          5       0    -11.76    -12.63    -14.09
    SS        <15 global         13       0     -7.44    -10.81    -13.83
    SS         50 signoff_rc     50       0      0.13      0.06     -0.05
    SS        200 signoff_rc    200       0      2.22      0.12     -0.07
    SS       1000 signoff_rc    589       0      2.26      0.10     -0.04
    SS        <10 signoff_rc      2       0     -0.05     -0.09     -0.07
    SS        <15 signoff_rc      6       0      0.01      0.00     -0.05
    # FF sign-off worst: u_cycle_store.index_held[3][127]$_DFF_P_/SI 2.19 ps
    FF         50 extraction     50       0      2.77      2.68      1.37
    FF        200 extraction    200       0      3.59      3.01      0.79
    FF       1000 extraction   1000       0      4.74      3.36      0.77
    FF        <10 extraction    399       0      3.06      2.77      0.47
    FF        <15 extraction   1233       0      3.96      3.01      0.59
    FF         50 global         50       0     18.84     13.68      3.71
    FF        200 global        200       0     18.84     15.18      1.12
    FF       1000 global       1000       0     19.42     14.30      0.33
    FF        <10 global        693       0      5.73      2.57     -4.86
    FF        <15 global       1640       0     11.53      7.31     -3.62
    FF         50 signoff_rc     50       0      0.09      0.06      0.01
    FF        200 signoff_rc    200       0      0.09      0.08      0.00
    FF       1000 signoff_rc   1000       0      0.11      0.08     -0.00
    FF        <10 signoff_rc    507       0      0.11      0.08      0.00
    FF        <15 signoff_rc   1387       0      0.11      0.09     -0.00

- On the 200 worst ends the flow's extraction is at most 3.5 ps (SS) and 3.6 ps (FF) optimistic, within
  the 4 ps margin. Over the 1,000 worst it reaches 4.8 ps (SS, 589 ends under 40 ps) and 4.7 ps (FF),
  above the margin. The largest differences, 5 to 7.5 ps, lie in the suffix store's channels (the
  rdata registers' scan inputs and the macros' write data pins), at ends with 16 ps or more at
  sign-off.
- Among the ends that the flow reads under 10 ps, the ones that repair brings to the margin, the flow
  is at most 3.1 ps optimistic at FF (399 ends) and 0.4 ps at SS; under 15 ps, 4.0 ps (1,233 ends).
- The margin stays at 4 ps. An end in the suffix channels that repair brings to the margin could read
  up to 3.5 ps under zero at sign-off; none did on this layout, and sign-off checks every end. This is
  listed as open.

Release 1.2 layout
------------------

On the A0 layout of commit 88226c1, built with the extraction that counts one layer of surroundings
(extraction correlation run record) and repaired to the 5 ps margin, after its sign-off run (SIGNOFF
PASS, hold +6.36 ps at FF and +16.19 ps at SS). ``make hold-correlation`` now also splits the ends by
region: the two macro rows, the band between them, the cells outside the rows, and ports. Rows for
the whole design and the two macro rows:

::

    # SS sign-off worst: u_mul_array.sum_a[1][3]$_DFFE_PP_/SI 16.19 ps
    SS         50 extraction all                    50       0      4.69      3.79      0.25
    SS        200 extraction all                   128       0      6.20      4.81      0.34
    SS       1000 extraction all                   128       0      6.20      4.81      0.34
    SS         50 extraction u_cycle_store row      18       0      6.20      5.46      1.67
    SS        200 extraction u_cycle_store row      18       0      6.20      5.46      1.67
    SS       1000 extraction u_cycle_store row      18       0      6.20      5.46      1.67
    SS         50 extraction u_suffix_store row     20       0      3.55      0.56      0.29
    SS        200 extraction u_suffix_store row     20       0      3.55      0.56      0.29
    SS       1000 extraction u_suffix_store row     20       0      3.55      0.56      0.29
    SS         50 signoff_rc all                    50       0      3.79      3.78      0.06
    SS        200 signoff_rc all                   128       0      3.79      3.75      0.12
    SS       1000 signoff_rc all                   128       0      3.79      3.75      0.12
    # FF sign-off worst: u_mul_array.sum_a[1][3]$_DFFE_PP_/SI 6.36 ps
    FF         50 extraction all                    50       0      1.63      1.10      0.31
    FF        200 extraction all                   200       0      1.63      1.52      0.56
    FF       1000 extraction all                  1000       0      3.12      2.13      0.43
    FF        <10 extraction all                    20       0      1.63      0.84      0.15
    FF        <15 extraction all                   307       0      1.63      1.55      0.59
    FF         50 extraction u_cycle_store row      50       0      1.63      1.52      0.93
    FF        200 extraction u_cycle_store row     200       0      2.31      2.05      0.78
    FF       1000 extraction u_cycle_store row    1000       0      2.60      2.00      0.40
    FF        <10 extraction u_cycle_store row       4       0      1.63      0.69      0.84
    FF        <15 extraction u_cycle_store row     116       0      1.63      1.52      0.87
    FF         50 extraction u_suffix_store row     50       0      1.19      1.18      0.60
    FF        200 extraction u_suffix_store row    200       0      3.12      2.90      0.38
    FF       1000 extraction u_suffix_store row   1000       0      3.15      2.74      0.20
    FF        <10 extraction u_suffix_store row      3       0      0.34     -0.21     -0.28
    FF        <15 extraction u_suffix_store row     41       0      1.19      1.18      0.46
    FF         50 signoff_rc all                    50       0      0.61      0.59      0.10
    FF        200 signoff_rc all                   200       0      0.61      0.59      0.26
    FF       1000 signoff_rc all                  1000       0      0.64      0.60      0.16
    FF        <10 signoff_rc all                    20       0      0.59      0.53      0.05
    FF        <15 signoff_rc all                   336       0      0.61      0.59      0.32

At FF, over the 1,000 worst ends, the band between the rows reads at most 1.90 ps more than sign-off
and the cells outside the rows 1.84 ps.

- At FF, the corner that sets hold, the flow's extraction is at most 3.1 ps optimistic over the 1,000
  worst ends (4.7 ps on release 1.1) and 1.6 ps on the ends that it reads under 15 ps. In the suffix
  store row it is at most 3.15 ps (7.5 ps on release 1.1). The 5 ps margin covers every region.
- At SS only 128 ends are under 40 ps, all with 16 ps or more at sign-off. Up to 6.2 ps there comes
  from 18 ends in the cycle store row, of which 3.8 ps stays with sign-off's extraction read into the
  flow's timer, so most of it is in the timer, not the extraction. It was not traced further, since
  SS hold has 16 ps to spare.
- The hold margin stays at 5 ps, derived from release 1.1's figure with the new extraction (4.75 ps);
  this layout's figure at FF (3.1 ps) is lower.
