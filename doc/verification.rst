===========================
Longspur-DFU Verification
===========================

The unit is verified against a reference model at the ports, by a self-checking testbench written from the
specification, and by sign-off's function and logic checks on the RTL and on the synthesized and final netlists. The
RTL authors' unit benches and the project's own scan and reset checks add to this. Figures below name the run that
gave them.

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
72,450 checks passed, 0 failed, at commit ``671f976``.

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
       bit, each flagged within the bound with the error log's residues as predicted; then 87 injections of the sign
       and class bits into finite results of every exponent residue and sign (3 + 4 among them), infinities and NaNs,
       each flagged, and control indices above 2 that invert nothing; ``inject_cases``, ``inject_control_cases``,
       ``inject_missed``, ``check_delay_cycles``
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
       check enable off, and back-to-back writes and reads with the ready held high, lowered after each response or
       raised late. In every run a monitor fails a response valid that is high when no accepted request awaits it.
   * - core_reset
     - rst_n alone in mid-traffic with a pending request, then an issue and an AXI access in the first cycle after it;
       an arm accepted in the first aclk cycle of the reset (reset starting on and between aclk edges) and one
       presented during it, each carried out exactly once after the reset; a core reset of a single cycle over
       back-to-back decimal64 multiplies, with an arm accepted in the cycle before it, whose injection must land on the
       first result issued after the reset and not on a discarded multiply
   * - axi_reset
     - s_axi_aresetn alone in mid-traffic with a pending arm and clear, then an AXI access in the first aclk cycle after
       it; an armed decimal128 exponent injection cancelled by the reset, with clean results after it, an arm at the
       reset edge cancelled while its clear is carried out, and the injection at the reset edge itself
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
   * - stale_rule_misses
     - 0
     - no limit (the bench's own figure; the run fails on any miss)
   * - inject_missed
     - 0
     - 0

Sign-off function and logic checks
==================================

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

Unit benches and own checks
===========================

``tests/unit/`` holds the RTL authors' benches of DPD decode and encode, the register file, the AXI registers, the add
path, the multiply array, the rounder and the checker. ``make unit`` writes their vector files and runs all seven, and
CI runs it. ``make scan-shift`` shifts a pattern through all 12 chains of the placed netlist, ``make reset-x`` runs
the four-state reset of the synthesized netlist and the RTL, and ``make slvt-share`` counts the SLVT cells.
``make scan-shift-final`` shifts through the chains of the final layout, whose order changes after the clock tree.

``make scan-capture`` loads 32 random states through the 12 chains of the placed netlist, gives one capture edge with
``scan_en`` low, both resets inactive and random values on the other inputs, and unloads the chains. Every one of the
6,338 flip-flops must unload the next state that the synthesized netlist computes from the same state, which a
separate simulation sets by instance name. The captures alternate between an edge of both clocks and one of ``clk``
alone, because ``aclk`` rises with every second edge of ``clk``. The read data of the four register file macros is
forced to the same random value in both simulations across the capture edge, and their rows are not loaded. CI runs the
check on the placed design and ``make signoff`` on the final one. It was seen to fail with one scan hop broken
(``SCAN_DAMAGE=chain``, 11,940 mismatches) and with one flip-flop's capture path broken (``SCAN_DAMAGE=capture``,
11 mismatches).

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
