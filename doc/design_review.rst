Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. The F rows are
the faults that the first routed layout showed. The D rows come from a second review, made apart from
the change, of the plan as changed for them (early selects and the new floorplan). The G rows are the faults
of release 1.0 against the B0 stepping: A0 built to B0's hold margin and an ECO whose hold path had not
run. The H rows are the margins that release 1.1's clock tree and flow gave away: skew between gated
branches, scan hops between branches, the flow's extraction against sign-off's, and an ECO repair path
that had not run. The I rows are the findings of the review of release 1.2 and of the review of the
speed grade's plan section, made apart from its writing. The J rows are the findings of the review of
release 1.3, and the T rows those of the review of the plan for spare cells and revision B1. Each row
gives the failing case, its severity, the change or the reason for none, and the run that covers it.
Bench runs are named by their ``+test`` plusarg.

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
        checkpoint logic at the notch corner                                   array, checkpoint jobs first in priority (18 cycles at 3)      at NUM_MUL 3 to 6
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
F1      the region under the notch, a quarter of the core, stays     serious  density from the design's own cell density, suffix row on    global route overflow, placement picture,
        nearly empty while the band between the macro rows overflows          the south edge, south pins spread under the notch; the       floorplan run record
        at the stock routing reserve                                          residual overflow within the reserve is listed as open in
                                                                              the README
F2      placed WNS before setup repair is -130.5 ps, from decoded    serious  selects registered a clock early, one copy per limb, each    placed WNS before repair, RTL assertions,
        selects buffered to 15-25 loads ahead of a 31-bit add                 with an assertion against its decode                         bench at NUM_MUL 3 to 6, mutants
F3      82,898 cells are placed and routed against a planned 50,000, serious  every cell class counted at each stage and tied to the limit ``scripts/cell_account.py`` on the layout,
        with no account of where they come from                               it answers, planned size corrected to the measured one       size run record
F4      the north macro row's clock leads its channel flops by 28 to minor    the macro branch may also tap the clock port's own net       macro clock report of the clock tree stage
        32 ps against the planned 40, leaving 287 hold cells at SRAM
        inputs
D1      the plan says every one of the sixteen 128-bit buses runs    minor    correct the bus statement, record the global route figures   overflow report of the global route stage,
        east or west through the band, and records no global route            (70, 61 and 53 edges over the adjusted capacity, none beyond detailed route violations, sign-off
        result for the new floorplan. In the routed run of the                the reserve, no violation after detailed route) with the     ``drc``
        current RTL the round accumulator's write data reaches the            cause of the south edge cluster, and recheck it whenever the
        write-data registers low in the suffix channels along the             suffix row or the round accumulator moves
        south edge, through the 2 um below the macros or over them
        on M6, and 20 of the 53 gcell edges left over the adjusted
        capacity lie there (x 120 to 180 um, y below 20 um), where
        the signed-off floorplan had none. With the overflow stop as
        first written, that run ended at global route
D2      the plan raises the density by a third and gives 0.37 for    minor    add the floorplan run record with the figures of each trial, floorplan run record, density line of the
        the current netlist, but the placement script uses 1.32 and           and quote the factor and density that the placement prints   placement log
        printed 0.38 for it. The floorplan run record that the plan
        cites for the dropped region and blockage trials (145 ps
        worse) is not in runs/, and neither are the density trials
        named in the script
D3      the unit table puts the multiplier array in the band and the minor    give the table as the placement of a named run, or hold      placement picture and floorplan run record
        east region and the sequencer in the east region, but no              those units by region if the table is meant as a rule
        script holds them there. The placement of the current RTL
        has every lane flip-flop under the notch (x 218 to 295 um)
        and the sequencer's flip-flops in the band (median x 118 um)
D4      the plan says the early-select assertions are checked at     minor    make 4, 5 and 6 the script's default and correct both        ``scripts/bench_num_mul.sh`` at NUM_MUL 4,
        every lane count, but the sign-off bench runs NUM_MUL 3 and           statements                                                   5 and 6, sign-off bench at 3
        ``scripts/bench_num_mul.sh`` runs 4 and 6 (the plan still
        says 3 and 6). No script runs 5, which has its own issue
        clocks, read delays and result time
