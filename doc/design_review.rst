==========================
Longspur-DFU Design Review
==========================

The plan was reviewed before any design work, by reviewers who had only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets and reported only faults that they could show, each with
a worked failing case. The plan was then corrected. The table keeps each finding with its severity, the change made
(or, for R11, the reason for none) and the test or run that covers it.

A second review of the plan, from the requirements and the plan alone and with nothing run, gave the cases R12 to R16.
Each was worked through the design as built and given a directed test. R12 and R15 held for the design too and were
fixed. R13, R14 and R16 had already been handled while the design was written, and their tests confirm it.

The fixes of R12 and R15 changed the architecture, so the changed plan was reviewed again by a reviewer who had only the
requirements and the plan, which gave R17 to R24.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 10^15 as decimal128 is loaded by two 64-bit writebacks. Bits 59:50 are a coefficient declet in decimal128 but
       combination and exponent continuation bits in decimal64, so both halves get coefficient residue 0 while the
       pair has residue 1. A decimal128 add of the pair and +0 flags a correct result, and every retry fails the same
       way.
     - high
     - Each register keeps a format flag. An operand read in the other format than it was written in gets residues
       regenerated from its decoded read data, and the specification lists its storage as unchecked.
     - testbench run ``regfile``
   * - R2
     - decimal128 9876543210987654321098765432109876E5 minus 1234567890123456789012345678901235E0, ties to even. The
       result has residue 3, but the plan predicted 2, because it subtracted the subtrahend's dropped digits (235)
       instead of adding them back and ignored the borrow of a nonzero sticky.
     - high
     - Dropped digits enter with their operand's sign in the effective operation, and the window's borrow or
       increment enters as an adjustment of -1, 0 or +1. The reference model follows the same rule.
     - testbench run ``vectors``, effective-subtraction file
   * - R3
     - decimal64 9999999999999999E369 + 9999999999999999E369 toward zero. The result is the largest finite number,
       with residues 0 and 2, but the plan predicted 1 and 0 and flagged a correct result. The same held for the other
       directed overflows, for clamped zeros and for the exponent of an overflow to infinity.
     - high
     - The rounder's substitution selects and adjustment counts drive the predictor, which takes the substituted
       value's residues. Infinities and NaNs skip both comparisons.
     - testbench run ``vectors``, overflow and clamp files
   * - R4
     - With the flip applied in ``dfu_pack`` in cycle 11, the regenerator reads the unflipped BCD result register while
       the flipped value leaves on the port, and all 224 injections go unflagged.
     - medium
     - The flip is applied at the D input of the BCD result register in ``dfu_round``, so the encoder and the
       regenerator both see it.
     - testbench run ``inject`` (inject_missed = 0)
   * - R5
     - A digit 8 (1000) with bit 2 flipped becomes 1100, weight 12. A reduction that treats codes above 9 as
       don't-care reads it as 8 and misses the error.
     - medium
     - ``dfu_residue_gen`` reduces all 16 codes at their binary weight.
     - testbench run ``inject``, every coefficient bit under digit values 0 to 9
   * - R6
     - The injector is armed once, so the toggle is 1 and the core copy follows. A core reset alone clears the copy,
       and in the first cycle after it an injection is armed that nobody wrote. An AXI reset alone does the reverse.
     - medium
     - The core copy of a toggle has no reset of its own. It follows the toggle while the core runs and holds while
       the core is in reset, so a request is carried out after that reset rather than lost. Events are masked while
       either registered reset is active, and the AXI reset is seen one core cycle late so that the cycle in which
       the reset toggle reaches the core is masked.
     - testbench runs ``core_reset`` and ``axi_reset``
   * - R7
     - Case analysis held scan_en at 0 in func and at 1 in shift. Sign-off fails an inserted enable that keeps one
       value in every mode, and with every clock gate's test enable at 1 the timer passes no edge, so every gated
       register is untimed in shift and its hold is never repaired.
     - high
     - scan_en is free and timed in shift, and held at 0 only in func.
     - sign-off timing in mode shift, scan shift simulation
   * - R8
     - The kit's macro view carries 1.345 pJ on each edge of both clocks, 5.2 mW per macro at 960 MHz, and sign-off
       adds the 2 mW to it. Four macros would draw 28.7 mW instead of 8 mW, and the drop would be computed from that.
     - high
     - The flow gives sign-off a run-time copy of the view without its internal power groups, so the 2 mW stands
       alone.
     - sign-off power report: 8.58 mW for the four macros in run ``signoff-full2``, the specification's 8 mW plus
       0.58 mW of output-net switching and leakage, and no internal power from the view
   * - R9
     - The plan said sign-off bounds the netlist at the locked 100,000 cells, but it allows 1.5 times that, 150,000,
       and a 140,000-cell netlist would need about 85% utilization of the planned core.
     - medium
     - The statement was corrected. The lock stays at twice the estimate, and the outline fixed at RTL freeze from the
       measured count at 46% utilization is the binding bound.
     - synthesis cell count in runs/, utilization script
   * - R10
     - A clock root at the northeast centroid makes the branch back to the west port registers and macros 382 um
       long instead of 295 um through the centre, about 28 ps of the 350 ps cap. Gates driving banks of 7 to 144 bits
       spread arrivals by 40 to 50 ps before any wire, against an 80 ps skew cap.
     - medium
     - The trunk ends at the core's centre, and the tree is balanced to the register pins through every gate, with
       alike gate loads and delay buffers on early leaves. The 52 ps window of the port registers is stated.
     - clock insertion and skew script, sign-off clocks check
   * - R11
     - The block sits under the core's top level, so a block that signs off at 2.9% static drop would leave no room
       for the drop above it.
     - not adopted
     - M9 is the top metal and the chip's bumps land on the block's own M9 straps, so no level lies between bump and
       block. Sign-off is fed at the bump sites, the measured drop covers the whole path from bump to cell, and the 3%
       stands.
     - sign-off ir check at the bump feed points
   * - R12
     - Add 3 + 4 and let the result's sign flop flip, giving -7. The plan predicted r3 from the exponents alone, so
       both residues match and the error passes. Let the class flop flip from finite to NaN instead: the plan skipped
       both comparisons for a special, and a NaN is accepted. The 224 injected positions hold no sign or class bit.
     - high
     - r3 covers the exponent, sign and class code of every value, stored residues included. The checker predicts the
       sign and class from the decoded operands and the datapath's swap, complement and zero decisions, compares r3 for
       every result and skips r9 only when the predicted class is special. The injector gained a control field.
     - testbench run ``inject`` (control positions on finite and special results), checker unit bench
   * - R13
     - BVALID is high and the master holds BREADY high. With BREADY registered before use, the slave sees the
       handshake a cycle late, holds BVALID one more cycle, and the master takes a second response. RVALID is alike.
     - high
     - Already handled: the AXI4-Lite inputs drive the next-state logic of the aclk registers directly, as the
       specification's port timing section states, with the 830 ps budget.
     - testbench run ``axi``, masters that hold BREADY and RREADY high through back-to-back transfers
   * - R14
     - Registers 10 and 11 are written together as decimal128, then 11 is rewritten alone. If a decimal128 read took
       the stored residue by register 10's flag, the stale pair residue would flag a correct result on every retry.
     - medium
     - Already handled: a decimal128 read uses the stored residue only when both format flags record a whole-pair
       write, and regenerates the residues from the read data otherwise.
     - testbench run ``regfile``, pairs with one half rewritten
   * - R15
     - The injector is armed for a decimal128 exponent bit, and an AXI reset alone returns INJECT to decimal64
       coefficient bit 0 while the core-side arm stays. The next finite decimal64 result is corrupted, unasked.
     - medium
     - An AXI reset disarms the injector and cancels an arm still crossing, and no injection is applied from the
       first core cycle of the reset.
     - testbench run ``axi_reset``, reset between arm and result
   * - R16
     - During a core reset alone the AXI slave accepts an arm and returns OKAY. If the core copy of the toggle
       followed during the reset, the event would be masked and the arm lost.
     - medium
     - Already handled: the core copies of the toggles hold while the core is in reset, so an arm accepted before the
       reset and not yet carried out is carried out after it. From release 2.2 no arm is accepted at an aclk edge that
       ends a cycle of the reset (R24).
     - testbench run ``core_reset``, arms accepted before the reset and presented in its first aclk cycle
   * - R17
     - An arm is accepted as a core reset begins and waits in the core domain for it to end, and an AXI reset
       overlaps. The core reset's rule carries the arm out after it, the AXI reset's rule cancels it, and one reading
       injects coefficient bit 0, the reset value of INJECT, into a result nobody chose.
     - medium
     - The design already dropped such an arm, because the toggle copies follow during an AXI reset. The
       specification and interface now state that the AXI reset's cancellation takes precedence for an arm, and that
       a waiting clear is dropped with no visible effect.
     - AXI registers unit bench, with the arm toggle at 0 and at 1 (a copy whose toggle copies hold through the AXI
       reset fails it); not tested at the top level
   * - R18
     - A storage error flips exponent bit 0 of r5 = 1E+5, the operand L of ADD64 r5, r6 with r6 = 1E0. The wrong sum
       10001E0 leaves the unit unflagged, because only R's exponent residue enters the prediction. The sign of a stored
       infinity or NaN passes the same way.
     - medium
     - Each operand's storage term, its stored r3 less the r3 of the decoded operand, is added to the predicted r3 of
       every result.
     - model tests of storage errors, checker unit bench, testbench run ``regfile`` (stale residues emulating them)
   * - R19
     - MUL64 1E-398 x 1E-397 toward positive rounds to 1E-398. Counting only the 32 digits removed from the product
       predicts r3 = 1 where the result has 0.
     - medium
     - Already handled: the rounder counts the whole rise of the exponent (397). The specification's wording was
       corrected.
     - testbench run ``vectors``, products wholly below the subnormal range in the dropped-digit file
   * - R20
     - The hazard rows said a result read within 2 cycles of its writeback is flagged when residues differ, but L's
       r3, a multiply by an operand with r9 = 0 and a regenerated operand give no flag.
     - low
     - The exact rule is stated. With the storage term every r3 difference of a stored operand is flagged.
     - testbench run ``regfile``, distance tests
   * - R21
     - The AXI reset table said that a write whose response is dropped has taken effect, which an arm accepted at the
       reset edge has not.
     - low
     - The row names the exception.
     - testbench run ``axi_reset``, arm at the reset edge
   * - R22
     - The AXI input logic was given 1,253 ps, the port table 1,223 ps after the setup uncertainty.
     - low
     - The text gives 1,223 ps.
     - sign-off port budgets
   * - R23
     - The check flag was defined by "either residue differs", which would flag every NaN result's unused r9.
     - low
     - The definition names the compared residues.
     - testbench run ``inject``, control injections on NaN results
   * - R24
     - The AXI reset table allowed a transfer in a reset cycle that the design never accepts, and the core reset's
       boundary cycle accepts an AXI transfer while the core domain is in reset.
     - low
     - The AXI reset row was corrected. The readies are masked by a latch that passes ``rst_n`` while aclk is high,
       so they are 0 at every aclk edge that ends a cycle of a core reset (Longspur-DFU Specification, section
       Resets). A register loaded at the clk edge in mid aclk cycle would leave 66 ps after the 830 ps budget at
       1.08 GHz.
     - testbench run ``core_reset``, arm presented in the first aclk cycle of the reset; unit bench ``axi_regs``

