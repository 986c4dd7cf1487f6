Size at the first synthesis
===========================

The first synthesis of the whole slice (NUM_MUL = 4, SS libraries, 937 ps) gave 84,525 cells and
15,293 registers, against the plan's 46,500 logic cells. The register count by unit showed where:

=================== ========== ============
unit                registers  cells, unit synthesis
=================== ========== ============
round accumulator   3,632      24,300
suffix builder      3,324      12,400
multiplier array    2,471      17,400
suffix store        2,176      5,500
cycle store         2,137      4,700
prefix checkpoints  1,304      10,400
=================== ========== ============

The round accumulator kept a separate accumulator for every round sum, half and top bit, and the
prefix unit rotated in logic what the multiplier array can do as base products. Both were reworked:
adders are shared, registers are gated by group, and the prefix rotations go to the array. The
builder stopped piping addends along with the multiplier latency and reads each entry only as long
before the result as the add needs. The cycle store shares one write-data register per macro kind.

===================================== ========= ==========
run                                   cells     registers
===================================== ========= ==========
first RTL, NUM_MUL 4                  84,525    15,293
reworked RTL, NUM_MUL 4               57,951    12,335
reworked RTL, NUM_MUL 3               55,528    12,126
===================================== ========= ==========

Every lane count is above the planned 50,000, so NUM_MUL = 3 was chosen, the nearest. The workload
run then gives pass_cycles 133,450, or 100,088 scaled to four lanes, against the goal of 160,000.

About 11,000 of the cells are inverters after the flip-flops, because the ASAP7 scan flip-flops have
only an inverted output and registers keep their polarity. Placement repair then adds about 22,000
buffers and inverters (77,352 placed cells). That is the next place to look for area: the worst
repaired nets are decoded selects that fan out to 18 to 23 loads before a 31-bit modular add.
