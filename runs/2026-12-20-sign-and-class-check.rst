Sign and class in the residue check, and the sign-off of the changed design
============================================================================

Runs ``route-5``, ``signoff-full3``, ``signoff-full4``, ``signoff-full5``, ``route-6`` and ``signoff-full6`` of the
table. The layout was rebuilt from commit ``50dee7c`` (RTL as of ``667e845``) by ``make signoff THREADS=4``, which ran
every stage to GDS, the hand-off views and the project's own checks, and then ``signoff run signoff/dfu.toml -j 12``.
``signoff-full4`` repeated the sign-off on the same build with ``--record``.

Cause
-----

A second review of the plan found that a flipped sign or class flop of the BCD result register passed the residue
check (Longspur-DFU Design Review, R12). The mod-3 residue covered the exponent only, and a result whose class flop
read infinity or NaN skipped both comparisons, so a flip from finite to NaN switched the check off. It also found that
an AXI reset left the injector armed while INJECT returned to its reset target (R15). R13, R14 and R16 held for the plan
but had already been handled in the design.

Fix
---

r3 now covers the exponent, sign and class code of every value, the stored residues included. The checker predicts the
result's sign and class from the decoded operands and the datapath's swap, complement and zero decisions, compares r3
for every result and skips r9 only when the predicted class is special. INJECT bit 10 lets the injector flip the sign
and class bits, also of special results. An AXI reset disarms the injector and cancels an arm that is still crossing
(commits ``de875d4`` and ``667e845``). The bench gained a test for each of R12 to R16, and each was seen to fail on a
copy of the RTL with the fault put back.

The first rebuild stopped at the project's floorplan check: setup repair at placement had rebuffered a scan net with
two inverters, and the chain trace stopped there although the chain shifts correctly. The trace now follows inverter
pairs and fails an odd count (commit ``c1168e8``).

``signoff-full3`` passed every check but ``record``, because the new bench figure ``inject_control_cases`` was not yet
in ``runs/signoff.csv``::

   FAIL  record       21 of 22 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_inject_control_cases

``signoff-full4`` wrote the figures with ``--record`` on the same build.

Result
------

::

   PASS  slack        36 of 36 items passed, 349 s
   PASS  bench        14 of 14 items passed, 2252 s
   PASS  coverage     3 of 3 items passed, 2445 s
   PASS  mutants      2 of 2 items passed, 2610 s
   PASS  ir           2 of 2 items passed, 2846 s
   PASS  gatesim      20 of 20 items passed, 2893 s

and in ``signoff-full4``::

   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ================  ================
Figure                          signoff-full2     signoff-full3
==============================  ================  ================
Setup, func, SS (ps)            +47.5             +53.3
Hold, worst, FF (ps)            +9.4              +11.0
Static drop, VDD (%)            1.45              1.56
Power (mW)                      22.4              22.8
Synthesized cells               37,359            37,649
Cell area (um2)                 6,248             6,327
Coverage, lines                 1,046 of 1,046    1,077 of 1,077
Coverage, branches              390 of 390        419 of 419
Mutants caught, all             26 of 30          27 of 30
==============================  ================  ================

The worst setup path now runs from the writeback decode register to the stored residue register of the register file
(``u_regfile.decode_d128_coef[97]`` to ``u_regfile.store_even_r9[3]``). Global routing ended with one track of
overflow on one M2 gcell edge, which detailed routing cleared with 0 violations. The project's own checks on the same
layout: clock insertion 224.4 ps and skew 14.8 ps at SS (146.2 and 12.5 ps at FF), port registers within 7.4 ps of the
mean, scan shift through all 12 chains (527 and 528 flip-flops) at three clock alignments, reset outputs known from
cycle 3 and 1.75% SLVT cells (765 of 43,760). The three surviving mutants are the power-only clock-gate enables listed
in the verification document. The macro paths and the macro power rest on the kit's typical-only view and are
estimates.

Review of the change, the storage term and ``signoff-full6``
--------------------------------------------------------------

The fixes of R12 and R15 changed the architecture, and a review of the changed plan found R17 to R24. The one that
changed the design was R18: a storage error in L's exponent, or in the sign of a stored infinity or NaN, left the unit
unflagged. Each operand's storage term, its stored r3 less the r3 of the decoded operand, is now added to the predicted
r3 (commit ``ed0125c``). The reference model then showed that one register read as both operands of an addition
cancelled its own error (3 x error), because R's error also entered through its exponent residue. The prediction now
takes the exponent residues from the decoded operands, so each operand's error enters once, and specials are stored
with r9 = 0 (``4cf6a86``). The bench found that the first wording of the rule for reads within 2 cycles of a writeback
was wrong for squares and clamped zeros, and the specification was corrected.

The first rebuild (``signoff-full5`` in the table) stopped at the project's floorplan check::

   FAIL starting utilization: 46.61% of a 142.24 x 95.04 um core, target 46%

Masking the 264 coefficient bits of specials in the writeback decode had cost 19 um2. Forcing their r9 to 0 where it is
stored gives the same residues, and the check passed at 46.47% (``8e4215b``). ``signoff-full6`` on that commit::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed, 5115 s
   PASS  coverage     3 of 3 items passed, 5493 s
   SIGNOFF PASS dfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ================  ================
Figure                          signoff-full3     signoff-full6
==============================  ================  ================
Setup, func, SS (ps)            +53.3             +40.7
Hold, worst, FF (ps)            +11.0             +5.9
Static drop, VDD (%)            1.56              1.66
Power (mW)                      22.8              22.5
Synthesized cells               37,649            38,100
Starting utilization (%)        46.16             46.47
Coverage, lines                 1,077 of 1,077    1,076 of 1,076
Mutants caught, all             27 of 30          27 of 30
==============================  ================  ================

The worst setup path runs from the alignment's dropped digits to the dropped-digit residue of the add path
(``u_align.s4_dropped[51]`` to ``u_bcd_add.s5_drop_r9[1]``), and the worst hold at FF is the writeback input
``wb_data[123]`` into its port register. The project's own checks: clock insertion 227.0 ps and skew 19.8 ps at SS
(148.3 and 16.3 ps at FF), port registers within 8.6 ps of the mean, scan shift through all 12 chains of 528 and 529
flip-flops, reset outputs known from cycle 3, and 1.89% SLVT cells. The run took 97 minutes, most of them compiling
the larger testbench for coverage, mutants and gatesim. The macro paths and power remain estimates from the kit's
typical-only view.