Review of the signed-off design
===============================

The design signed off in run ``signoff-full6`` was reviewed from its reports, layout and tests, which gave R25 to
R28. The runs named are in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - Three mutants survived: the lost resets of ``s3_mul_valid`` and ``s3_valid`` and the multiply valid widened to
       compares. Each opens a data pipeline's clock gate in a cycle whose stage holds no operation of its kind, an
       effect on power that no test looked for.
     - low
     - The specification states when a gate may open. The bench gained a one-cycle core reset over back-to-back
       multiplies, which shows the lost reset of ``s3_valid`` at the ports, and the RTL four assertions on the gate
       enables, each seen to fail on its mutant. The design is unchanged (the synthesized netlist is byte-equal). The
       other two still survive in sign-off, whose mutant runs read the RTL with its assertions removed, and no port
       shows them.
     - run ``mutants-1`` (28 of 30, 20 of 20) and the whole sign-off run; bench run ``core_reset``; the assertions in
       every simulation of the RTL
   * - R26
     - The layout carried 3,478 hold buffers (278 um2, more than half the flip-flop count), and hold at FF was
       +5.9 ps. 1,929 of them sat on scan shift hops between leaves of the clock tree, 473 on port registers, and each
       repair round padded some 550 narrowly met ends against coupling that sign-off does not model.
     - medium
     - The chains are ordered by leaf clock net after the tree (2,810 leaf changes to 549), hold repair may use the
       kit's delay cells, and the repair aims its 10 ps margin through the hold uncertainty so that the router's padding
       stops. 1,741 hold cells in 118 um2 remain, mostly on pipeline registers between gated branches and on port
       registers, whose minimum input delay of 0 is the top level's budget.
     - runs ``route-7`` and ``hold-1`` to ``hold-3``; sign-off slack ``slack-hold1`` (setup +50.1 ps, hold +9.9 ps);
       ``make scan-shift-final`` and ``make scan-capture`` on the reordered chains
   * - R27
     - The committed picture was a routing overview at 640 pixels in which no unit could be found.
     - low
     - ``make pictures`` draws the placement coloured by unit, the clock tree with its trunk and the global-routing
       congestion map from the final layout, and the README shows the placement.
     - ``doc/images/dfu_units.png``, ``dfu_clock_tree.png`` and ``dfu_congestion.png``
   * - R28
     - The requirements place most flip-flops in the multiply array and residue trees, but nothing stated where the
       units landed or whether a unit was split or took a detour.
     - low
     - ``make unit-report`` gives each unit's place and the wire between units. The units follow the data flow, the
       read nets of the macros run straight, and only the multiply final add (under the tree columns it adds) and the
       issue tag chain (at the checker) lie in more than one piece. Moving the macros with more read loads to the
       upper row saved 0.7% of wire but added 269 hold cells, so the floorplan was kept.
     - run record of ``hold-3`` and ``macro-rows``

