Mutant survivors
================

The mutant check (``--only lock,design,bench,mutants``) catches 30 of 30 mutants over all modules and
17 of 20 in control logic, against bars of 26 and 14. One mutant of each draw was replaced as proved
equivalent. Three control mutants survive, each left undecided by the tool's one-minute proof.

We simulated each of them in a scratch copy of the RTL on all twelve bench runs, recording every
output port at every clk edge, valid or not. Every record matched the unmutated RTL exactly, so no
test can catch them, and each stays listed as a survivor.

- 96, the clock gate of ``u_round_acc``'s first fold stage stuck on. The stage's registers then load
  every clock, but their only reader loads when the stage's valid bit is set, which means the stage
  was loaded at the edge before. A power-saving enable whose extra loads nothing uses.
- 98, the same-macro guard of ``u_suffix_builder``'s fetch inverted. The guard keeps a record fetch and
  a weight write-back off one cycle-store macro in the same clock. During a write-back build the fetch
  always runs five records ahead of the write, so the two never meet. Inverted, it only delays a fetch
  by a clock, which the three record slots absorb: a sweep of 9,216 builds (record counts 1 to 1,024,
  XOR, EQ and LTU, three lanes) gave identical build lengths, so the build rate cannot catch it either.
- 100, the build context of ``u_suffix_builder`` reloaded at every clock. The sequencer's build outputs
  change only with ``build_start``, or when the next pass's first record is taken, which waits until the
  current pass's last build is done.
