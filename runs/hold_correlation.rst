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
    SS         50 global         50       0     15.90     13.93      4.44
    SS        200 global        136       0     15.90     15.05      3.73
    SS       1000 global        136       0     15.90     15.05      3.73
    SS         50 signoff_rc     50       0      0.13      0.04     -0.14
    SS        200 signoff_rc    136       0      0.13      0.06     -0.16
    SS       1000 signoff_rc    136       0      0.13      0.06     -0.16
    # FF sign-off worst: u_prefix.capture_data[94]$_DFF_P_/SI 8.17 ps
    FF         50 extraction     50       0      1.39      1.07      0.16
    FF        200 extraction    200       0      2.99      2.06      0.48
    FF       1000 extraction   1000       0      3.49      2.41      0.52
    FF         50 global         50       0      9.82      9.12      1.24
    FF        200 global        200       0     12.86     11.32      2.05
    FF       1000 global       1000       0     13.22     10.51      1.63
    FF         50 signoff_rc     50       0      0.02      0.01     -0.21
    FF        200 signoff_rc    200       0      0.07      0.06     -0.06
    FF       1000 signoff_rc   1000       0      1.62      0.07     -0.01

Only 136 ends are under 40 ps at SS, so the SS rows for 200 and 1,000 hold those 136.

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