Review of release 1.0 and of the release 1.1 change
===================================================

Release 1.0 was read against the requirements' rule that the checker regenerates the residues from the result, which
gave R29. The change that fixes it, the port parity check of release 1.1, was then read against the specification
before its layout, in a separate review that had no part in writing it, which gave the rows from R30 on.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - The residues are regenerated from the BCD result register, so the DPD encoder and the result port register lie
       outside the check. A single-bit upset of the port register, the commonest fault there, reaches the core
       unflagged, and mod 9 of the encoded declets would miss 640 of the 10,000 single-bit declet changes.
     - high
     - Release 1.1 predicts one parity bit for each declet and each of the sign, combination and exponent
       continuation fields from the BCD result register, by logic of its own, carries them beside the port register
       and compares them with the parities of its outputs in cycle 12. The mismatch joins ``chk_err`` of the same
       result, 2 cycles after it. INJECT.port inverts any of the 64 or 128 encoded bits after the encoder, and
       ERROR_LOG says which check differed.
     - bench run ``inject`` (every port register bit of both formats on finite results, infinities and NaNs); unit
       bench ``port_check`` (the prediction against the encoder for all 4,096 digit codes, and the check failing on
       an encoder with one output bit stuck)
   * - R30
     - A port flip chosen by a result whose rounding stage ends at the aclk edge that first samples an AXI reset is
       made one cycle later, in the first core cycle of the reset. The interface's reset table allows it, while the
       specification said that no injection is applied from that cycle, and the bench accepted either outcome.
     - medium
     - The specification now says that no result rounding after that edge is chosen and that a flip chosen at the edge
       is still made. The RTL is unchanged.
     - bench run ``axi_reset``, which requires the flip at that edge
   * - R31
     - The register map said that a result flagged by its parity alone has equal predicted and regenerated residues.
       A port flip on a NaN or infinity result (a decimal64 qNaN with payload 7 plus 1, flipped at bit 0) logs
       different r9, which is not compared for such results.
     - low
     - The text says equal r3, and equal r9 when the result is predicted finite.
     - bench run ``inject``, whose log check skips r9 for infinities and NaNs
   * - R32
     - The specification rejected a residue of the encoded bits because it would miss single-bit changes, which holds
       only for the digits decoded from the port. A residue of the encoded bits at their binary weight sees every
       single-bit change.
     - low
     - The text names a residue of the decoded digits, and the count of 640 was repeated by the review.
     - text only
   * - R33
     - The interface's check paragraph, "only the residue of the exponent, sign and class is compared" for an infinity
       or NaN, could be read as no parity check on those results.
     - low
     - The text says that only r3 among the residues is compared and that the parities are compared for every result.
     - bench run ``inject``, port flips on infinities and NaNs flagged
   * - R34
     - The sentence on a flip of the predicted parity register's format bit was not grammatical English.
     - low
     - Rewritten.
     - text only

