Speed grade RTL at 0.833 ns
===========================

The release RTL, placed with the grade's constraints in release 1.2's die box, missed 0.833 ns by
120.8 ps before setup repair (layout of fba22ee, ``make detail_place LEVEL=sce_slice_9600``). Its worst
groups were the array's result valid fanned out across the die to the builder and cycle store
(-147.8 ps in a first, taller box), the builder's pending select and the array's product into the lane
sums (-132.4 and -124.9 ps), the round accumulator's round counter to the suffix store's address
registers (-99.1 ps), the array's job register into the lanes' first rows (-93.6 ps) and the array's
result into the checkpoints (-79.1 ps). Synthesis at 0.833 ns already built fast adders, so in each
group the time went to a wire or a fan-out ahead of the arithmetic, not to the arithmetic itself.

Changes
-------

Every change is under ``SCE_GRADE_9600``, and A0's synthesized netlist kept its SHA-256
(b3c45852...269522ff42) after each one.

- Multiplier array and prefix. Each lane registers its operands after the pick mux, so the job
  register's fan-out gets a clock of its own (four lane stages). A register beside the checkpoints takes
  each product, already rotated and complemented as the update's third operand, so the wire from the
  array ends in a flop. The first checkpoint request leaves with the accepted challenge, and the array
  holds lower-priority jobs while the challenge's input and transport registers hold it. The
  Karatsuba sums and the final add lost their enables, which were cycle-equivalent.
- Builder, stores, ingest and round accumulator. Each client registers its own result valid from the
  array's next-result outputs. Lane addends, the product for the write-back, and the builder's and round
  accumulator's requests leave from registers; wide selects are registered a clock ahead, each with an
  assertion against its decode. The ingest handshake runs a clock behind the pins.

Results
-------

================================================ ============== ============= ====================================
RTL                                              before repair  after repair  note
================================================ ============== ============= ====================================
release RTL (fba22ee)                            -120.78        +22.68        groups above
array and prefix changes (5403e24)               -189.0         +7.1          all of it cycle store to builder
both sets, trial merge of 0cea374 and d54752a    -22.79         +13.45        62,019 cells, 13,628 registers
both sets, as merged (commit of this record)     -43.65         +16.11        one end, see below
================================================ ============== ============= ====================================

The merged RTL differs from the trial only in the builder's last commit and in its lane addends
declared as a packed array, which sign-off's RTL reader needed. The placement moved, and one end came
out 1.65 ps beyond the -42 ps bar::

    Startpoint: u_round_acc.fold_lane_pipe[1]$_DFF_P_
    Endpoint: u_suffix_store.ce[4]$_DFF_P_
     ... 13 cells of the round side's run write and the store's request arbitration, 500 ps,
         then 210 ps of buffers to the channel
                             -43.7   slack (VIOLATED)

Only 14 ends are under zero before repair, the next worst at -20.8 ps (round accumulator's rotation
into the fold sum). The fix is another early select: the run write of lane 1 decided a clock ahead
from the fold pipe's first stage. It is not made in this release, and the miss is listed as open.

Throughput and the challenge path
---------------------------------

The bench's workload gives 133,950 pass cycles at NUM_MUL 3 (release 133,448), so pass_cycles x 3 / 4 =
100,463 and 83,686 ns at 0.833 ns, against 160,000 and 84,400. The unit test under contention
(``make unit``) measures challenge to checkpoints at 19, 16, 16 and 14 cycles worst at NUM_MUL 3 to 6
(A0 20, 17, 17, 14), against the bound of 21.

Not checked
-----------

The placement figures come from one run each at four threads; placement moved single groups by up to
60 ps between netlists that differ in a few registers, so a figure near the bar is not a margin.
