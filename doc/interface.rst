Interface
=========

``sce_slice`` has three data links, an APB4 register port and scan. Records stream in on the ingest
link, challenges arrive on a valid-only broadcast, and round beats leave on the round output link toward
the reduction tree. The arithmetic of a pass is given in the algorithm section of the specification
(Sumcheck algorithm). Every rule that the testbench checks is stated here once.

Ports
-----

============== ===== ======= ====== ==========================================================
port           dir   width   clock  function
============== ===== ======= ====== ==========================================================
clk            in    1              core clock, 0.937 ns
rst_n          in    1       clk    core reset, active low, asynchronous to clk
pclk           in    1              APB clock, 10 ns, asynchronous to clk
presetn        in    1       pclk   APB reset, active low, asynchronous to pclk
rec_valid      in    1       clk    a record is offered
rec_ready      out   1       clk    the slice takes the record at this edge
rec_data       in    256     clk    weight in [255:128] (QM31), index in [127:0]
chal_valid     in    1       clk    a challenge is broadcast in this cycle
chal_data      in    128     clk    the challenge (QM31)
rnd_valid      out   1       clk    a round or claim beat is offered
rnd_ready      in    1       clk    the reduction tree takes the beat at this edge
rnd_data       out   256     clk    g(2) in [255:128] and g(0) in [127:0], or the claim beat
apb_psel       in    1       pclk   APB4 select
apb_penable    in    1       pclk   APB4 access phase
apb_pwrite     in    1       pclk   write
apb_paddr      in    12      pclk   byte address
apb_pwdata     in    32      pclk   write data
apb_pstrb      in    4       pclk   write byte strobes
apb_pprot      in    3       pclk   protection type, not decoded
apb_prdata     out   32      pclk   read data
apb_pready     out   1       pclk   transfer ends
apb_pslverr    out   1       pclk   transfer ends with an error
scan_en        in    1              scan shift enable, 0 in functional mode
test_mode      in    1              bypasses the reset synchronizers, 0 in functional mode
scan_in        in    8              scan chain inputs (chains 0 to 6 on clk, chain 7 on pclk)
scan_out       out   8              scan chain outputs
============== ===== ======= ====== ==========================================================

Every output is driven from a flip-flop. A transfer on a valid/ready link happens at a rising clk edge
where valid and ready are both high. Once ``rnd_valid`` is high, ``rnd_valid`` and ``rnd_data`` hold
until the beat is taken or the core reset acts. The record source follows the same rule for
``rec_valid`` and ``rec_data``.

Passes
------

A pass is configured through the APB registers and committed by a write of 1 to ``COMMAND.START``.
The commit copies ``CONFIG`` into a one-entry commit slot. The first record of a pass takes the slot's
configuration into the pass, and the slot is free again.

- ``rec_ready`` is low while the slot is empty and no pass is taking records, so no record is ever taken
  with a default or half-written configuration.
- Records of a pass are numbered j = 0 to N-1 in arrival order. After the N-th record ``rec_ready`` falls
  until the next pass may start.
- The next pass may start its records once the current pass has finished reading the cycle store, which
  happens after the build of its last phase, and has begun its round phase. Its records and its first
  build then run while the current pass finishes its last phase, so a committed next pass keeps the
  array busy.
- Once ``rec_ready`` has risen for a pass, it stays high until the pass's N-th record is taken
  (``sce_slice_9600`` as in the next bullet).
- In the speed grade ``sce_slice_9600`` the ingest handshake runs a clock behind the pins. ``rec_ready``
  then also falls for one clock after each clock in which the pass's last record could have been taken
  and was not offered, and ``ERROR.WEIGHT_NONCANONICAL`` is set one clock later than in ``sce_slice``.
  Every other outcome in this document is the same for both levels.
- A pass emits 8P round beats and then one claim beat (Round and claim beats in the algorithm section).
  After round beat n is taken, the slice waits for challenge r_n.
- Passes finish in commit order. ``PASS_COUNT`` counts claim beats taken.

Challenges
----------

The challenge link has no back-pressure. The slice captures every cycle of ``chal_valid`` and
``chal_data`` in its input flip-flops on the free-running clock.

- A challenge is expected from the edge at which a round beat is taken until a challenge is accepted.
  The first challenge in that window is accepted, including one at that same edge.
- A challenge outside the window is ignored and sets ``ERROR.CHAL_UNEXPECTED``. That covers a challenge
  while the beat waits for ``rnd_ready``, a second challenge for one beat, and a challenge after a claim
  beat or with no pass running.
- A challenge may come any number of cycles after its beat. The pass waits for it.
- Without contention for the multiplier array, the checkpoints hold the values of an accepted y challenge
  at most 21 clk cycles after the edge at which ``chal_valid`` is sampled high.

Round output
------------

``rnd_ready`` may stay low for any time. The beat is held, the pass in the round phase stops at that beat,
and no challenge is expected for it. The next pass's records and first build go on meanwhile.

