Top mutants on a second draw
============================

The top's mutant check was run on a second draw with
``signoff run signoff/huacho_rast.toml --only lock,design,bench,mutants --seed 2 -j 4``
on the RTL of commit 042cd5c and the benches of commit 185bff1. It catches
26 of 30 over all modules (bar 26) and 18 of 20 in control logic (bar 14).
The default draw on the same files catches 27 of 30 and 18 of 20, and
coverage stays at 486 of 486 lines and 197 of 197 branches. The sign-off
command tried no proof of equivalence on these mutants, since the top is
too large for it.

We read each survivor in the mutated netlist and ran the mutated and the
plain top side by side on the same inputs from an all-zero start, comparing
``tri_ready``, ``quad_valid``, ``quad_data``, ``idle`` and ``scan_out`` after
every clock. The comparison was seen to work on mutant 1, which the bench
catches: the two tops part at clock 120 of ``test=random,seed=2``. For every
survivor, all twelve bench runs gave no differing output clock. Two extra
scratch cases drove the internal states behind mutants 13 and 102 (a
triangle accepted on the first reset edge, and resets 0 to 23 cycles after
a triangle on one walker): the mutants' internal state differed there on
24 and 88 clocks, and the outputs on none. These side-by-side runs and
scratch cases are not part of the repository.

Survivors
---------

- 0, ``walker_step`` line 110, ``~(|upper[12:1])`` inverted (walker 2,
  candidate 1). The index that selects the sign term is
  ``sum[25:24] + ~first[23] + ~second[23]``, which is 1, 2 or 3 for any two
  24-bit operands (two negative operands sum to between 2^24 and
  3 x 2^24, two positive ones to at most 2^25 - 2), so term 0 is never
  selected. A random check of 2 million operand pairs and the corner values
  gave only 1, 2 and 3.
- 21, ``walker_step`` line 114, ``tile_signs[4]`` inverted. The same index
  never reaches term 4.
- 3, ``rast_csa_tree`` line 133, a carry input stuck at 1 (setup, edge 2,
  stage 2, column 21). The adder's other input is the constant 1 of the
  offset term, passed through unchanged, so the carry is ``x | z`` with or
  without the fault.
- 13, ``rast_intake`` line 59, ``setup_ready`` stuck at 0. The term
  matters only while ``tri_ready`` is low with a triangle on the link and
  setup ready. After reset that cannot happen, because setup is then full
  and no walker has credit. It can happen only between reset edges a and
  a+4, and what it duplicates is cleared at a+4, before a walker sees it.
  The interface note drops triangles accepted up to edge a.
- 90, ``rast_dispatch`` line 99, the credit reload's enable stuck at 1.
  The reload under ``~clear_n`` and the update under ``clear_n`` write the
  same register in one block, and the update wins whenever ``clear_n`` is
  high, so the register still takes ``clear_n ? count_next : 2``.
- 102, ``walker_tiles`` line 163, ``first_probe`` stuck at 1 (walker 10).
  ``cx`` is read only in the first probe cycle or on a push. Every take
  reloads it, and the cycle after a take is always a first probe, which
  clears ``cx`` in both versions. The mutant clears it earlier only when a
  reset lands on the take cycle, and ``cx`` is then not read before the
  next take.

All six are equivalent by these arguments, so no bench change follows. The
arguments are by reading and simulation, not by a formal proof. Mutants 0
and 21 are the dead sign terms that the README lists for removal after the
freeze. The default draw's survivors 22 and 26 lie in the same terms
(``|upper[12:1]`` feeds only term 0 and ``&upper[12:1]`` only term 4); its
survivors 7, 91 and 104 were not analysed.