D5      the size section still gives 55,528 cells and 12,126         minor    give the new counts and the remaining margin in the size     sign-off goal ``die_area_um2``, outline
        registers, the floorplan section an outline near 295 x 225            section, and count any further register against it           line of the floorplan log
        um, and neither gives the margin to the die-area goal. The
        early selects add 182 registers (55,559 cells, 12,308
        registers), the outline grows to 297.32 x 230.85 um (68,637
        um2), and about 160 um2 more of synthesized cell area, four
        core rows, would pass 69,000 um2
D6      the status section says the RTL is frozen at the first       minor    record the RTL change and its reason in the status (placed   ``make signoff``, B0 count on the new A0
        signed-off layout, and the README reports that layout's               WNS before repair -130.5 ps against the bound of -47 ps, now database
        SIGNOFF PASS and B0 estimate (213 resizes, 2 new cells). The          -40.3 ps), then rerun A0 sign-off and the B0 checks on the
        early selects and the new floorplan replace that database,            new routed database
        so neither A0 sign-off nor the B0 count has a result for the
        design as it stands
G1      A0's hold repair padded every end to 10 ps, B0's             serious  hold repaired to 4 ps over A0's 5 ps, the measured           hold correlation and A0 hold run records,
        uncertainty, at the clock tree stage and on global routes,            difference between the flow's extraction and sign-off's;     ``make signoff`` (A0 hold cells, hold
        so A0 spent 4,691 hold cells on a margin its own limits               on global routes and again after routing, only at ends       slack), release 1.1
        do not ask for, and B0's ECO had nothing to repair                    that miss; delay cells HB1 to HB3 only, so each can be
                                                                              lengthened; room near failing ends measured by the ECO
G2      the ECO's hold path (lengthen in place, then new delay       serious  on the new A0 the ECO finds B0's hold and transition         B0 ECO run record of release 1.1,
        cells within 2 um, then the incremental route) had never              violations by class at SS and FF, lengthens, adds delay      ``make eco-check``, B0 sign-off
        run on a real case, and a violation left over could pass              cells beside their ends, legalizes within 2 um, and fails
        unseen                                                                on any cell placed farther, over the cap, or any
                                                                              violation left
G3      hold cells at SRAM inputs rose from 287 to 491 and the       minor    cause: the tree stage repaired hold on placement             SRAM hold run record (``make sram-hold``)
        south row's clock lead read 32 to 36 ps against the                   estimates that read the register tree 15 ps early against
        planned 40, with no cause found                                       the macro branch; hold is no longer repaired there, and
                                                                              SRAM inputs take 0 hold cells
G4      the closure summaries gave slack figures but no path         minor    excerpts of sign-off's worst setup path at SS and worst      worst path run record of release 1.1
                                                                              hold paths at FF and SS for A0 and B0, with what             (scripts/worst_paths.py)
                                                                              dominates and what to try next
H1      A0's worst setup path crossed two prefix clock branches and  serious  clock gates in SLVT (ICGx2), so that their branches keep     clock tree run record of release 1.2,
        fell from +50.2 to +27.9 ps; the gated branches sat after             their place from SS to FF; the free tree asks 3 ps more      ``make clock-skew`` in ``make signoff``
        the free tree at SS and up to 15 ps before it at FF, and the          latency than the gated branches, built as skew; the double-  (A0 and B0), sign-off slack
        plan had no skew budget                                               width rule on every tree level; setup repaired to 30 ps on
                                                                              global routes; a budget in the plan (local skew 30 and 20
                                                                              ps, branch 10 ps, spread 40 ps) checked by a report of our
                                                                              own. Gated branches now -4.7 to +8.0 ps, local skew 15.2 ps,
                                                                              A0 setup +58.8 ps