Registers
---------

APB4 accesses use word addresses. Every access ends after at most 6 wait states, because each one
crosses to the clk domain and back. ``apb_pprot`` is not decoded. Reads of unused bits return 0.

========= ============ ====== =========================================================================
offset    name         access fields
========= ============ ====== =========================================================================
0x000     ID           RO     [31:16] 0x5CE5, [15:8] revision, [7:0] number of multiplier lanes
0x004     CONFIG       RW     [2:0] TABLE, [7:4] PHASES_M1, [26:16] RECORDS
0x008     COMMAND      WO     [0] START, reads as 0
0x00C     STATUS       RO     [0] SLOT_FULL, [1] INGEST, [2] BUILD, [3] ROUNDS, [4] WAIT_CHALLENGE
0x010     ERROR        RW1C   [0] WEIGHT_NONCANONICAL, [1] CHAL_NONCANONICAL, [2] CHAL_UNEXPECTED
0x014     PASS_COUNT   RO     [31:0] claim beats taken since the core reset, wrapping
========= ============ ====== =========================================================================

- ``ID.REVISION`` counts revisions of function. It reads 0x01 in ``sce_slice`` (A0 and B0) and in
  ``sce_slice_9600``, and 0x02 in revision B1.
- ``CONFIG.TABLE`` is 0 AND, 1 OR, 2 XOR, 3 EQ, 4 LTU. ``PHASES_M1`` is the phase count less one (P = 1
  to 16). ``RECORDS`` is N (1 to 1,024). The reset value is AND, 16 phases, 1,024 records (0x0400_00F0).
- ``CONFIG`` is a staging register. Writing it never changes a committed or running pass.
- A write of ``COMMAND`` with ``apb_pstrb[0]`` and ``apb_pwdata[0]`` set commits ``CONFIG``. It ends
  with PSLVERR and has no effect when the slot is full, or when ``CONFIG`` holds a table code above 4 or
  a record count of 0 or above 1,024.
- ``STATUS.INGEST`` is high from a pass's first record until its N-th, ``BUILD`` while a suffix build
  runs, ``ROUNDS`` while a pass is in its round phase and ``WAIT_CHALLENGE`` while a challenge is expected.
- An ``ERROR`` bit is set by its event and cleared by writing 1 to it. A set and a clear in the same
  cycle leave the bit set.
- ``ERROR``, ``STATUS`` and ``PASS_COUNT`` follow the port event that changes them within 6 clk cycles.
  A read returns them as they stand at one clk edge between its setup phase and its end.
- Writes honour ``apb_pstrb`` byte by byte. A write to a read-only register, an access to an unmapped
  offset or to an address with ``apb_paddr[1:0]`` not zero ends with PSLVERR and has no effect. Resets
  gives the outcome of an access during a core reset. A read that ends with PSLVERR returns 0.
- A ``COMMAND`` write without ``apb_pstrb[0]`` or without ``apb_pwdata[0]`` ends normally and commits
  nothing.
- ``CHAL_NONCANONICAL`` is set only by an accepted challenge. A challenge that is ignored sets
  ``CHAL_UNEXPECTED`` alone.

Resets
------

``rst_n`` and ``presetn`` are released and asserted through two-flop synchronizers in their own domain,
so every flip-flop resets synchronously, and both clocks must run while either reset is asserted.

- **Core reset** (``rst_n``). ``rec_ready`` and ``rnd_valid`` fall at the first clk edge at which the
  synchronized reset is seen, and the logic behind them is reset one edge later. Counting the first clk
  edge that samples ``rst_n`` low as edge 1, both are low after edge 3 at the latest and stay low until
  the reset has ended. A transfer that completes
  before that edge is complete for both sides, and the pass it belongs to is then discarded with every
  other pass. The registers return to their reset values and the commit slot is emptied. The APB side
  stays out of reset. Accesses that overlap the core reset end normally or with PSLVERR, and nothing
  that they did survives the reset. An access that begins during the core reset ends with PSLVERR, or
  is served normally if the reset has ended before the access reaches the core.
- The logic leaves the core reset after the third clk edge that samples ``rst_n`` high. A challenge
  sampled at or before that edge is ignored and sets no bit.
- **APB reset** (``presetn``). ``apb_pready`` falls at the first pclk edge at which the synchronized
  reset is seen, and the APB side of the bridge is reset one edge later. Counting the first pclk edge
  that samples ``presetn`` low as edge 1, ``apb_pready`` is low after edge 3 at the latest. An access that is in flight is
  either applied whole or not at all, and its read data is lost. The core keeps running, and passes in
  progress are not disturbed.
- Minimum lengths: each reset must be held for at least 3 pclk cycles and 8 clk cycles (30 ns). That
  covers the two synchronizer stages, the edge that drops the handshake outputs, the clock gates' enable
  latency, and one full request and acknowledge of the bridge.
