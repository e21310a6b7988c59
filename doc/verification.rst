===========================
Longspur-DFU Verification
===========================

The unit is verified against a reference model at the ports, by a self-checking testbench written from the
specification, and by sign-off's function and logic checks on the RTL and on the synthesized and final netlists. The
RTL authors' unit benches and the project's own scan and reset checks add to this. Figures below name the run that
gave them.

Release 1.1 changed the model, the testbench and the unit benches with the RTL. Its testbench and model changes were
written from the Specification by another author than the RTL change, and the change was read against the
Specification before its layout (Design Review, R30 to R34). The tree now holds release 1.1 directly, and
``tb/dfu_tb.sv`` is the locked top-level bench of release 1.1: release 1.2 changes no line of it, and ``tb/pending``
is the list of open items.

Release 1.2 changes one RTL module, ``dfu_regfile``, which stores its writeback decode once and reads each row's pair
flags once, with the same function. The locked bench (ten runs), the eight unit benches, the model's self-test and the
equivalence of the synthesized netlist with the RTL passed on it, and the register file unit bench failed on each of
two errors planted by hand (a wrong digit slice into the odd half's residue, and the odd and even pair flags swapped).
A separate review proved the new synthesized netlist equal to a reference built from the release 1.1 RTL (registers not
paired, ``scan_en`` at 0, macros at their pins), and a wrong slice planted in the odd half's residue input failed that
proof too (Design Review, section Review of the release 1.2 changes).

Reference model
===============

``model/dfu_model.py`` computes every result, flag, compare outcome and predicted residue bit for bit. The arithmetic
is Python's ``decimal`` module in the contexts of the specification, and the DPD codec and the residue rules are the
model's own. For every vector it writes, the generator also runs the hardware's way of predicting the residues
(window, dropped digits, borrow, rounding, substitutions) and refuses to write when that prediction differs from the
residues of the correct result. ``python3 model/test_model.py`` checks typed-in IEEE 754-2008 encodings, all 1,024
declets, random round trips, the prediction over random cases and the review's failing cases, and that every vector
file is exactly what the generator writes now. It also checks the sign and class prediction: the sign of exact zeros in
every rounding direction, the NaN order, overflow signs and every single-bit flip of a result's sign or class. Storage
errors in the sign or exponent of L, R, multiply operands, infinities and NaNs and of one register read as both operands
are all flagged through the storage term, and a finite operand turned special is flagged exactly when its exponent
differs modulo 3 from the new class code. The rule for reads within 2 cycles of a writeback is checked case by case.
Copies of the model that take the sign from the result, or an exponent residue from the stored r3, fail these tests.
For release 1.1 it also checks the port parity prediction against the model's encoder for all 4,096 digit codes and
for the combination, continuation and sign groups of every leading digit and both formats, that no clean result of
any vector file or of 6,000 random draws mismatches, that every single-bit flip of the encoded result does, and the
log bits of every kind of injection. Copies with the constant of the declet rule left out, or with a declet bit stuck,
fail them, and two flips in one declet pass, as the Specification's Known gaps state. 397,872 checks passed, 0 failed,
in the CI run of commit ``8da17d0``.

.. list-table:: Vector files in tests/cases
   :header-rows: 1
   :widths: 25 10 65

   * - File
     - Vectors
     - Content
   * - d64_random, d128_random
     - 1,500 each
     - random operations of every kind and rounding direction across the exponent range
   * - specials
     - 1,050
     - zeros, infinities, quiet and signaling NaNs with payloads, in every pairing
   * - subnormal
     - 560
     - results below the normal range, exact and inexact, and underflow to zero
   * - overflow
     - 330
     - overflow in every direction and sign, both formats and multiply, compares whose difference overflows
   * - clamp
     - 340
     - multiply results with a folded-down exponent and zero results with a clamped exponent
   * - effsub
     - 877
     - effective subtractions with exponent differences 0 to 40, sticky digits, compares, zero left operands
   * - noncanonical
     - 324
     - operands with non-canonical declets and infinities with nonzero trailing bits
   * - dropped
     - 1,920
     - deep subnormal products and wide alignments that round off 16 to 34 digits of random coefficients, and
       products wholly below the subnormal range, whose exponent rises by up to 398 in rounding
   * - inject
     - 20
     - the injection operands, every coefficient digit equal to v for v = 0 to 9 in each format

Testbench
=========

``tb/dfu_tb.sv`` drives the ports only. Every result is checked for data, flags, tag, its exact cycle t + 12 and its
order, and every check flag for tag, its cycle t + 14 and ``chk_err``; any result or check flag that nobody expects
fails the run. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table:: Runs
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it checks
   * - workload
     - a sustained mixed stream of both formats, an issue and a writeback in every cycle; gives the activity for power
       and the figure ``add_per_cycle``
   * - mul_stream
     - back-to-back decimal64 multiplies; ``mul_interval_cycles``, ``mul_latency_cycles``, ``mul_digits_per_pass``
   * - inject
     - 2,024 injections at 224 bit positions, every coefficient bit under digit values 0 to 9 and every exponent
       bit, each flagged within the bound with the error log's residues as predicted and its residue bit set; then 87
       injections of the sign and class bits into finite results of every exponent residue and sign (3 + 4 among
       them), infinities and NaNs, each flagged, and control indices above 2 that invert nothing; then 576 port
       injections, every one of the 64 decimal64 and 128 decimal128 bits of the result port register on a finite
       result, an infinity and a NaN, with the field and control bits set at random under the port bit. Each port
       injection must leave exactly that bit inverted on ``res_data``, be flagged 2 cycles after the result and log
       the parity bit alone with equal residues (r9 compared for finite results only), and indices at or beyond the
       width must invert nothing and use up the arm; ``inject_cases``, ``inject_control_cases``,
       ``inject_port_cases``, ``inject_missed``, ``check_delay_cycles``
   * - vectors
     - every directed vector file
   * - random
     - both random files with random gaps, registers, tags and repeats
   * - regfile
     - half-enables, pairs written in halves and read whole, halves of pairs read alone on both ports, pair 10/11
       written whole and then rewritten in one half before a decimal128 read (no error, and injected errors still
       flagged), and every register and pair rewritten at writeback-to-issue distances 0 to 3 with the outcome the
       specification gives; stale reads standing in for storage errors (1E+5 rewritten as 1E+4 and read as L, an
       infinity or NaN rewritten with another sign or class), and one directed case for each part of the rule for
       reads within 2 cycles of a writeback; ``stale_rule_misses``
   * - axi
     - every register, reset values, byte strobes, unmapped addresses, a read and a write in one cycle, clear, arm,
       check enable off, INJECT.port and the read-only ERROR_LOG bits 19 and 20, a port injection with checking off
       (on the port, not flagged or logged) and on, and back-to-back writes and reads with the ready held high, lowered
       after each response or raised late. In every run a monitor fails a response valid that is high when no
       accepted request awaits it.
   * - core_reset
     - rst_n alone in mid-traffic with a pending request, then an issue and an AXI access in the first cycle after it;
       an arm presented for the first aclk cycle of the reset (reset starting on and between aclk edges), which must
       be held off until the reset ends, and one presented during it, each carried out exactly once after the reset; a core reset of a single cycle over
       back-to-back decimal64 multiplies, with an arm accepted in the cycle before it, whose injection must land on the
       first result issued after the reset and not on a discarded multiply; a port injection armed across a core reset,
       and a core reset 10, 11 and 12 cycles after the issue of a result that carries a port flip (discarded with its
       result at 10 and 11, on the port at 12)
   * - axi_reset
     - s_axi_aresetn alone in mid-traffic with a pending arm and clear, then an AXI access in the first aclk cycle after
       it; an armed decimal128 exponent injection cancelled by the reset, with clean results after it, an arm at the
       reset edge cancelled while its clear is carried out, and the injection at the reset edge itself; an armed port
       injection cancelled, INJECT read as 0 in the first aclk cycle after the reset, and a port injection of a result
       rounding at the reset edge, whose flip must be made (Design Review R30)
   * - illegal
     - every reserved opcode and rounding direction

.. list-table:: Figures (sign-off run ``signoff-full7``)
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Limit
   * - add_per_cycle
     - 1
     - at least 1
   * - mul_digits_per_pass
     - 16
     - 8 to 16
   * - mul_interval_cycles x mul_digits_per_pass
     - 16
     - at most 16
   * - mul_latency_cycles
     - 12
     - at most 12
   * - check_delay_cycles
     - 2
     - at most 4
   * - inject_cases
     - 224
     - at least 224
   * - inject_control_cases
     - 6
     - no limit (the bench's own figure)
   * - inject_port_cases
     - 192
     - at least 192 (the goal of release 1.1's configuration)
   * - stale_rule_misses
     - 0
     - no limit (the bench's own figure; the run fails on any miss)
   * - inject_missed
     - 0
     - 0

Sign-off function and logic checks
==================================

In the whole sign-off run ``signoff-1.1`` of release 1.1 the bench passed all ten runs, coverage reached 1,108 of 1,108
lines and 426 of 426 branches, gatesim passed every run on the synthesized and on the final netlist, and the final
netlist was proved equal to the synthesized one and to the RTL (all but 5 of 19,872 compare points by proof, the rest
over 64 random runs of 20,000 cycles). The mutant check caught 28 of 30 (one more proved equivalent) and 20 of 20 in
control logic. Its draw included mutants of the new logic, a term of the declet rule in ``dfu_parity_predict`` and a
group parity in ``dfu_parity_check``, and the bench caught both. The two survivors are those of release 1.0 below.
The paragraphs below give the figures of release 1.0.

In the whole sign-off run ``signoff-full7`` the bench passed all ten runs, coverage reached 1,076 of 1,076 lines and
419 of 419 branches, and gatesim passed every run on the synthesized and on the final netlist from three random starts
and from all ones. The final netlist was proved equal to the synthesized one and to the RTL (6,335 of 6,339 register
next states by proof, the rest over 64 random runs of 20,000 cycles with no difference).

The RTL holds four assertions on the enables of the data register gates, checked in every simulation of the RTL.
``stage3_empty_after_reset`` (dfu_align), ``multiply_stage3_empty_after_reset`` (dfu_mul_multiples) and
``stage9_empty_after_reset`` (dfu_round) require ``s3_valid``, ``s3_mul_valid`` and ``s9_valid`` to be 0 in the cycle
after a reset is sampled. ``multiply_valid_only_for_multiply`` (dfu) requires ``s8_mul_valid`` to equal a valid multiply
in the add path's stage 8 in every cycle with ``rst_n`` high. The core_reset run exercises the first three, and every
run that issues compares exercises the fourth. Each assertion was seen to fail on its mutant, applied by hand to a copy
of the RTL, in the bench.

The mutant check of sign-off draws the same 30 and 20 mutants as in ``signoff-full6``. With these changes it caught,
in run ``mutants-1`` and again in the whole run ``signoff-full7``, 28 of 30 over all modules (one more was proved
equivalent) and 20 of 20 in control logic. The lost reset of ``u_align.s3_valid`` is now caught at the ports by the
single-cycle reset of the core_reset run. Two survive: the lost reset of ``u_mul_multiples.s3_mul_valid``, and
``s2_op[0]`` stuck at 1 in the multiply valid, which widens it to compares. They only open gates of the multiply path,
whose loads no result uses. Sign-off simulates mutants in a flattened netlist read with the assertions removed, so
only the assertions above see them, and they stay listed as survivors.

The earlier run ``signoff-full2`` drew a fourth survivor, a mod-9 adder term of the rounding dropped-digit tree for
window digits 32 and 33. Those digits are nonzero and dropped by rounding only in results that the unit cannot
produce: a product fills digits 0 to 31, and an addition whose window reaches digit 32 drops at most 21 digits in
decimal64 and 3 in decimal128 (derived from the window rule and seen in 120,000 random model cases). The term is
unchanged, so it survives whenever it is drawn.

Release 1.3
===========

Release 1.3 clocks some datapath banks only for the operations that read them (Longspur-DFU Specification, section
Clocks and modes), so a held bank keeps a stale value where release 1.2 loaded a new one. The outputs must not
change in any cycle. What was run for it:

- The locked bench passes all ten runs unchanged, with the same figures (add 1.0 per cycle, multiply latency 12,
  check delay 2, 224 injection positions and 0 missed, 192 port positions).
- Three RTL assertions check that the masked digits were zero where they are masked:
  ``decimal64_operands_have_no_high_digits`` (dfu_unpack), ``decimal64_coefficients_have_no_high_digits``
  (dfu_align) and ``decimal64_results_have_no_high_digits`` (dfu_round, the injector's flip included). Every bench
  run checks them. The first was seen to fail, and the simulator to exit 1, in run ``workload`` on a copy of the RTL
  whose decimal64 decode set one high digit bit, while the bench itself still passed, because the mask hid it.
- The unit benches check every split gate's gated clock in every cycle: one edge when the stage ahead holds an
  operation or write that reads the bank, none otherwise. Each of the 14 widened enables and each of the 14 gates
  held shut was seen to fail them (add path, register file, rounder and the DPD bench, which holds ``dfu_unpack``).
  The add path bench checks that a finite multiply leaves the window and what is derived from it held, and failed
  on the release 1.2 RTL, which clocks them (1,991 errors). The rounder's bench drives a random window under a
  finite multiply, and failed on a rounder that ORs the window into the product.
- A bench that ran the release 1.2 RTL beside the release 1.3 RTL on the same random traffic, with the held banks
  forced to random values or X at every core reset, compared every output, the BCD result register, the predicted
  parities and the predicted and regenerated residues: 128 runs and 2.87 million results without a difference, and
  16 runs on the synthesized netlist from all-unknown. It was seen to fail on three wrong edits. The review ran it
  before the layout, and the project's release comparison below grew out of it.
- The equivalence checker's sequential check of the outputs against the release 1.2 RTL (``make
  equivalence-release``) and the release comparison by simulation (``make release-lockstep``) are described below.

Equivalence with release 1.2
----------------------------

``make equivalence-release`` compares the synthesized netlist of the working tree with the RTL of release 1.2 (commit
``8bbe4c4``, taken from git with that commit's file list) at every output port, in every cycle after both resets have
been held for four clock cycles, with ``scan_en`` at 0. The equivalence checker runs in its reset mode, which pairs no
registers and has no bound on the number of cycles, so a pass would claim equality in every cycle. The four register
file macros are black boxes compared at their pins. Only a proof passes: a difference or no answer fails the target.

On release 1.2 itself the check passes in 16 s. On a copy of ``dfu_unpack`` whose high digits were held and not
masked it found the difference at ``res_data[0]`` in 62 s, and on the same copy with the mask it ended without an
answer after 1,332 s. On the release 1.3 netlist (commit ``68a9197``) it ended without an answer after 1,376 s of its
1,800 s budget::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1373 s;
   no-proof no relation between the registers was found
   no trace: no run was found that reaches a case in which the designs part

With registers related by name alone, 20,347 of 26,316 proof goals held. The rest rest on the split banks and their
clock gates, which have no partner register in release 1.2. The relation that makes the designs equal is known: a
decimal128 bank equals the released register while its stage holds a decimal128 operation, and the released register
is 0 behind a decimal64 one; a coefficient bank equals the released register unless the stage holds a finite
multiply, whose released window nobody reads; each decode field equals the released one whenever the half-enable that
reads it is set. No way was found to state this relation to the checker, whose hint lines would not name a storage
cell of either design. **The sequential equivalence of release 1.3 with release 1.2 is therefore undecided**, and
``make equivalence-release RELEASE_GOLDEN=8bbe4c4`` fails. From release 2.0 the target compares with release 1.3 and
CI runs it. The release comparison below stands in for it by
simulation, which is evidence and not a proof.

Release comparison
------------------

``make release-lockstep`` takes release 1.2's RTL from git, prefixes its modules, and runs it beside the working
tree's RTL in ``tests/release/dfu_release_tb.sv`` on the same constrained-random traffic. It compares every output in
every cycle where the interface defines it (``res_*`` while ``res_valid``, ``chk_*`` while ``chk_valid``, the AXI
readies, data and responses), fails on an unknown value on a defined output, and at every core reset fills the held
banks of the new design with random values, or with X in one setting. Nine settings of four seeds each, 40,000 cycles a
run, cover both formats, specials and NaN payloads, subnormal, overflow and clamped results, compares, multiplies at
5% to 90% of issues, pair and half writebacks with reads in the other format, all twelve kinds of injection, and core
and AXI resets in mid-traffic. On release 1.3 it passed 36 of 36 runs with 1,044,981 results and no difference, in
64 s, and CI runs it. It failed on four wrong edits: the s10 mask removed (36 of 36 runs, first at ``chk_err``), the
stage-3 multiply test without its class term (36 of 36, ``res_data``), the stage-2 test reduced to the opcode (36 of
36) and the pair decode gate moved to even-only writes (9 of 9, ``chk_err``). A pair decode gate widened to every
even write changes no output, because the store reads the field only for a pair, and the comparison cannot see it;
the register file's unit bench fails on it.

Release 2.0
===========

Release 2.0 closes the layout again at the 1.08 GHz speed grade and changes no RTL, model or bench. The synthesized
netlist is release 1.3's, because synthesis keeps the 960 MHz target. What was run for it:

- Sign-off runs the locked bench, coverage, mutants and gate-level simulation under both configurations, each with
  its own design description, so that the bench runs at 1.041667 ns in one and at 0.925926 ns in the other. The grade's
  locked limits hold D at 16, the multiply interval at 1 and the check delay at 2, so the bench's figures must be
  those of 960 MHz.
- The functional SDC stops with its own error when ``CLK_PERIOD_PS`` is unset or not a number, as seen by sourcing it
  in the static timer with the variable unset and set to ``abc``, so no grade is timed at a default period. The
  hand-off check's planted fault ``sdc-period`` (the 960 MHz constraints in place of the 1.08 GHz ones) fails it.
- ``make release-lockstep`` now runs release 1.3's RTL (commit ``362a6fb``) beside the working tree. On release 2.0
  it passed 36 of 36 runs with 1,044,981 results and no difference.
- ``make equivalence-release`` now compares with release 1.3's RTL. On the synthesized netlist of layout run
  ``r20-1``, which is release 2.0's, it proved the outputs equal from reset in the checker's reset mode in 16 s.
  Release 2.0 moves and copies no register, so no bounded check was needed and nothing stays undecided against
  release 1.3, and CI runs the check. The comparison of release 1.3 with release 1.2 stays undecided, as below.

Release 2.1
===========

Release 2.1 adds spare cells to release 2.0's layout and changes no RTL, model or bench, so the synthesized netlist is
release 2.0's. What was run for it:

- ``make release-lockstep`` now runs release 2.0's RTL (commit ``096a048``) beside the working tree, and ``make
  equivalence-release`` compares with it. In CI run ``ci-21a`` the lockstep passed 36 of 36 runs with 1,044,981
  results and no difference, and the equivalence check proved the outputs equal from reset in 17 s.
- The spare flip-flops are in the chains of the final layout, and the scan checks count them apart from the 6,294
  synthesized flip-flops. On layout ``s21-3`` ``make scan-shift-final`` shifted a pattern through all 12 chains
  (529 or 530 flip-flops, 64 of them spares), and ``make scan-capture`` on the final DEF compared 201,408 captured
  bits of synthesized flip-flops with the reference and 2,048 bits of spares with their tied 0, with no mismatch.
  The capture check loads each spare with 0 and 1 in turn, so a spare whose D follows its own output also fails. It
  was seen to fail on ``s21-3`` with one spare's D moved to its tie-high net (``SCAN_DAMAGE=spare-data``, 32 spare
  mismatches), with one spare's clock cut (``SCAN_DAMAGE=spare-clock``, 140,208 unknown bits) and with one capture
  path broken (``SCAN_DAMAGE=capture``, 5 mismatches).
- The project's clock check counts the spare flip-flops among the sinks of their own clock, and fails when a spare in
  the layout is missing from the arrivals or sits on the other clock. Its window for the port registers is now 5% of
  each grade's period (46.3 ps at 1.08 GHz, 52.1 ps at 960 MHz); a planted arrival 48 ps from the mean, which the
  earlier fixed 52 ps passed, fails it.
- The spare table is written after the spare stage and again after the last ECO round, and the build stops when a
  spare changed cell or place between them. The sign-off configuration's fault entry ``spare_moved`` moves one spare
  by one site in a copy and requires that comparison to fail. The spare stage also stops unless the base layout has
  release 2.0's checksum, which was seen to fail on a wrong checksum.

Release 2.2
===========

Release 2.2 changes the RTL of the AXI registers and their unit bench by the patch ``eco/dfu-2.2.patch``, which make
applies to a copy of the sources in ``build/dfu_eco`` (Longspur-DFU Specification, section Resets), and takes the
locked testbench whose ``core_reset`` run holds off an arm presented in the first aclk cycle of a core reset. What was
run for it:

- The locked testbench, all ten runs under the simulator on the patched RTL (``make eco-bench``), passed, and again
  with the latch's simulation model assigning nonblocking (design review R57) on commit ``a2a1e7d``, as did the eight
  unit benches. Its
  ``core_reset`` run failed on release 2.1's RTL with 6 errors ("arm write accepted in cycle 536, before the end of a
  core reset from cycle 535 to 543").
- The AXI register unit bench now fails a ready that is high at an aclk edge ending a core reset cycle, a transfer
  accepted then, and a ready that changes at the clk edge in mid aclk cycle, and it runs a read of STATUS and an arm
  into a core reset that begins at an aclk edge and one that begins between two. The read must return the cleared
  status and the arm must be carried out once after the reset. It passes on the patched RTL (``make eco-unit``), and
  was seen to fail on the patched RTL with the mask taken out (20 misses) and with the readies masked by the
  registered core reset in place of the latch (5 misses, each a ready that changed at the mid edge).
- ``make eco-equivalence`` proved the patched RTL's synthesized netlist, with its latch, equal to the patched RTL, and
  ``make eco-reset-x`` found no control output unknown after reset in either.
- The hand-off check times the flat netlist without the path through the open latch, as the views have it, and does
  not compare the reset class's setup, which the flat timer reads at 0 while the latch borrows (Longspur-DFU
  Integration Notes, section Hand-off views). Every other class agreed within 2.2 ps.

``make release-lockstep`` and ``make equivalence-release`` still compare release 2.1's RTL in ``rtl/`` with release
2.0's. ``make eco-release-lockstep`` runs the release comparison below with the patched copy as the working tree and
release 2.1's RTL, copied from ``rtl/``, as the reference. The seven traffic settings run without core resets, which
their default rate of 2 in 1,000 cycles would otherwise put in every run, and must agree at every output in every
cycle. The two reset settings run with the bench option ``+ready_mask=1``. It presents no new AXI request from the
moment a core reset is drawn until the cycle after ``rst_n`` rises, and begins the reset 0 to 3 clk cycles after the
last response, on an aclk edge or in mid aclk cycle. The patched readies may then be 0 where release 2.1's are 1 in an
aclk cycle whose closing edge ends a core reset cycle, and nowhere else. The AXI traffic takes its own stream of the
seed and reads every word from CTRL to the first unmapped one. On commit ``a2a1e7d`` the target passed 36 of 36 runs
of 40,000 cycles on four seeds with 1,074,727 results and no other difference. The allowance was used in 9,532 ready
compares over 5,332 core resets, 4,496 of them after resets that began on an aclk edge and 5,036 after resets in mid
aclk cycle, and the summary fails a masked run that never uses it.

The option leaves uncompared a transfer presented in the first aclk cycle of a core reset, which release 2.1 accepts
and release 2.2 holds off (the locked testbench's ``core_reset`` run and the AXI register unit bench check it), and the
seven traffic settings hold no core reset. Readies held low one aclk cycle past the window cannot be seen at the
ports, because the ready registers are 0 in that cycle in both designs. The table gives the bad inputs, each run with
the bench and settings of commit ``f1d4ef8``, before the AXI traffic followed the seed, on a scratch copy of the
patched RTL, or on release 2.1's RTL itself.

.. list-table:: Bad inputs of ``make eco-release-lockstep``
   :header-rows: 1
   :widths: 46 16 38

   * - Working tree
     - Runs failed
     - First difference
   * - ``rst_n`` latch open while aclk is low
     - 8 of 36
     - ``s_axi_arready 1 / 0`` in cycle 222 of resets-1
   * - readies held low two aclk cycles past the window
     - 36 of 36
     - ``s_axi_arready 1 / 0`` in cycle 9
   * - ready registers not cleared by the core reset
     - 8 of 36
     - ``s_axi_arready 0 / 1`` in cycle 163 of resets-1
   * - INJECT fields ``field`` and ``fmt`` swapped in the read data
     - 36 of 36
     - ``s_axi_rdata 00000117 / 00000217`` in cycle 97
   * - ``res_flags`` bit 0 tied to 0
     - 36 of 36
     - ``res_flags 00001 / 00000`` in cycle 89
   * - readies held low one aclk cycle past the window
     - none
     - none
   * - release 2.1's RTL
     - none, and the summary failed
     - the allowance never used in the 8 reset runs

Since commit ``51e4e90`` the lockstep bench toggles aclk in the same step as clk. It assigned aclk nonblocking
before, so the aclk registers of both designs sampled the clk registers after a shared edge, and release 2.1's ready
registers saw the core reset one clk cycle early, which hid the difference at a reset that begins on an aclk edge. On
that commit ``make release-lockstep`` passed 36 of 36 runs with 1,044,981 results and no difference, and again on
``a2a1e7d`` with the seeded AXI traffic.

Unit benches and own checks
===========================

``tests/unit/`` holds the RTL authors' benches of DPD decode and encode, the register file, the AXI registers, the add
path, the multiply array, the rounder, the checker and, from release 1.1, the port parity check. ``make unit`` writes
their vector files and runs all eight, and CI runs it. The port_check bench compares the prediction with the parity of
the real encoder for all 4,096 digit codes in every declet of both formats, as finite and NaN payload, never flags
20,000 random clean results of every kind, flags every single-bit flip of the port register for finite, infinite, NaN
and compare results of both formats, and shows the check flagging every affected result with one encoder output bit
forced to 0 or 1 (7 bits of 110, each way). With ``+break_prediction`` it must fail, and was seen to (22,552 errors).
``make scan-shift`` shifts a pattern through all 12 chains of the placed netlist, ``make reset-x`` runs the four-state
reset of the synthesized netlist and the RTL, and ``make slvt-share`` counts the SLVT cells. ``make scan-shift-final``
shifts through the chains of the final layout, whose order changes after the clock tree.

``make scan-capture`` loads 32 random states through the 12 chains of the placed netlist, gives one capture edge with
``scan_en`` low, both resets inactive and random values on the other inputs, and unloads the chains. Every one of the
6,368 flip-flops (6,338 in release 1.0) must unload the next state that the synthesized netlist computes from the same
state, which a separate simulation sets by instance name. The captures alternate between an edge of both clocks and one
of ``clk`` alone, because ``aclk`` rises with every second edge of ``clk``. The read data of the four register file
macros is forced to the same random value in both simulations across the capture edge, and their rows are not loaded. CI
runs the check on the placed design and ``make signoff`` on the final one. It was seen to fail with one scan hop broken
(``SCAN_DAMAGE=chain``, 11,940 mismatches) and with one flip-flop's capture path broken (``SCAN_DAMAGE=capture``, 11
mismatches).

``make hold-cells`` counts the hold cells of the final layout by class and fails at 1,000 or more; it was seen to
fail on the release 1.2 candidate with the limit set to 500 (982 cells). ``make power-breakdown`` fails, and prints no
figures, on a missing activity file, on an activity file that annotates under 99% of the pins (a SAIF with the nets but
no cells annotated 451 pins), on a workload run at another clock period, and on damaged analysis tables (cells dropped,
registers missing from the second analysis, gates cut off the tree, no total, a torn line), each seen once (run record
"Power breakdown of release 1.1").

``make handoff-check`` reads the hand-off views as the core's top level would. It holds the abstract to the die size,
the pin edges of the Interface document, the DEF and the GDS, and times a wrapper with a register at every port
through each Liberty view at SS and FF against the flat netlist with its SPEF, within 15 ps of setup and 5 ps of hold
slack for each port class. CI runs its part on the committed views. Two planted faults, a Liberty view without one hold
check and an abstract with one pin off its edge, are fault entries of the sign-off configuration.

Not verified
============

- No ATPG was run, so the stuck-at and transition fault coverage of the chains is not known and no pattern set for a
  tester exists. The flow has no ATPG tool, and the capture check uses random states rather than patterns aimed at
  faults. Both scan checks use no cell delays, so capture at speed and the timing of ``scan_en`` around the capture
  edge rest on static timing in the two modes. The register file macros have no scan access.
- The capture check's reference is the synthesized netlist, whose match with the RTL rests on the equivalence proof.
- ERROR_COUNT saturation at the top level (the AXI unit bench covers it).
- An early issue at distance 1 or 2 whose writeback changes the register's format, and NaN payloads in those cases.
- Both resets together at the top level (the AXI registers unit bench covers an arm that waits out a core reset
  while an AXI reset overlaps it), and the reset check under traffic (it runs idle).
- After an injected class flip, only the sign and class on the result port are compared, not its digits.
- Reads within 2 cycles of a writeback that changes the format flags, and most rule cases for such reads in decimal128;
  the random stale reads add a zero to the register.
- The injection edge cases around an AXI reset use one exponent bit and one reset alignment, and those around a core
  reset one coefficient bit and one reset length.
- Timing of the macro, whose views are typical only; paths through it are estimates.
- Release 1.1: encoder faults, the decimal64 upper-half parity group, a flip of the predicted parity register or its
  format bit, and both checks differing on one result are tested only in the unit bench and the model, because the
  single-bit injector of the top level cannot make them. In the core_reset and axi_reset runs the expected parity bit of
  the log is the fixed 0 of a register flip, not computed case by case as in the inject run. Each port bit is injected
  on one finite, one infinite and one NaN result, so not every bit meets every operation.
- The reset of the port flip register (``u_round.s10_port_flip``) changes no port, because the result's own valid is
  reset with it, so only the RTL assertion ``port_flip_only_with_result`` sees its loss; sign-off's mutant runs remove
  assertions.