H2      every worst hold path on record was a scan hop between       serious  chains ordered by clock branch first and by place second,    clock tree run record of release 1.2 (scan
        branches whose capture was later, and most of B0's delay              with eight chains, their balance and the synchronizer pairs  hops), ``make scan-check``
        cells sat on such hops                                                kept: hops between branches 4,234 to 36, hold cells on scan
                                                                              inputs 432 to 16 (none between branches)
H3      in the suffix store's channels the flow read up to 7.5 ps    serious  cause: the flow's extraction read M2 to M5 5 to 18% heavy    extraction correlation and hold
        more hold slack than sign-off, above its 4 ps repair margin           and the clock trunks light. It now counts one layer of       correlation run records (``make hold-
                                                                              surroundings (total capacitance within 0.4%), and the margin correlation``, by region)
                                                                              is 5 ps from the new figure (4.75 ps). On release 1.2 the
                                                                              flow is at most 3.1 ps optimistic at FF
H4      the B0 ECO's transition buffering and router retry had never minor    trials on A0 at 100 and 90 ps and with a shortened first     B0 ECO trial run record, clock tree run
        run on a real case                                                    route; fixed: orientation of returned cells, rerouting of    record (transition margin), B0 sign-off
                                                                              resized cells, a retry on router violations, a pass on the
                                                                              ECO's own extraction, counts by step. Release 1.2's B0 first
                                                                              failed sign-off on one net read 19% slower than the ECO's
                                                                              extraction; the ECO now repairs to 17% under the limit
I1      sign-off read one west-edge M7 port net of B0 (the delay     serious  trace the net, fix the flow's cause, and repair transition   slew correlation run record (``make slew-
        cell behind rec_data[37]) at 125.6 ps against 105.4 ps in             to a margin derived from the flow's slew against sign-off's  correlation``) on A0, B0 and the grade
        the ECO's extraction, and the ECO's 17% margin rests on that          on every data net above 80 ps, in A0, B0 and the grade
        one net
I2      the free tree's mean insertion at SS is 327 ps and OCV on    minor    an insertion target of 320 ps at SS for the grade, with its  clock tree record of the grade
        the unshared part costs the worst path about 28 ps, a larger          OCV cost and clock power reported against it
        share of 0.833 ns
I3      global route overflow rose from 84 to 181 gcell edges on the minor    the grade reports its overflow on each pass and clears it or grade's global route stage, congestion
        first pass with the balanced tree                                     shows its cause on the congestion picture                    picture
I4      78 hold cells on two suffix store macros' inputs, whose      minor    the grade's macro branch is tuned for the planned 40 ps lead ``make sram-hold`` on the grade
        clock leads by 34 ps at FF against the planned 40                     on every macro
I5      the flow sized the grade's die from its synthesized area:    serious  the grade takes A0's die and core as a level setting and     die goals of the grade's sign-off and
        the first placement built 297.32 x 232.47 um (69,119 um2),            reports its utilization; starting paths placed again on that ``--early``, floorplan check in CI
        over the grade's die height and area goals                            box
I6      IR drop scaled by the clock alone (2.7%); scaled by power    serious  drop measured at the grade's first routed layout by sign-    sign-off ``ir`` on the grade
        (macros 72 mW, logic 93 mW) it is 2.9%, and 3.06% where the           off's analysis; denser straps over the band above 2.8%
        worst spot follows the logic
I7      the challenge table was one clock high: counted from the     minor    table recounted from the RTL with its convention stated      ``make unit``: worst cases measured at
        sampling edge to the checkpoint load, the release path is             (grade path 18/16/16/14, worst 19/16/16/14 with the hold)    NUM_MUL 3 to 6 for both levels equal the
        17/15/15/13 and its worst case 20/17/17/14                                                                                         table
I8      the hold-off as worded never starts for a challenge at its   minor    the hold starts from the challenge's input flop and lasts    ``make unit`` with lower-priority jobs at
        beat's edge, so a job loaded two clocks later delays the              while its transport register holds it, whatever the window   every offset; a copy without the hold
        checkpoint job by 3 at NUM_MUL 3                                                                                                   reaches 21 and fails
I9      a request raised from the accepted challenge is issued again minor    the request counter loads the products less the one taken in ``make unit`` counts checkpoint jobs and
        by the counter's old load, so an EQ y challenge issues three          that clock                                                   results per challenge; a copy with the old
        jobs and ``ck_busy`` sticks                                                                                                        load fails
I10     with a two-clock update the bound's assertion, fired on the  minor    assertion on the clock that loads the checkpoint register    mutants on the grade's RTL
        result's arrival, passes a 22-cycle update
I11     scan-hop hold at FF: an SLVT scan flop gives about 30 ps     minor    budget restated; hold repair pads hops inside a branch too,  ``make clock-skew`` on the grade: 75 delay
        from clock to SI, which leaves about 9 ps with the 10 ps              and the record counts them                                   cells on hops within a branch, none
        uncertainty and the 5 ps margin, not 22                                                                                            between