- After the core reset ends, ``rec_ready`` stays low until a pass is committed, and an APB access that
  begins within 4 pclk cycles of the release may still end with PSLVERR. After the APB reset ends, the
  first access is served normally, with extra wait states while the bridge clears.
- ``test_mode`` bypasses both synchronizers, so scan controls the resets directly.

Order and contention
--------------------

=========================================================== ==============================================
case                                                        outcome
=========================================================== ==============================================
consecutive records with the same chunk                     every update is added, in any order
rec_valid high while rec_ready is low                       no transfer
CONFIG written during a pass, at any stage                  applies to the next commit only
START while the slot is full                                PSLVERR, no effect
START with an invalid CONFIG                                PSLVERR, no effect
weight limb of p or more                                    reduced mod p, ERROR.WEIGHT_NONCANONICAL set
challenge limb of p or more                                 reduced mod p, ERROR.CHAL_NONCANONICAL set
challenge before its beat is taken                          ignored, ERROR.CHAL_UNEXPECTED set
challenge at the edge its beat is taken                     accepted
challenge long after its beat                               accepted, the pass waits
second challenge for one beat                               ignored, ERROR.CHAL_UNEXPECTED set
rnd_ready held low                                          beat held, next pass's ingest and build go on
APB access that begins during the core reset                PSLVERR, or served as Resets gives
=========================================================== ==============================================

Scan
----

Scan is inserted after synthesis. In the ``shift`` mode both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. There are eight chains: chains 0 to 6 hold clk flip-flops and chain 7 holds pclk
flip-flops. The scan flip-flops have only an inverted output, so a chain may invert the pattern. No chain
ends on a synchronizer's first stage. ``scan_out`` carries no function in the ``func`` mode.

Revision B1
-----------

Revision B1 is a metal-only stepping of B0. It keeps every port, timing figure and rule of this document
except the three below, which are what software and a testbench see change.

========= ===================== ======================================================
register  field                 B1
========= ===================== ======================================================
ID        [15:8] REVISION       0x02
ERROR     [2] CHAL_UNEXPECTED   set only while a pass is in its round phase (below)
ERROR     [3]                   reserved, reads 0, writes ignored
ERROR     [4] START_REJECTED    new, RW1C: set when the core refuses a START (below)
========= ===================== ======================================================

``ERROR.CHAL_UNEXPECTED`` in B1:

- A challenge outside the window sets the bit only if the slice has a pass in its round phase at the
  edge that samples ``chal_valid`` high. A slice with no pass in its rounds ignores the challenges that
  the top broadcasts for other slices and leaves the bit clear.
- The round phase of a pass ends at the edge at which its claim beat is taken. A challenge sampled at an
  edge before that one, including any while the claim beat waits for ``rnd_ready``, sets the bit. A
  challenge sampled at that edge or later does not, until the next pass's round phase begins.
- The round phase begins when ``STATUS.ROUNDS`` rises, some clocks before the pass offers its first
  round beat. No port shows that edge, so the outcome for a challenge sampled after ``ROUNDS`` rises
  (or while it is about to rise) and before the first round beat is offered is free: a testbench may
  accept either. From the first round beat being offered until the claim beat is taken the bit is set
  as in ``sce_slice``.
- A challenge in the window is accepted as before and never sets the bit. ``CHAL_NONCANONICAL`` is
  unchanged.
- While one pass is in its round phase the next may be taking records or building. A challenge outside
  the window then sets the bit because of the pass in its rounds.

``ERROR.START_REJECTED`` in B1:

- The bit is set when the core refuses an aligned ``COMMAND`` write with ``apb_pstrb[0]`` and
  ``apb_pwdata[0]`` set, because the slot is full or ``CONFIG`` is invalid (the two cases that end with
  PSLVERR in the Registers section). It is set before the write's PSLVERR is returned, so any later
  read of ``ERROR`` sees it.
- It is cleared by a write of ``ERROR`` with ``apb_pstrb[0]`` and ``apb_pwdata[4]`` set, alone or with
  other bits, and by the core reset. The APB reset leaves it as it is. A set and a clear cannot come in
  the same clock, since both arrive one access at a time through the bridge.
- Accesses that the bridge refuses while the core is in reset, or within 4 pclk cycles after the core
  reset ends, never reach the core and leave the bit clear, although they end with PSLVERR. After a core
  reset, software confirms a commit through ``STATUS.SLOT_FULL`` or ``STATUS.INGEST``.
- Writes that commit nothing leave the bit as it is: a misaligned ``COMMAND`` write (PSLVERR, as any
  misaligned access), and a ``COMMAND`` write without ``apb_pstrb[0]`` or without ``apb_pwdata[0]``.
  A committed START leaves it as it is.
- ``ERROR`` reads as ``{27'd0, START_REJECTED, 1'b0, CHAL_UNEXPECTED, CHAL_NONCANONICAL,
  WEIGHT_NONCANONICAL}``.
