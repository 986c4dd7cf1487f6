Equivalence of the placed netlist
=================================

CI proves the placed netlist, with its scan flops, chains and repair cells, equal to the RTL.
``scan_en`` is held low and the scan outputs are taken off both sides.

First form
----------

The first job compared the netlist with a flat word-level reading of the RTL, with registers left
free and the stages of synthesis as hints. On the RTL of 60,985 cells it ended without an answer
after 10 to 14 minutes, with no relation found between the registers. The RTL against the
synthesized netlist ended the same way in 12 minutes, so the layout steps were not the cause. On an
earlier RTL the same job had passed in 22 s, once the reference's unknown values (reads past the end
of three-entry arrays in the suffix builder) were allowed to match any value.

A job that starts both sides from reset (rst_n and presetn low for 8 clocks) had not finished after
6 minutes and was stopped.

Second form
-----------

Synthesis keeps every register under its RTL name and stores its RTL value, and it also writes the
design as read in word-level cells, with its flip-flops named as in the netlist. Against that
reference the check pairs registers one to one. Values that the RTL leaves open are fixed when the
design is read, so the reference holds none.

================================== ================== ===========
job                                result             time
================================== ================== ===========
RTL to placed netlist, free        no answer          13 min
RTL to synthesized netlist, free   no answer          12 min
synthesized to placed, paired      equivalent         5 s
word-level RTL to placed, paired   equivalent         under 1 min
================================== ================== ===========

The whole CI flow, from synthesis through the early sign-off, now takes 3 min 36 s at 4 threads.

Caveat
------

The word-level reference leaves out the 188 register bits that synthesis found unread, as its
register record states. No output depends on them, but the checker does not prove that. The first
form would prove it, and it stays open on this RTL.