I12     the pass-time headroom was given as 1,254 cycles; at NUM_MUL minor    headroom corrected to 1,646 cycles at NUM_MUL 3, the grade's bench ``workload`` pass_cycles on the
        3 it is 1,646, and at NUM_MUL 4 and 6 the grade's extra               lane count; the cost at 4 and 6 stated                       grade at NUM_MUL 3 to 6
        latency costs 2,155 and 3,353 cycles through fixed in-flight
        limits
I13     for EQ and LTU one result loads both EQ_c and LT_c, so the   minor    the update stays in one clock behind a 128-bit result        cell account at the grade's synthesis;
        two-clock update held 256 bits, not 128                               register beside the checkpoints, which ends the wire from    bench at NUM_MUL 3 to 6
                                                                              the array and needs no forwarding
J1      no layout carries spare cells, and the ID's revision byte is serious  spare islands in the base layers of A0, B0 and the grade,    ``make spare-check`` on each layout; B1's
        a constant that synthesis folds into the read mux, so a late          one within about 20 um of every cell, and the revision byte  sign-off with its base layers frozen
        change of function needs new base masks                               from kept tie cells with a tie of the other polarity beside  against B0, and its mask comparison
                                                                              each; proved by revision B1 of B0, made in metal alone
J2      the grade's placement before setup repair read -43.65 ps     minor    the lane-1 run write of a restarting value is registered     the grade's placement stage; the assertion
        against its -42 ps bar, on the round accumulator's lane-1             from the fold's first stage, with an assertion against its   in every bench run of the grade
        fold into a suffix store chip enable                                  decode
J3      the README's closed list said no hold cell sits on an SRAM   minor    the README gives each SRAM-input hold figure with its layout ``make sram-hold`` on each layout
        input, while its open list gave A0's 78                               and stage
J4      CI took 23.6 minutes against the 20 aimed at, and B1 adds    minor    B1's lock, design and bench run in a CI lane of their own;   CI's run time in the README
        function runs                                                         its coverage and mutants run in ``make signoff``; the README
                                                                              gives CI's measured time
J5      the grade's free-tree insertion was 327.9 ps at SS against   minor    the grade's new layout reports its insertion against the     ``make clock-skew`` on the grade
        its plan's 320 ps                                                     target, which it meets or which is restated from the
                                                                              measured cause
T1      START_REJECTED defined by PSLVERR misses refusals during and serious  the bit is set by the core's own refusal (slot full or       B1 bench: refusals at every offset around
        just after a core reset: a START within 4 pclk of the                 invalid CONFIG) of an aligned COMMAND write with pstrb[0]    a core reset, full slot and each invalid
        release ends with PSLVERR in the bridge and never reaches             and pwdata[0]; refusals around a core reset leave it clear,  CONFIG
        the core, so software waits for a pass that was never                 and software confirms a commit after a reset through STATUS
        committed
T2      one gate of each kind per island spreads B1's patch over     serious  islands under the notch hold two of each gate, NAND3 and     B1 trial on A0's spares (B1 run record);
        three or four islands about 25 um apart, and the islands by           NOR3, two BUFx4, and flops on both clocks; B1 mapped onto    ``make b1``
        the APB bridge held pclk flops while B1's register is on clk          A0's spares as a trial before A0 is released
T3      B1 cannot resize, and a buffer sized to drive 20 um at       serious  every island gate x1 or stronger, a buffer that drives 50 um ``make spare-check`` (drive strengths);
        exactly 120 ps, or an xp33 gate on a 25 to 50 um net, fails           within 107 ps at SS, and B1 extracted at two layers of       B1's sign-off electrical check and the
        120 ps at sign-off                                                    surroundings                                                 transition of every changed net in its
                                                                                                                                           record
T4      B1's testbench patch was neither locked nor written apart    serious  the bench patch is written from B1's interface text, apart   ``make b1-bench`` in CI, ``make
        from the RTL patch, and three CHAL_UNEXPECTED cases, both ID          from the RTL patch; the README states that the lock does not b1-function`` in ``make signoff``
        checks and five exact ERROR reads of the locked bench change          cover it; B1's design file names the copy that make builds
        under B1                                                              first
T5      sign-off's DRC checks a fifth of the 10 um windows, so most  serious  further ``--seed`` draws until every window that a changed   B1's DRC window record
        of B1's new metal, all in a few dozen windows, would go               net crosses has been checked, listed in B1's record beside
        unchecked                                                             the mask comparison
======= ============================================================ ======== ============================================================ ==========================================