Review of the release 1.2 changes
=================================

Release 1.2 recovers power and area without a change of function or interface: the register file stores its
writeback decode once, the clock gates are placed at their registers, the scan chains are stitched again by leaf clock
net, and a scripted round takes out hold cells. Before its layout the change was read against the specification in a
separate review that had no part in writing it. The review also ran the flow with and without the hold recovery, with
gate copies, and the new netlist against a reference built from the release 1.1 RTL. It found no fault in the register
file change or the gate placement, and gave the rows from R35 on.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R35
     - The recovery at global route took the hold cells of some ends down to its aim and a 3 ps guard, and detailed
       routing then moved their hold by 3 to 10 ps: a lockup latch to ``u_issue.g_tag[9].tag[1]`` went from 14.4 ps
       to 4.8 ps at FF, ``u_axi_regs.check_enable`` to 8.0 ps. The ECO stage repaired every such end, but it had
       nothing to do without the recovery.
     - low
     - The recovery also runs in a first ECO round on the extracted wires, and a second ECO round repairs the ends
       whose delay the rerouting moved. A recovery in the last round alone left hold at 5.8 to 8.7 ps at FF, because
       rerouting moves the delay of loaded delay cells by several ps.
     - routed timing of the final layout (hold at FF at least ``HOLD_MARGIN``), sign-off's slack check and its hold
       goal
   * - R36
     - The merge of a chain resized its last cell to the largest delay cell and kept it even where no cell ahead of it
       could go (160 cells grew, and 83 paths lost up to 4.6 ps of setup), so the comment that setup can only gain was
       wrong.
     - low
     - The large cell stays only where it took out others and its path keeps the setup floor (``SETUP_MARGIN``), else
       the cell goes back to its size; the comment says so.
     - the recovery's summary line in the global route and ECO logs; routed setup of the final layout
   * - R37
     - README.md and tools/README.rst still described release 1.1 as a patch applied to a copy, with targets that the
       fold removed (``make -n eco-final`` has no rule).
     - low
     - Both describe the folded tree and release 1.2.
     - text only
   * - R38
     - The recovery sized cells to delay cells that the flow bars outside hold repair, and each change raised a
       warning, 1,224 in one stage, after which the router stops printing that warning.
     - low
     - The recovery lifts the bar on the delay cells while it runs, as hold repair does.
     - the global route and ECO logs

