Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the
failing case, its severity, the change or the reason for none, and the run that covers it. Bench runs
are named by their ``+test`` plusarg.

======= ============================================================ ======== ============================================================ ==========================================
item    failing case                                                 severity fix                                                          covered by
======= ============================================================ ======== ============================================================ ==========================================
R1      rst_n falls just after an edge while a record is offered and  serious  Handshake outputs are flip-flops that fall one edge before    bench ``reset_core``: reset at every cycle
        taken, and the handshake output stays high for another edge            the logic behind them is reset (see C1, which replaced the      offset of a record and a beat transfer,
        while the logic is already in reset                                   asynchronous gate of the first fix)                              no handshake after edge 3
R2      a gated unit is idle at reset, keeps stale valid bits, and a  serious  every gate's enable is forced on during its domain's reset,  bench ``idle_reset``, four-state reset run
        challenge arriving while the prefix unit is gated is lost              challenge input flops on the free clock
R3      pass n uses LTU and pass n+1 XOR while they overlap           serious  build-side context latched at the first record, round-side   bench ``counts``, ``config``
                                                                               context at the bank swap
R4      B0 needs a new buffer on thousands of flop-driven nets with   serious  A0 repairs nets with frozen drivers to 120 ps, B0 resizes    B0 count on A0's database, in runs/
        a transition between 120 and 160 ps, over its 3% cap                   delay cells first
R5      the challenge path reaches 22 cycles at NUM_MUL 3 with the    serious  only the input flops at the notch, checkpoints beside the    RTL assertion, ``scripts/bench_num_mul.sh``
        checkpoint logic at the notch corner                                   array, checkpoint jobs first in priority (18 cycles at 3)      at NUM_MUL 3 and 6
R6      2,208 macro inputs need hold cells at FF against a 50 ps      serious  macro clock pins on their own branch about 40 ps early       hold-cell count of the routed run
        input hold
R7      static drop over the macro rows reaches 4.8%                  serious  M7 straps, denser straps over the rows, bumps 40 um apart,   sign-off ``ir`` at SS
                                                                               drop derived in the plan
R8      macro pins stated on the wrong edge                           minor    orientations derived from the LEF                            floorplan check script
R9      the eq table does not fit beside the arrays at round 8        minor    eighth bind skipped except in the last phase, table split    bench ``workload``
                                                                               over arrays 0 and 1
R10     throughput overstated the overlap between passes              minor    schedule recomputed for NUM_MUL 3 to 6                       bench ``workload`` figure pass_cycles
R11     the cycle-store row sets a minimum width                      minor    W >= 295 um and 2H/5 >= 88 um checked against the outline    floorplan check script
R12     macro read time at SS understated                             minor    240 ps with the 10% derate                                   placed timing at SS
C1      an asynchronous gate drops rec_ready or rnd_valid inside the  serious  reset assertion is synchronized too, the handshake flops    bench ``reset_core`` and ``reset_apb``
        470 ps that the neighbour's flops rely on, so the neighbour            fall one edge before the logic resets, reset length counts
        can count a transfer that the slice does not                           both clocks
C2      a record offered right after a core reset, or between two     serious  a commit slot filled by COMMAND.START, rec_ready low until   bench ``config``
        APB writes of the configuration, starts a pass with a                  a pass is committed, next commit allowed during a pass
        default or half-written configuration
C3      a core reset while an APB write is crossing the bridge        minor    the access ends with PSLVERR and no effect, or is applied    bench ``reset_core``
        could apply it to reset registers or leave the bridge stuck            whole, the bridge's core side ignores a request it has not
                                                                               seen fall since its reset
======= ============================================================ ======== ============================================================ ==========================================