Review of the release 1.3 changes
=================================

Release 1.3 splits the clock gates of the add path and the writeback decode by the format, class or half-enable of
the operation that reads each bank (Longspur-DFU Specification, section Clocks and modes). The RTL changes after
freeze because of release 1.2's power breakdown: its 37 add-path gates were open in 98% of the workload's cycles and
their 3,206 registers' clock pins drew 3.63 mW, although decimal64 operations and finite multiplies read only part of
each bank, and power missed its target by 0.08 mW. The RTL change was read
before its layout by a separate review that had no part in writing it. The review ran every unit bench and bench run,
a bench that ran the release 1.2 RTL beside the change on the same random traffic (128 runs, 2.87 million results,
both formats, specials, subnormal, overflow and clamp results, compares, multiplies at up to 77% of issues, pair and
half writebacks, operands read in the other format, every kind of injection, and core and AXI resets with the held
banks forced to random values or X), and the same bench on the synthesized netlist. No output, residue or parity
differed, and no control output was unknown. Its own timing of the first layout gave the new gates' enables at least
579 ps of setup slack at SS and 68.5 ps of hold slack at FF. It found no fault in the function and gave the rows from
R39 on.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R39
     - Any split gate could be opened for the operations that it skips (``u_align.u_s3_coef_gate`` on ``s2_valid``
       alone, ``u_round.u_gate_s10_high`` on ``s9_valid`` alone, ``u_regfile.u_decode_pair_gate`` on any write, and
       five more) and every unit bench and bench run still passed, because such a gate reloads the value that its
       stage already holds. The power intent of the release was unchecked.
     - low
     - The unit benches check the gated clock of each split gate: no edge for an operation or write that does not
       read its bank, and an edge for one that does.
     - unit benches ``addpath``, ``regfile``, ``round`` and ``dpd`` (which holds ``dfu_unpack``), each seen to fail
       on every widened enable and on every gate held shut
   * - R40
     - The s4 sticky bit of a finite multiply was forced to 0, but a multiply's alignment shift of 2 digits drops
       nothing, so the term could never change the result and the comment's reason did not hold. A mutant that removes
       it could never be caught.
     - low
     - The comment gives the true reason. The term stays: without it the synthesized netlist came out 1,000 cells
       and 54 um2 larger (the synthesis spent area on the rounder's path), 46.85% of starting utilization, outside the
       window. It is listed as an equivalent mutant.
     - unit bench ``addpath`` (sticky of every multiply), bench runs ``workload`` and ``mul_stream``; run record
       "Release 1.3: clock gates split by format and class"
   * - R41
     - The rounder's unit bench drove its window input with 0 under a finite multiply, which the add path no longer
       does. A rounder that ORs the window into the product passed that bench, and failed bench run ``workload``
       with 893 errors.
     - low
     - The bench drives a random window under a finite multiply.
     - unit bench ``round``, seen to fail on that rounder

Release 2.0: the 1.08 GHz speed grade
=====================================

The plan of the 1.08 GHz grade (Longspur-DFU Specification, section Speed grades) was read once before its limits
were locked, which gave the findings G1 to G5 below. Each is held by a check that runs on release 2.0.

Release 2.0 changes no RTL: the layout closed at 1.08 GHz with the netlist of release 1.3, so there was no RTL change
for a review to read before the layout, and no row from R42 on. The release comparison bench runs the working tree
beside release 1.3's RTL in CI, and the sequential equivalence check proves the synthesized netlist equal to release
1.3's RTL at its ports from reset.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan's closure steps did not fit the 46% start: synthesis at the new period and register copies add
       synthesized area, and release 1.3 already left the window once.
     - high
     - The starting utilization stays in the 46% window for both grades; synthesis keeps the 960 MHz target, and the
       area of closure goes into sizing, threshold voltage and buffering after synthesis.
     - the floorplan check at every layout of the grade (46.46% in r20-1 and r20-3; synthesis at the 1.08 GHz
       target gave 46.67%, outside); the run records give starting and final utilization
   * - G2
     - Copied from 960 MHz, the grade's limits accepted D = 8, a multiply every 2 cycles and a check flag at 4 cycles,
       which would halve the multiply throughput of the 960 MHz chip that takes the same layout.
     - medium
     - The grade's limits hold D at 16, the multiply interval at 1 and the check delay at 2.
     - the goals of ``signoff/dfu_1080.toml`` on bench runs ``mul_stream`` and ``inject``
   * - G3
     - A power budget scaled with the clock counted leakage as if it scaled: a layout at 24.5 mW at 1.08 GHz would
       draw 21.84 mW at 960 MHz, over that grade's budget.
     - medium
     - The budget is 24.4 mW, which keeps 21.8 mW at 960 MHz for up to 1 mW of leakage.
     - sign-off's power check under both configurations
   * - G4
     - Mode variables do not set the testbench's clock, so under the grade's configuration the power workload would run
       12.5% slow and the power check would fail.
     - medium
     - The grade has its own design description with the clocks at 1.08 GHz, and each configuration records its
       figures under its own name.
     - sign-off's power check under both configurations, with the workload's period in its report (0.92593 ns and
       1.0417 ns)
   * - G5
     - Port budgets scaled with the period gave the top 46.7 ps (check flag) to 92.2 ps (AXI4-Lite) less for no
       gain inside the block.
     - low
     - The grade keeps the 960 MHz budgets in ps.
     - sign-off's sdc and slack checks under the grade's configuration; the Integration Notes' port-class table at
       both grades

Release 2.1: spare cells
========================

The plan of the spare cells (Longspur-DFU Specification, section Spare cells) was read once before its limits were
set, which gave the findings S1 to S5. Each is held by a check that runs on release 2.1. The layout stage that adds the
spares, its cluster plan, its ECO round and the check that follows it were then read before the first layout with
spares was run, from the scripts and from release 2.0's layout, which gave R42 to R50. Their figures were worked from
release 2.0's DEF by script, with delays from the kit's tables, and no layout or timing run; every fix was made before
the first layout that was kept. R51 was found by sign-off on that layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The capture check required the chained flip-flops to be exactly the synthesized netlist's 6,294, so 64
       stitched spares would stop it, and the halved pitch puts several spares into some chains' stripes.
     - high
     - The scan checks count the spares apart, the chains take them so that their lengths still differ by one at
       most, and the capture test requires every spare to capture its tied value, which proves its clock and data
       pins.
     - the capture test and the scan shift simulation on the final layout, and the floorplan check's chain balance
       on the final DEF; the capture test seen to fail on a spare whose D was moved to its tie-high net
   * - S2
     - A ``clk`` spare standing in for an ``aclk`` register of the AXI slave would load twice in each ``aclk`` period,
       and a ``clk`` spare in the ``aclk`` head of chain 10 or 11 would break the lockup rule.
     - high
     - Clusters among ``aclk`` registers get an ``aclk`` spare on an ungated ``aclk`` net, cut into the ``aclk`` head
       of a chain ahead of its lockup latch.
     - the scan trace, which fails on a spare after the lockup latch or on a gated clock; the clock check's count of
       spare sinks by clock
   * - S3
     - Keeping repair off the spares needs dont_touch, and a dont_touch flip-flop stops the tree builder.
     - medium
     - Spare gates and tie cells are dont_touch; the spare flip-flops are placed fixed without it, and the step after
       the last ECO round fails the build if a spare moved or changed cell.
     - the spare table compared after the ECO round at every layout, seen to fail on a spare moved by one site
   * - S4
     - A new layout could lose the 1.08 GHz grade's 14 ps of setup over its goal.
     - medium to high
     - The spares go into release 2.0's routed database with every cell locked, on existing ungated clock nets, with
       incremental routing.
     - sign-off's frozen check from release 2.0's database, and slack under both configurations against release 2.0's
   * - S5
     - The mix left out full adders, from which the residue sums are built; a residue term built from two-input gates
       would cost the rounder's paths about 47 ps more than one SLVT full adder.
     - medium
     - Clusters over the checker, the rounder and the residue generators hold SLVT full adders and majority gates.
     - the spare table's cell and Vt columns
   * - R42
     - The stage hung each spare flip-flop on the ungated leaf with the nearest register, without a limit: 29 spares
       landed on two small leaves, whose delay at SS grew by about 40 ps and moved 11 registers' clock by 35 to 43 ps.
     - high
     - At most two spares on one ungated net, the nets above the clock gates included; where none runs within 15 um
       a clock buffer beside the nearest net's pin drives the spare. The first layout with that fix still gave 101.1
       ps of ``clk`` skew at SS, from spares high in the tree and behind long clock wires, so the spares' clock
       arrival is now held to the registers' by delay buffers for early spares and stronger buffers for late ones,
       and the stage stops on a spare outside that window.
     - the stage's own window check; the clock check's insertion and skew with the spares among the sinks; routed
       timing after the ECO round
   * - R43
     - The stage was wired into nothing that is signed off: the final layout, the scan records and the frozen check
       still followed release 2.0.
     - high
     - The ECO round after the spares is the final stage; the scan checks read the spares' record; the frozen check
       starts from release 2.0's database and keeps its cells, logic and interface.
     - ``make layout`` and sign-off's frozen check
   * - R43a
     - The first run of the rules showed that the frozen check counts each register in front of which a spare is
       cut into a chain as a change of logic, because its scan input now comes from the spare.
     - medium
     - Those registers are listed under the frozen check's exceptions by name, with that reason.
     - sign-off's frozen check
   * - R44
     - A change of the ECO round's script rebuilds release 2.0's own ECO stages, so the spares could go onto a layout
       that is not release 2.0's.
     - medium
     - The build stops unless the base stage's DEF has release 2.0's checksum; the rebuilt base was compared byte for
       byte.
     - the checksum in the spare plan's rule, seen to fail on a wrong checksum
   * - R45
     - Most chain cuts load a functional net: one spare 24 um from the driver of a rounder flip-flop's output would
       have cost its paths about 25 ps at SS.
     - medium
     - A spare more than 3 um from the driver of a functional net takes the chain through a buffer beside that
       driver, so the functional path sees one pin and a short stub.
     - routed timing after the ECO round and sign-off's slack under both configurations
   * - R46
     - The spare's clock followed the leading unit: a cluster among the error log's ``clk`` registers got an ``aclk``
       spare.
     - medium
     - A cluster takes the clock of most flip-flops round its point, and one of each clock where the other has a
       third of them.
     - the spare table's clock column
   * - R47
     - Two cluster points fell into the channel between the register file macros, which has no rows; one was nearest
       to no cell.
     - low to medium
     - Keep-outs closer than a row height are merged before points move out of them, a point nearest to no cell is
       dropped, and the stage stops on a spare over 5 um from its point.
     - the spare plan and the stage
   * - R48
     - The plan's settings were no input of its rule, so a changed pitch would reuse the old plan.
     - low
     - The plan stands behind a content stamp with its settings.
     - the plan's rule
   * - R49
     - The share of spares counted against the placed cells, taps and clock included, and read 1.71%.
     - low
     - The share counts against the synthesized netlist's 37,977 standard cells.
     - the spare table's header
   * - R50
     - An ECO round that keeps every cell could still take out hold cells and legalize with base cells free.
     - low to medium
     - Such a round refuses hold recovery, and every standing cell is locked around its legalization.
     - the ECO round's own check
   * - R51
     - Every spare flip-flop is clocked in every cycle. On the first layout with spares (``s21-2``) the 22 clock buffers
       of the far spares, each with its own wire of up to 90 um, and 44 delay buffers of spares on nets above the
       clock gates took sign-off's power at 1.08 GHz to 24.439 mW, over the 24.4 mW budget.
     - high
     - A net that clocks registers itself is taken first within reach, and a far spare joins a nearby spare's clock
       branch (up to three spares, 30 um reach, 60 um span). 13 clock and 39 delay buffers remain, and the spares cost
       0.290 mW instead of 0.350 mW in the power breakdown.
     - sign-off's power goal under both configurations; ``make power-breakdown`` at both grades

Release 2.2: the AXI readies in a core reset
============================================

R52 was found on the first layout of the change. The change as laid out was then read from the requirements, the
documents and the patch alone, with short simulations of the AXI register unit and the timing reports of that layout,
which gave R53 to R56. R57 was found while the patched RTL was compared with release 2.1's. Each failing case was worked through with figures from the layout or the simulator.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R52
     - A copy of the core reset register beside the AXI pins, loaded at the clk edge in mid aclk cycle, must reach the
       readies within one clk period less the 830 ps output budget, 65.9 ps at 1.08 GHz after the setup uncertainty.
       On release 2.1's layout its clock-to-output (83.1 ps), the masking NOR2 (28.8 ps) and two buffers (61.3 ps)
       missed setup by 134.0 ps at SS.
     - high
     - The mask is a latch open while aclk is high, which takes ``rst_n`` within its input budget and holds it from
       the mid edge, so the path has an aclk period less both budgets. The unit bench fails a ready that changes at
       a mid-cycle clk edge.
     - sign-off's output setup at the readies under both configurations; unit bench ``axi_regs``
   * - R53
     - ``rst_n`` is launched at the edge that opens the latch, so it always arrives while the latch is open and the
       timer reads the latch input at slack 0 at every corner and in both modes. The setup goal of 20 ps (1.08 GHz)
       and 40 ps (960 MHz) then fails, although the path keeps its margin at the readies.
     - high
     - None that keeps a latch. A register at a later edge would meet R52 again, and an SLVT register at the port
       buffer on an earlier clock leaf reads +19.7 ps of setup at SS and +10.6 ps of hold at FF at best, changes the
       readies at the mid edge and was not laid out. The goal stays in the pending list with the cause, and the
       path's margin is read at the readies.
     - ``tb/pending``; sign-off's slack items under both configurations; ``make ready-register-whatif``
   * - R54
     - The views leave out the path through the open latch, so a top that delivers ``rst_n`` after its 470 ps budget,
       or loads a ready beyond its 830 ps budget, passes against the views and sees a ready fall after the next aclk
       edge in silicon, where the master and the accept logic disagree and the master waits for a response that never
       comes.
     - medium
     - The Integration Notes give the pin-to-pin allowance (521.9 ps at 1.08 GHz, 753.3 ps at 960 MHz) and require
       both budgets. A view with the path as an arc would be launched at every clk edge by the top, and read -133 ps.
     - the hand-off check, which times the flat netlist without the same path and does not compare the reset class's
       setup
   * - R55
     - A core reset that ends at the clk edge in mid aclk cycle leaves the ready registers cleared until the aclk edge
       that ends cycle e + 1, so a read presented in cycle e + 1 is accepted one aclk cycle later than the Interface
       stated. This predates the change.
     - low
     - The Interface states where the ready registers load again after a core reset in both phases. The locked
       testbench accepts either acceptance.
     - testbench run ``core_reset``; unit bench ``axi_regs``
   * - R56
     - Sentences that the change made false: every output straight from a register, the ready outputs as registers,
       each reset registered at its port, every output as in release 1.2, the setup goal without exception, and a port
       budget table without the path from ``rst_n`` to the readies.
     - low
     - Each is corrected in the Interface and the Specification.
     - the documents
   * - R57
     - The latch's simulation model assigned its output blocking, so at the aclk edge that opens the latch a simulator
       that ran the latch before the aclk registers gave the accept logic the new ``rst_n``. In a small model of the
       latch and one register, Verilator did so and the simulator used here did not. Sign-off's own model of the cell
       assigns nonblocking.
     - low
     - The model assigns nonblocking, so that the registers sample the value that the latch held.
     - unit benches and the testbench on the patched copy; ``make eco-release-lockstep``
