==========================
Longspur-DFU Specification
==========================

Longspur-DFU is the decimal floating-point unit of the server core. It executes IEEE 754-2008 decimal64 and decimal128
addition, subtraction and quiet comparison, and decimal64 multiplication, on operands in densely packed decimal (DPD)
encoding. Every operation takes exactly 12 cycles from issue to result, and a new operation of any kind can be issued in
every cycle. Every result is checked by a mod-3 residue of its exponent, sign and class, and every finite result also by
a mod-9 residue of its coefficient, both predicted from the operand residues. The outcome of that check leaves on the
check port 2 cycles after the result, so the core's recovery unit learns of an error before the checkpoint.

The unit keeps its own copy of the core's 128 floating-point registers in four 64 x 64 SRAM macros, written from the
core's writeback bus. An AXI4-Lite port holds the check enable, an error log and a single-bit result error injector.
The chip contains 16 cores with one unit each. The unit is hardened flat as one ASAP7 macro (top module ``dfu``) and
closed at 960 MHz. Decimal128 multiplication and all division are sequenced by the core's microcode outside the unit.

The ports, their cycle timing, the register map and the outcome of requests that meet on one resource are given in the
Longspur-DFU Interface document.


Function
========

Formats
-------

Operands and results use the decimal interchange formats of IEEE 754-2008 (clause 3.5) in DPD encoding.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Parameter
     - decimal64
     - decimal128
   * - Precision p (digits)
     - 16
     - 34
   * - emax
     - 384
     - 6144
   * - Exponent bias
     - 398
     - 6176
   * - Biased exponent
     - 0 to 767
     - 0 to 12287
   * - Smallest quantum exponent (Etiny)
     - -398
     - -6176
   * - Largest quantum exponent
     - 369
     - 6111
   * - NaN payload (digits)
     - 15
     - 33
   * - Register use
     - any one register
     - an even/odd pair

Operations
----------

The opcode ``iss_op[3:0]`` holds the format in bit 3 (0 for decimal64, 1 for decimal128) and the operation in bits 1
and 0. Bit 2 must be 0.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - iss_op
     - Name
     - Operation
   * - 0000
     - ADD64
     - A + B, decimal64
   * - 0001
     - SUB64
     - A - B, decimal64
   * - 0010
     - CMP64
     - quiet compare of A with B, decimal64
   * - 0011
     - MUL64
     - A x B, decimal64
   * - 1000
     - ADD128
     - A + B, decimal128
   * - 1001
     - SUB128
     - A - B, decimal128
   * - 1010
     - CMP128
     - quiet compare of A with B, decimal128
   * - 1011, x1xx
     -
     - reserved

Every operation takes its rounding direction from ``iss_rm[2:0]`` (IEEE 754-2008 clause 4.3).

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - iss_rm
     - Rounding direction
     - Python ``decimal`` constant
   * - 000
     - to nearest, ties to even (roundTiesToEven)
     - ROUND_HALF_EVEN
   * - 001
     - toward zero (roundTowardZero)
     - ROUND_DOWN
   * - 010
     - toward +infinity (roundTowardPositive)
     - ROUND_CEILING
   * - 011
     - toward -infinity (roundTowardNegative)
     - ROUND_FLOOR
   * - 100
     - to nearest, ties away from zero (roundTiesToAway)
     - ROUND_HALF_UP
   * - 101, 110, 111
     - reserved
     -

An issue with a reserved opcode or a reserved rounding direction is discarded. It produces no result and no check flag,
and it sets the sticky ``illegal`` bit of the STATUS register. Because every operation has the same latency, the
discarded issue only leaves its own result slot empty and takes no slot from any other operation.

Arithmetic model
----------------

The arithmetic of addition, subtraction and multiplication is defined by Python's ``decimal`` module with the contexts
below and the rounding constant of the issue. This model is normative. It fixes the result coefficient and exponent
(the preferred exponent of IEEE 754-2008 clause 5.2), the rounding, overflow, underflow, subnormal results, clamping
(fold-down of the exponent), the sign of zero results, NaN propagation with payload and sign, and the exception flags.
The reference model of the testbench computes with these contexts.

.. code-block:: python

   decimal64  = Context(prec=16, Emax=384,  Emin=-383,  clamp=1, traps=[])
   decimal128 = Context(prec=34, Emax=6144, Emin=-6143, clamp=1, traps=[])

.. list-table:: Exception flags (``res_flags``)
   :header-rows: 1
   :widths: 10 25 30 35

   * - Bit
     - Flag
     - Python signal
     - IEEE 754-2008
   * - 0
     - inexact
     - Inexact
     - clause 7.6
   * - 1
     - underflow
     - Underflow
     - clause 7.5
   * - 2
     - overflow
     - Overflow
     - clause 7.4
   * - 3
     - division by zero
     - never raised, always 0
     - clause 7.3
   * - 4
     - invalid operation
     - InvalidOperation
     - clause 7.2

Underflow is raised only for a result that is tiny and inexact, with tininess detected before rounding, as clause 7.5
requires for decimal formats and as Python does. Python's Clamped, Rounded and Subnormal signals have no output.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Operation
     - res_data
     - res_flags
   * - ADD64, SUB64, MUL64
     - decimal64 result in [63:0], [127:64] zero
     - as the model raises them
   * - ADD128, SUB128
     - decimal128 result in [127:0]
     - as the model raises them
   * - CMP64, CMP128
     - compare outcome in [3:0], [127:4] zero
     - invalid only

The compare outcome is one-hot.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - res_data bit
     - Outcome
     - Condition
   * - 0
     - less
     - A < B
   * - 1
     - equal
     - A = B, with +0 equal to -0 and equal infinities equal
   * - 2
     - greater
     - A > B
   * - 3
     - unordered
     - A or B is a NaN

The compare is quiet (IEEE 754-2008 clause 5.11), so its only flag is invalid, raised for a signaling NaN operand.
Internally the compare runs as a subtraction A - B in the issued format and rounding direction. Its rounded difference
never leaves the unit and its flags are dropped, but it is residue-checked exactly like a subtraction result.

Operand decoding and result encoding
------------------------------------

Operands are decoded as IEEE 754-2008 clause 3.5.2 says. The 24 non-canonical declets decode to digits 8 or 9. An
infinity ignores its trailing bits. A NaN keeps its sign, and its payload is the decoded trailing significand (15
digits for decimal64, 33 for decimal128).

Results are always encoded canonically. Every declet is canonical. An infinity has combination field 11110 and every
other bit except the sign 0. A quiet NaN has combination field 11111, the next bit 0, the remaining exponent
continuation bits 0 and its payload in canonical declets.

The default NaN, produced by an invalid operation such as infinity minus infinity or zero times infinity, is positive
with payload 0. A signaling NaN operand gives its own payload, quieted, and raises invalid. Otherwise the first NaN in
the order A signaling, B signaling, A quiet, B quiet gives the payload and the sign, as Python does.

Special values, subnormals and clamping
---------------------------------------

Infinities, NaNs, zeros and subnormal operands are handled in hardware at the full rate. Overflow gives an infinity or
the largest finite number of the format, by the rounding direction and sign (clause 7.4). Results below the normal
range are subnormal down to Etiny, and are rounded at Etiny. A result whose exponent would exceed the largest quantum
exponent has its coefficient padded with zeros and its exponent reduced (Python's ``clamp=1``), and the exponent of a
zero result is clamped into the format's quantum exponent range. All of these follow the model exactly.


Pipeline
========

The unit is one pipeline of fixed length. A stage register sK is loaded at the clock edge that ends cycle K, where cycle
0 is the cycle in which the issue is on the port. The add and multiply paths meet at the rounding stage.

.. list-table::
   :header-rows: 1
   :widths: 9 33 28 30

   * - Cycle
     - Add, subtract, compare
     - Multiply
     - Checker
   * - 0
     - issue and writeback on the port, port registers (s0)
     - same
     -
   * - 1
     - opcode decode and reserved-code discard, macro read addresses, macros read at the end of the cycle (s1)
     - same
     - stored residues and their usable bits (s1)
   * - 2
     - macro data out, DPD decode of both operands (s2)
     - same
     -
   * - 3, 4
     - exponent difference, swap, alignment shift, sticky (s3, s4)
     - multiples of the multiplicand (s3), carry-save tree (s4)
     - residues of operands read in the other format (s4), residue of the dropped digits
   * - 5, 6
     - 36-digit BCD add or subtract (s5 to s8)
     - carry-save tree to two rows (s5, s6)
     - prediction of the sum or product residue
   * - 7, 8
     - digit count, round position, compare outcome (s8)
     - final 32-digit BCD add (s7, s8)
     -
   * - 9, 10
     - rounding, exponent adjustment, BCD result register (s10), where the injector's flip is applied
     - same
     - residue of the digits dropped by rounding, predicted result residues
   * - 11
     - DPD encode into the result port register (s11), where a port injection's flip is applied
     - same
     - regeneration from the BCD result register, first cycle (s11), and parity prediction from it into the
       predicted parity register (s11)
   * - 12
     - result on the port
     - same
     - regeneration, second cycle (s12), and the parity of the result port register compared with the prediction
       (s12)
   * - 13
     -
     -
     - residue comparison, joined with the parity comparison, into the check port register (s13)
   * - 14
     -
     -
     - check flag on the port

Every operation returns its result in cycle t + 12 for an issue in cycle t, and its check flag in cycle t + 14, two
cycles after the result. The checkpoint waits 4 cycles for a check flag, so the flag has 2 cycles of margin.

Both paths take the same number of cycles to the rounding stage and only one operation is issued in a cycle, so at most
one operation enters rounding in a cycle and results leave in issue order, at most one per cycle. The multiply array
reduces D = 16 multiplier digits per pass, which is the whole decimal64 multiplier in one pass. The multiply spacing of
16/D cycles is therefore one cycle, and no sequence of issues can break it. The unit has no issue ready and needs none.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Design value
     - Bound
   * - Add, subtract and compare results per cycle
     - 1
     - at least 1
   * - Multiplier digits per pass (D)
     - 16
     - 8 to 16
   * - Multiply spacing (cycles)
     - 1
     - 16/D
   * - Issue to result, every operation (cycles)
     - 12
     - at most 12
   * - Result to check flag (cycles)
     - 2
     - at most 4


Register file
=============

The unit keeps 128 registers, r0 to r127. Even registers are kept in an even macro and odd registers in an odd macro,
at row ``tag[6:1]``. Operand port A has its own even and odd macro and so has operand port B, so that both operands of
any operation, two decimal128 pairs included, are read in one cycle. A decimal64 operand names any register. A
decimal128 operand names a pair by its even register r(2k), which holds the high-order 64 bits (sign and combination
field), and r(2k+1) holds the low-order 64 bits. Bit 0 of a decimal128 source tag is ignored.

All four macros are written together from the writeback port. ``wb_en[1]`` writes r(2 x wb_tag[6:1]) from
``wb_data[127:64]`` and ``wb_en[0]`` writes r(2 x wb_tag[6:1] + 1) from ``wb_data[63:0]``. Both enables together write
a decimal128 pair, and one enable writes a decimal64 value.

Each register also keeps 6 residue bits and one format flag in flops beside the macros, generated from the written data
(see Residue check). The macros are written at the clock edge that ends cycle w + 1 for a writeback in cycle w. The
residue generator takes two more cycles, so the residue flops and format flags are written at the edge that ends cycle
w + 3. An issue in cycle t reads the macros and samples the residue flops at the edge that ends cycle t + 1.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Issue cycle t, writeback in cycle w
     - Operand read
     - Check
   * - t <= w
     - old value, old residues
     - correct
   * - t = w + 1 or w + 2
     - new value, old residues
     - the prediction uses the old residues (see the note below the table)
   * - t >= w + 3
     - new value, new residues
     - correct

The core must therefore leave 3 cycles between a writeback and the first issue that names the register. At t = w the
read and the write of one macro row fall on the same clock edge, and the macro returns the old content. Before a
register is first written its content is undefined, and the core writes every register before it names it. Writebacks
are applied in order, one per cycle, so the later of two writebacks to one register wins.

An issue at t = w + 1 or w + 2 is flagged (checking enabled) when an operand that takes its stored residues has old and
new r3 that differ, whatever the result, because the storage term then differs from 0. Two different registers both read
within their window can cancel, when their terms sum to 0 modulo 3. When the terms sum to 0, a finite result is flagged
exactly when the r9 predicted from the old residues differs from the one predicted from the new residues. The prediction
absorbs the difference, for example, in a product where the difference times the other operand's r9 is a multiple of 9,
in the square of a register whose old and new r9 have equal squares modulo 9, in a subtraction or compare of a register
with itself, in two registers both read within their window whose differences cancel (1 x 2 rewritten as 2 x 1 among
them), and in the largest finite number that the rounder substitutes. An operand whose old format flags make the checker
regenerate its residues is read correctly and not flagged.


Residue check
=============

The check follows the mod-9/mod-3 scheme of "Self Checking in Current Floating-Point Units" (Lipetz and Schwarz),
sections IV, VI and VII. The coefficient is checked by its residue modulo 9, and the biased exponent together with the
sign and class by a residue modulo 3. A shift by whole decimal digits leaves the mod-9 residue unchanged, because 10 is
1 modulo 9, so alignment, normalization and zero padding need no correction.

Residues
--------

.. list-table::
   :header-rows: 1
   :widths: 12 13 75

   * - Residue
     - Bits
     - Definition
   * - r9
     - 4
     - (sum of the coefficient's 4-bit digit codes, each at its binary weight 0 to 15) mod 9, range 0 to 8
   * - r3
     - 2
     - (E + s + c) mod 3, range 0 to 2, with E the biased exponent of a finite value and 0 for an infinity or NaN
       (in the result register, the value of its exponent flops), s the sign bit and c the class code

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Class code
     - Class
   * - 0
     - finite
   * - 1
     - infinity
   * - 2
     - quiet NaN
   * - 3
     - signaling NaN (operands only, because results are quieted)

For a BCD coefficient r9 is the sum of its decimal digits modulo 9. The generator (``dfu_residue_gen``) reduces every
one of the 16 codes of a digit at its binary weight, unlike the reduction in section VI of the reference, which treats
codes above 9 as don't-care. A single-bit error changes a digit's weighted value by 1, 2, 4 or 8, a binary exponent by a
power of two, the sign by 1 and the 2-bit class code by 1 or 2. None of these is a multiple of 9 or of 3, so every
single-bit error in the coefficient, exponent, sign or class of the BCD result register changes r9 or r3. The r9 of an
infinity or NaN is not used.

Operand residues
----------------

Every register keeps the residues of the value last written to it, with a format flag:

* A writeback with one half-enable takes the 64-bit value as a decimal64, and sets that register's format flag to 0.
* A writeback with both half-enables takes the 128-bit value as a decimal128, sets both format flags to 1 and keeps the
  decimal128 residues with the even register.

The residues of a pair must be generated over the whole decimal128 value, because the halves do not split at the fields
of a decimal128. The declet in bits 69:60 of a decimal128 straddles the two registers, and bits 59:50, a coefficient
declet of the decimal128, are combination and exponent continuation bits when the odd register is taken as a decimal64.
An operand read in the format it was written in (a decimal64 read of a register with format flag 0, or a decimal128 read
of a pair whose two flags are 1) takes its stored residues. Any other read (a pair written in two halves, a pair written
whole and then rewritten in one half, or one half of a pair read as decimal64) regenerates the operand's residues from
the decoded operand in cycles 3 and 4. The arithmetic on such an operand is still checked, but an error in its storage
or in its DPD decoding is not.

The stored r3 covers the exponent, sign and class of the written value. An infinity or NaN is stored with r9 = 0. The
checker takes an operand's exponent residue from the decoded exponent. For every operand with a usable stored residue
it also forms the storage term, the stored r3 minus the r3 of the decoded operand (its exponent, 0 for an infinity or
NaN, plus its sign and class code). The term is 0 for a correct operand. The sum of both operands' terms is added to
the predicted r3 of every result, so that a storage error in the exponent, sign or class of either operand, L and
infinities and NaNs included, changes the predicted r3 once and is flagged. A register read as both operands adds its
error twice, which is still nonzero modulo 3. Errors in two different registers can cancel.

Prediction
----------

The checker predicts the residues of every finite result from the operand residues and from the shift, dropped-digit
and adjustment information of the datapath, and never from the result. All sums below are taken modulo 9 for r9 and
modulo 3 for r3.

For addition, subtraction and compare, L is the operand with the larger exponent and R the other. L is shifted left as
far as its leading zeros and the exponent difference allow, plus two guard digits, and R is shifted right by the rest
of the difference. The 37-digit window W holds the unrounded sum. Digits of R that fall below the window are dropped,
with d their digit sum modulo 9, and set the sticky bit. In an effective subtraction with a nonzero sticky the window
subtracts one more unit (the borrow b), so that the true value lies strictly between W and W + 1 unit in the last
place. The dropped digits enter with the sign that R has in the effective operation.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Predicted r9 of the window
   * - Effective addition, W = L + R_kept
     - r9(L) + r9(R) - d
   * - Effective subtraction, W = L - R_kept - b
     - r9(L) - r9(R) + d - b
   * - Effective subtraction, complemented, W = R_kept - L
     - r9(R) - d - r9(L), with b = 0
   * - Multiply, exact 32-digit product P
     - r9(A) x r9(B)

The rounder keeps the leading digits of W or P and may add one unit in the last place (the increment i, 0 or 1). With
e the digit sum modulo 9 of the digits it drops, the predicted result residue is r9(W) - e + i. A carry out of the
increment gives the next power of ten, whose residue the rule already yields, and a subnormal shift only changes which
digits are dropped.

The exponent residue (E mod 3) is predicted from the operands' exponent residues and the datapath's shift and
adjustment counts. For addition, subtraction and compare the alignment supplies (exponent of W - exponent of R) mod 3,
which is added to the exponent residue of R. For multiplication the biased product exponent is the sum of the biased
operand exponents minus the bias (398 or 6176), which is 2 modulo 3 in both formats, so its residue is that of A plus
that of B plus 1. The rounder then adds the rise of the exponent in rounding, one more on a carry out of rounding, and
subtracts the reduction of a clamp. The rise counts every digit shifted out, also those beyond the window, so a product
wholly below the subnormal range (1E-398 x 1E-397 rounds to 1E-398 upward and to 0E-398 otherwise, a rise of 397 in
either case) is predicted right.

Where the rounder substitutes a value, its selects drive the predictor, which then takes the substituted value's
residues. The largest finite number (on overflow under a directed rounding) has r9 = 0 and an exponent residue of 2 in
both formats. A zero with a clamped exponent is not substituted: its r9 follows from the operands like any other
result (0 for correct operands), and the reduction of the clamp enters the exponent prediction as stated above.

The predicted sign and class are added to the predicted exponent residue. They are derived in the checker from the
decoded operands' signs and classes, the operation and the rounding direction, together with the datapath's swap,
negative-window and exact-zero decisions and the rounder's overflow selects. The result register's own sign and class
flops are never used for the prediction.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Case
     - Predicted class
     - Predicted sign
   * - A NaN operand
     - quiet NaN
     - sign of the first NaN in the order A signaling, B signaling, A quiet, B quiet
   * - Invalid: infinity minus infinity (effective), zero times infinity
     - quiet NaN
     - 0
   * - Otherwise an infinity operand, add, subtract or compare
     - infinity
     - the infinity's sign, B's sign inverted for a subtraction or compare
   * - Otherwise an infinity operand, multiply
     - infinity
     - sign of A xor sign of B
   * - Finite multiply
     - finite, or infinity on overflow
     - sign of A xor sign of B
   * - Finite add, subtract or compare, nonzero window
     - finite, or infinity on overflow
     - sign of L in the effective operation, inverted when the window is complemented
   * - Finite add, subtract or compare, exact zero
     - finite
     - sign of L in an effective addition, and in an effective subtraction 1 when rounding toward negative and 0
       otherwise

The predicted r3 of a finite result is its predicted exponent residue plus its predicted sign. The predicted r3 of an
infinity or NaN is its predicted sign plus its predicted class code, because its exponent counts as 0. The storage
term of the operands is added to both. A correct result
therefore never raises a check error, provided the core keeps the writeback distance of the Register file section.

Regeneration and comparison
---------------------------

The result's residues are regenerated from the BCD result register, before DPD encoding, in cycles 11 and 12, and
compared with the prediction in cycle 13. The regenerated r3 takes the register's exponent, sign and class flops as they
stand. The exponent flops of an infinity or NaN hold 0, and a class flop flipped away from finite leaves the exponent in
place, which keeps every single-bit change visible. The r3 comparison is made for every result. The r9 comparison is
skipped when the predicted class is an infinity or NaN, because such a result carries no coefficient that the prediction
covers. The skip follows the predicted class, never the result's own class flops, so a flipped class flop cannot switch
the check off. The encoded result would not serve, because DPD does not carry digits at their binary weight. Of the
10,000 single-bit changes of the 1,000 canonical declets, 640 give another canonical declet with the same value modulo
9. The DPD encoder and the result port register are therefore covered by a parity check of their own.

Port parity check
-----------------

The DPD encoder and the result port register are checked by parity, which the reference names as the check for data
that leaves a unit (sections I and VII). The encoded result is split into groups, and one parity bit is predicted for
each group from the BCD result register. The predicted parities are loaded beside the result port register, from the
same clock gate, and in cycle 12 they are compared with the parities of the port register's own outputs. Every
single-bit error of the port register changes the parity of exactly one group, and so does every error of the encoder
that changes an odd number of bits of one group. A mod-9 residue of the digits decoded from the port would cost a
decoder and, as shown above, would miss some single-bit changes. A copy of the encoder would share its design faults.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Group
     - Decimal128 result bits
     - Decimal64 result bits
   * - Declet k
     - 10k + 9 to 10k, k = 0 to 10
     - 10k + 9 to 10k, k = 0 to 4
   * - Exponent continuation
     - 121 to 110
     - 57 to 50
   * - Combination
     - 126 to 122
     - 62 to 58
   * - Sign
     - 127
     - 63
   * - Upper half
     -
     - 127 to 64

A decimal128 result has 14 groups and a decimal64 result 9. The format of the result, as the rounding stage gives it,
is registered with the predicted parities and selects the groups.

The prediction is separate logic that reads the BCD result register and never the encoder. For a finite result:

* A declet's parity is the exclusive OR of bit 0 of its three digits, of bits 1 and 2 of each digit whose bit 3 is 0,
  and of the constant K. With L2, L1 and L0 the bit 3 of the high, middle and low digit, K is 1 when only L0 is set,
  or when both L2 and L1 are set, and 0 otherwise. This follows from the DPD table, in which every bit of a small
  digit and bit 0 of a large digit appear exactly once and the rest of the declet is constant for each combination
  of large digits. A digit code above 9 has bit 3 set and is taken as a large digit, which is also how the encoder
  treats it.
* The exponent continuation parity is that of the low 12 (decimal128) or 8 (decimal64) bits of the biased exponent.
* The combination parity is that of the exponent's two high bits, together with bit 0 of the leading digit when its
  bit 3 is set (the leading 11 adds nothing) and with bits 2 to 0 of the leading digit otherwise.
* The sign parity is the sign bit.

An infinity has all declet, exponent continuation and combination parities 0 (combination 11110) and its sign as the
sign parity. A NaN has the declet parities of its payload, taken from the coefficient by the same rule, an exponent
continuation parity of 0 and a combination parity of 1 (11111). A compare result carries its 4-bit outcome in bits 3
to 0 and zeros elsewhere, so only declet 0 has a parity, that of the outcome, whichever format the compare has. The
upper half of a decimal64 result is predicted 0.

The parity mismatch is registered in cycle 12 (s12) and joins the residue comparison of the same result in cycle 13,
so the check flag keeps its cycle, 2 cycles after the result. A single-bit error of the predicted parity register
flags a correct result. A flip of its format bit regroups the port bits, so it flags many correct results but not
every one. Either can only raise a false flag, because hiding an error of the
port register takes a second fault.

Check enable and error log
--------------------------

The check flag ``chk_err`` is 1 when checking is enabled (CTRL.check_enable) and a compared residue differs (r3
always, r9 only for a predicted finite result) or the port parity differs. Every result
has exactly one check flag, whether checking is enabled or not, except across a core reset. When ``chk_err`` is 1,
STATUS.error is set, ERROR_COUNT increments and saturates at 65535, and, if no error has been logged since the last
clear, ERROR_LOG records the result's tag, its predicted and regenerated residues, and which of the two checks
differed. Both can differ for one result. With checking disabled the flag
stays 0 and nothing is recorded. The error state lives in the core clock domain, because a one-cycle error pulse of the
core clock can fall between two edges of the AXI clock. The fields are given in the Longspur-DFU Interface document,
section Register map.

Error injector
--------------

The injector exercises the check. Once armed, it inverts one bit of the BCD result register or of the result port
register of the next add, subtract or multiply result of the chosen format, which must be finite for a coefficient or
exponent bit. A flip of the BCD result register is made at its D input in ``dfu_round``, so both the DPD encoder and the
regenerator see it, and the residue comparison flags it. A flip of the result port register is made at its D input in
``dfu_pack``, after the encoder, so only the port parity check sees it. The flipped result leaves on the result port as
a real fault would, and the check flags it 2 cycles later when checking is enabled.

The bit is named by format, field and index. Coefficient bit 4k + j is bit j of decimal digit k, with digit 0 the least
significant, giving 64 coefficient bits for decimal64 and 136 for decimal128. Exponent bit n is bit n of the binary
biased exponent, 10 bits wide for decimal64 and 14 for decimal128. These are 224 bit positions in all. An index beyond
the field's width inverts nothing but still uses up the arm. A coefficient flip can make a digit code above 9, which
the encoder turns into DPD through its logic alone, so the port value is then not a meaningful number. An exponent flip
can likewise leave the format's exponent range. Compare results are never injected.

The control field names the sign (index 0) and the two bits of the result's class code (index 1 for bit 0, index 2 for
bit 1), 3 positions in each format. A control injection takes the next add, subtract or multiply result of the chosen
format whether it is finite, an infinity or a NaN, so that a false special and a flipped special are both exercised.
An index above 2 inverts nothing but still uses up the arm. After a class flip the port carries the encoding of the
flipped class from the register's flops: a finite value from its exponent and coefficient, an infinity with every
trailing bit 0, and for class codes 2 and 3 a quiet NaN with its payload from the coefficient. An infinity's
coefficient flops hold 0, and a NaN's hold its payload with a leading digit of 0.

The port field names bit n of the encoded result, the bit that leaves on ``res_data[n]``: 64 positions for decimal64
and 128 for decimal128. Like a control injection it takes the next add, subtract or multiply result of the chosen
format whether it is finite, an infinity or a NaN. The result is chosen at its rounding stage under the same rules as
for the other fields, and its bit is inverted one cycle later, as the encoded result is loaded into the port register.
An index at or beyond 64 (decimal64) or 128 (decimal128) inverts nothing but still uses up the arm. The port field
takes precedence over the control field, which takes precedence over the field bit. A core reset discards a flip on
its way to the port register with its result.

An AXI reset cancels the injector: an armed injection, an arm accepted before the reset that is still crossing, and an
arm that waits in the core domain for a core reset to end are dropped, and no result whose rounding stage ends after the
clock edge at which the AXI reset is first sampled is chosen. A port flip chosen at that edge is still made one cycle
later, in the first core cycle of the AXI reset. For an arm this takes precedence over the core reset's rule that a
request is carried out after it. The injector's format, field and index return to their reset values with the rest of
INJECT, so an injection that survived the reset would corrupt a bit that nobody chose.

Resets
======

Each domain has its own synchronous, active-low reset, registered at its port, and ``rst_n`` also reaches the AXI
readies through a latch (below). The core domain (``rst_n`` on ``clk``)
is in reset from the cycle after ``rst_n`` is first sampled low up to and including the cycle in which it is first
sampled high again, and the AXI domain (``s_axi_aresetn`` on ``aclk``) likewise.

A core reset alone discards the operations in flight, ignores issues and writebacks presented during the reset, clears
the error status, count and log and disarms the injector. The macros are not reset, so the registers keep their content
and residues only for writebacks made 3 or more cycles before the reset began. CTRL and INJECT keep their values. An AXI
reset alone returns CTRL and INJECT to their reset values, cancels a pending injection and drops a pending AXI response,
while the rest of the core domain runs on undisturbed. The arm and clear requests cross to the core domain as toggles,
and a reset of either domain alone never fires one. A core reset loses none, and an AXI reset loses only an arm, which
it cancels on purpose. When both resets overlap, a clear that waits in the core domain is dropped as well, which changes
nothing, because the core reset has cleared the same state. No port accepts a transfer while the logic behind it is in
reset. The AXI slave itself is reset only by ``s_axi_aresetn``, and its readies are masked for a core reset, so that
no transfer is accepted at an aclk edge that ends a cycle of it and requests wait for the ordinary handshake after it.
The cycle-level behaviour, and the first cycle after each reset, are given in the Longspur-DFU Interface document,
section Resets.

A core reset can begin at the clk edge in mid aclk cycle, and the readies must then be low at the aclk edge one clk
period later. A register loaded at that mid edge would leave one clk period less the 830 ps AXI output budget for its
path to the pins, 66 ps at 1.08 GHz, where a register, a gate and the port buffer take about 170 ps. The mask is
therefore a latch (``dfu_latch``, the kit's DHLx1 behind a wrapper) that passes the inverted ``rst_n`` from the pin
while aclk is high and holds it from the mid edge, so at each aclk edge it holds ``rst_n`` as sampled at the clk edge
that began the cycle which that aclk edge ends. ``rst_n`` reaches the latch within its 470 ps input budget, inside the
open half, so the path borrows time through the latch and meets the AXI output budget at the next aclk edge. A change
of ``rst_n`` launched at the mid edge meets a closed latch and reaches the readies only after the next aclk edge, so
the readies never change at the mid edge. The ready registers themselves are still cleared from the registered core
reset at aclk edges, which sets when they rise after the reset.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Clock
     - Port
     - Functional period
     - Shift period
   * - Core clock
     - clk
     - 1041.667 ps (960 MHz)
     - 10 ns
   * - AXI4-Lite clock
     - aclk
     - 2083.333 ps (480 MHz)
     - 10 ns

The table gives the 960 MHz grade. In the 1.08 GHz grade the functional periods are 925.926 ps and 1851.852 ps
(section Speed grades).

``aclk`` is a synchronous divide-by-two of the core clock, made at the core's clock tap, and every rising edge of
``aclk`` coincides with a rising edge of ``clk``. Both clocks are created on their own ports with aligned waveforms,
and paths between them are ordinary timed paths with no synchronizer and no clock group. There are no asynchronous
clocks.

There are two timing modes. In ``func`` the clocks run at their functional periods and ``scan_en`` is held at 0 by case
analysis. In ``shift`` both clocks run at 100 MHz in phase and ``scan_en`` is a free, timed input under the shift
budget. It is not held at 1 in ``shift``, because sign-off fails an inserted enable that keeps one value in every
mode, and because a clock gate whose test enable is held at 1 passes no edge in the timer, which would leave every gated
register untimed in shift with its hold never repaired (Longspur-DFU Design Review, finding R7).

Every register bank that loads only when its stage is valid is clocked through ``dfu_clock_gate``, a wrapper of the
kit's integrated clock gate with its test enable on ``scan_en``. The valid chain and small control registers run on the
free clock. A gate opens only in a cycle in which the stage ahead of its bank holds an operation that reads the bank.
No gate of a pipeline stage opens in the cycle after a reset is sampled, and the gates of the multiply path (s3 to s8)
open for multiplies only.

The coefficient banks of the add path and the writeback decode are split by the operations that read them. Each
enable is the valid bit of the stage ahead of the bank together with that stage's registered operation, operand
class or format, or the registered half-enables of a writeback.

.. list-table::
   :header-rows: 1
   :widths: 38 26 36

   * - Bank
     - Clocked for
     - When held
   * - s2 and s3 operand digits 16 to 33
     - a decimal128 operation
     - read as zero behind a decimal64 operation, through a mask by the stage's format bit
   * - s3 operand digits 0 to 15, s4 aligned operands and dropped digits, s5 sums and carries, s6 to s8 window, its
       digit count, exact-zero bit and dropped-digit residue
     - any operation but a multiply of two finite operands
     - not read. For a finite multiply the rounder takes the product and the checker predicts by its multiply rule.
       The s4 sticky bit is 0, because a multiply's shift of 2 digits drops none of the held digits
   * - s10 result digits 16 to 33
     - a decimal128 result
     - read as zero behind a decimal64 result, through a mask by the s10 format bit
   * - writeback decode, fields of the even register, of the odd register, digits 15 to 32 of a pair, and the
       trailing digits of an even register written alone
     - ``wb_en[1]``, ``wb_en[0]``, ``wb_en`` = 11 and ``wb_en`` = 10 in the port register
     - not read. The store stage selects each field only for a write that loaded it, and a residue register is written
       only by a write of its own half

A held bank keeps its last value. A decimal64 operand decodes digits 16 to 33 as zero and a decimal64 result leaves
them zero, and assertions in the RTL check both, so the masks change no value. A multiply with a NaN or infinite
operand clocks the add path's banks as before, because a NaN payload passes through them. Every output therefore
carries the same value as in release 1.2 in every cycle, apart from the AXI readies in a core reset, which release 2.2
masks (section Resets). The release comparison in simulation checks this for the RTL of release 2.1 (Longspur-DFU
Verification, section Release comparison); the sequential equivalence proof against release 1.2 ended undecided.


Scan
====

The design is full scan in 12 chains of balanced length, shifted at 100 MHz. The scan flops are swapped in after the
floorplan and stitched by placement after a first global placement, so ``scan_out`` is tied to 0 in the RTL and the
chains exist only in the layout. At the planned 15,000 scan flops a chain holds about 1,250 flops and takes 12.5 us to
load (plan estimate). The kit's scan flops have only an inverted output, so the chains invert and the polarity at
``scan_out`` depends on the number of flops in the chain. A chain that passes from ``aclk`` flops to ``clk`` flops has a
lockup latch at that point. No chain ends on a macro input.

A shift hop between two leaf clock nets sees their skew and the derated delay of their separate branches, about 20 ps
at FF, and needs a hold cell, while a hop within one leaf net needs none. After the clock tree is built, the core
clock's registers of all 12 chains are visited leaf net by leaf net in one tour of the core and cut again into the
chains' lengths, so that a leaf net lies in one chain. The chains keep their ports, lengths and lockup latches, and the
``aclk`` registers stay where they were stitched.


Physical design
===============

Size
----

The plan sized the block before synthesis from 50,000 placed cells. The RTL was frozen at commit ``8986449``, and the
outline is fixed from the measured synthesized area (cells plus the four macros) at 46% utilization, in a rectangle of
1.5 to 1, wide east-west. The outline was computed at commit ``d33510f`` from 6,218 um2 and kept at the freeze, where
the design measures 6,200 um2, 45.9% of the frozen core.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Plan estimate
     - Measured at the freeze
   * - Scan flops
     - 15,000 at 0.36 um2 = 5,400 um2
     - 6,285
   * - Other cells
     - 35,000 at 0.09 um2 = 3,150 um2
     - 31,074 (synthesized)
   * - Standard-cell area
     - 8,550 um2, taken as 8,600 um2
     - 5,264 um2 synthesized, 6,263 um2 routed
   * - Macros (4 x 8.36 um x 28 um)
     - 936 um2
     - 936 um2
   * - Core area at 46%
     - (8,600 + 936) / 0.46 = 20,730 um2
     - 142.236 um x 95.040 um = 13,518 um2
   * - Core outline at 1.5:1
     - 176.3 um x 117.6 um, taken as 177 um x 118 um
     - 142.236 um x 95.040 um (1.497:1)
   * - Die, with a 1.08 um margin
     -
     - 144.396 um x 97.200 um = 14,035 um2

The core width is a whole number of 0.054 um sites and its height a whole number of 0.270 um rows. The floorplan
scripts take the frozen outline (``CORE_WIDTH`` and ``CORE_HEIGHT`` in the Makefile) and only report the outline that
the synthesized area would give. Later RTL changes need a reason from a report, a review or a failing test.
The locked size setting is 76,000 cells, twice the 38,100 cells synthesized at D = 16, the largest D accepted, in
place of twice the estimate of 50,000 cells, so the estimate is corrected to the measured size and D stays at 16.
Sign-off bounds the synthesized netlist at 1.5 times that setting (114,000 cells), and holds the die area to the
frozen outline, between 14,035.0 um2 and 14,035.6 um2. The binding bound on size is the outline.

Release 1.1 is an ECO inside the same outline. Its port parity check and injector field add 30 flip-flops and 486
synthesized cells (38,590 in all) and 75.6 um2 of synthesized area, which raises the starting utilization from 46.47%
to 47.03% of the frozen core. The outline cannot grow without moving the pins that the top level has placed, so the
46% of the sizing rule is missed by 1.03 points in release 1.1, and the floorplan check held release 1.1 to 47%
instead. The placed utilization with taps, buffers and scan stays far below the routing limit (52.6% against 75%).

After release 1.1 the register file stores its writeback decode once. The odd half's trailing digits, the even half's
leading digit and the even half's exponent are bits of the decimal128 decode, so 74 decode flip-flops and five declet
decoders go, and a read selects each row's pair flags once for both formats. The synthesized area falls by 79.5 um2
to 6,278.1 um2 (38,056 cells), which is 46.44% of the frozen core, and the floorplan check holds the design to 46%
again.

Floorplan
---------

Data flows from west to east. The issue and writeback port registers sit in a strip along the west edge. The four
macros stand in one column just east of that strip, mirrored so that their pins face east toward the logic, each with a
halo clear of logic. Operand registers and DPD decoders sit just east of the macros. The multiply array with its
carry-save tree takes the centre and the northeast, and the add path runs along the southern half. Rounding, encoding,
the residue regenerator and the result and check port registers sit along the east edge. The AXI registers, the
injector and the scan ports sit in a strip along the south edge.

The column of four macros is 4 x 28 um = 112 um tall against a planned core height of 118 um, which leaves 6 um for the
halos. The measured core is 95.040 um high, too short for one column with its halos (about 124 um), so the macros stand in
two columns of two, each facing east, with an 8 um routing channel between them: port A's macros in the west column
and port B's in the east one.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Edge
     - Ports
     - Signal pins
   * - West
     - iss_* (29), wb_* (137)
     - 166
   * - East
     - res_* (141), chk_* (9)
     - 150
   * - South
     - s_axi_* and s_axi_aresetn (107), scan_* (25)
     - 132
   * - Southwest corner
     - clk, aclk, rst_n
     - 3

Pins are placed by interface on their edges, on M4 to M7, and the scripts find them by query. The densest edge, the
west, carries 166 pins on about 118 um.

Clock tree
----------

The clock pins enter at the southwest corner, while most flops sit far to the northeast in the multiply array and the
residue trees. A trunk of strong buffers on M6 and M7 runs from the ``clk`` pin to the centre of the core, under a
non-default rule of 0.16 um width and 0.072 um spacing. Double the minimum width (0.064 um) is not a legal width on
those layers, whose width table steps from 0.032 um to 0.16 um, so the next legal width is taken. The trunk is the
root path of the tree that the builder makes, with its branching buffer moved to the core's centre and two strong
buffers added on the long wire. From the centre a balanced tree covers the whole core, so the port registers and macros beside the
pin are not the longest branch. The longest path from the pin through the centre to a corner is half the perimeter,
about 295 um on the planned outline.

The tree is balanced to the register clock pins through the clock gates, not only to the gates. Each gate has its own
subtree, gate loads are kept alike, and early leaf nets get delay buffers, because gates that drive banks from 7 to 144
bits would otherwise spread the arrivals by 40 to 50 ps before any wire. The four macro clock pins are balanced with the
registers. Clock buffers may be SLVT.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Clock target
     - Limit
     - Measured by
   * - Insertion delay, every core clock sink, slow corner
     - 350 ps
     - the project's clock script
   * - Skew, every core clock sink, slow corner
     - 80 ps
     - the project's clock script
   * - Port registers from the mean clock arrival, every corner
     - 5% of the period: 52.1 ps at 960 MHz, 46.3 ps at 1.08 GHz
     - sign-off's clocks check and the project's clock script

The ``aclk`` tree is small and runs along the south edge.

From release 1.2 each clock gate stands at its registers. The enable of a pipeline gate is one valid bit of a chain
along the south edge, and at equal net weights the placer kept every gate beside that bit, so the gated branches
crossed the core from there. The gated clock net of each add-path gate therefore weighs 4 in the first global
placement, which keeps the registers under one gate together, and each such gate is then moved to the centroid of its
registers before an incremental placement lets its enable logic follow. The gates whose enable is seldom high in the
workload (the multiply stages at a duty of 0.106, the register file's residue rows at 0.011 to 0.015, the decode of
even registers written alone at 0.138, the checker's generated-residue stage at 0.143 and the AXI read data at 0) stay
where placement puts them, near their enables, while the gates split by format and class, open in 0.56 to 0.88 of the
cycles, stand at their registers like the others. Moved to their registers, the seldom-open gates lengthened the
ungated wire, which switches in every cycle, to shorten gated wire that seldom
switches, and the layout drew 0.1 mW more. A gate whose registers span more than 240 um (width plus height)
would be copied for each group, with the clock, enable and test enable of the original. At that span no gate is
copied, because copies measured more ungated wire and buffers than they saved below the gates. The stock tree builder
then balances the trunk to the gates and the local subtrees below them.

The scan chains are stitched again after the tree so that each leaf clock net lies in one chain, which is described in
the scan section.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power only. Standard-cell rails are on M1 and M2, with straps on M5 and M6
over the rows and across the macros, whose supply pins are on M4. A mesh on M8 and M9 feeds the straps. M9 is the top
metal, and the chip's bumps land on the block's own M9 straps. VDD bumps and VSS bumps each lie on a 50 um square grid,
with the VSS grid offset by 25 um in x and in y from the VDD grid, and each bump is a 16 um square pad. About eight
bumps of each net would fall on the planned outline (20,730 um2 / 2,500 um2, plan estimate). The two grids are centred
on the frozen die, VDD a quarter pitch up and to the left of the centre and VSS a quarter pitch down and to the right,
so that 6 pads of each net lie wholly on the die, and only those feed sign-off. The M9 straps are aligned with the bump
columns so that each pad lies over a strap of its own net.

Sign-off is fed at the bump sites, with its source points on the M9 straps under each pad, so the measured static drop
covers the whole path from bump to cell and no other level lies between. The drop is at most 3% on each rail, which is
19 mV at the slow corner's 0.63 V.

Each SRAM macro is taken at 2 mW, 8 mW for the four. The kit's timing view of the macro carries a placeholder internal
power of 1.345 pJ on each clock edge, about 5.2 mW per macro at 960 MHz, to which sign-off would add the 2 mW. The flow
therefore gives sign-off a run-time copy of that view, in the build folder, without its internal power groups. Figures
that rest on the macro's typical-only view are estimates.

Power
-----

Power is signed off at the typical corner in mode ``func``, with the activity of the bench's workload run on the final
netlist and each macro at 2 mW. Release 1.1 drew 22.31 mW and release 1.2 21.88 mW. The target is at most 21.8 mW at
the same workload and corner, which sign-off holds as a goal on its power figure, and release 1.3 aims at 21.5 mW.
The 1.08 GHz grade's budget is 24.4 mW (section Speed grades), and release 2.0 aims at 24.2 mW.
The workload issues an operation in 98% of its cycles, alternating decimal64 and decimal128, and a decimal64 multiply
in about 11%, so the banks split by format and class above are clocked in about half or nine tenths of the cycles.

Timing budget
-------------

Timing is signed off at SS, 0.63 V, 100 C with 5% on-chip variation on cells and nets, and hold also at FF. The setup
uncertainty is 30 ps and the hold uncertainty 10 ps. SLVT cells may make up at most 35% of the cells.

.. list-table:: Register-to-register stage at SS
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Source
   * - Clock period
     - 1041.667
     - target
   * - Setup uncertainty
     - -30
     - target
   * - Capture flop setup
     - -30
     - kit library at SS, estimate
   * - Local skew between launch and capture
     - -20
     - plan estimate
   * - Left for clock-to-output, logic and wire, derated
     - 961.7
     -
   * - The same without the 5% late derate (961.7 / 1.05)
     - 915.9
     -
   * - Launch flop clock-to-output
     - -70
     - kit library at SS, estimate
   * - Left for logic and wire in one stage
     - about 845
     - plan estimate

Cycle 2 holds the macro read, whose typical-only view gives 218 ps from the read clock and carries sign-off's 10% derate
for such views, about 240 ps. The operand select and the DPD decode then have (961.7 - 240) / 1.05, about 690 ps.

Port budgets count from the mean clock arrival at the port registers. The table gives the time left inside the block for
each interface, which is the period less the external delay and the setup uncertainty. An input path must fit the wire
and buffers from the pin to the port register and the register's setup in it, and an output path the register's
clock-to-output and the wire to the pin. In the worst case a port register's clock lies 5% of the period from the mean arrival (52.1 ps at 960 MHz), and
the 5% derate applies to the path inside the block, so both come out of the time left.

.. list-table:: Port budgets in func
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - Interface
     - Clock
     - External delay (ps)
     - Left in the block (ps)
     - Covers
   * - Issue inputs (iss_*)
     - clk
     - 470
     - 541.7
     - pin to port register, setup
   * - Writeback inputs (wb_*)
     - clk
     - 570
     - 441.7
     - pin to port register, setup
   * - Result outputs (res_*)
     - clk
     - 520
     - 491.7
     - clock-to-output, register to pin
   * - Check outputs (chk_*)
     - clk
     - 420
     - 591.7
     - clock-to-output, register to pin
   * - AXI4-Lite inputs and outputs (s_axi_*, s_axi_aresetn)
     - aclk
     - 830
     - 1223.3
     - pin to register, or register to pin
   * - rst_n, scan_en, scan_in
     - clk
     - 470
     - 541.7
     - pin to first register, setup
   * - rst_n to s_axi_awready, s_axi_wready, s_axi_arready
     - clk to aclk
     - 470 and 830
     - 753.3 (521.9 at 1.08 GHz)
     - pin through the rst_n latch to pin
   * - scan_out
     - clk
     - 420
     - 591.7
     - register to pin

``s_axi_aresetn`` is timed with the AXI budget, because its name matches that interface's entry in the locked limits
first. In ``shift`` every port has 4 ns each way against the 10 ns period, 40% of it. Every port is timed with a BUFx4
driver and a 5 fF load.

The issue, writeback, result and check signals are registered at the port. The AXI4-Lite inputs instead drive the
next-state logic of the aclk registers directly, without a register of their own. This is needed for
``s_axi_bready`` and ``s_axi_rready`` in particular. Registered, either would be seen one aclk cycle late, so the slave
could not drop ``s_axi_bvalid`` or ``s_axi_rvalid`` at the edge that completes the response. A master that holds its
ready high would then take a second response, and dropping the valid after one cycle instead would lose a response
whenever the ready is low. The 830 ps input budget leaves 1,223 ps of the aclk period for this logic, after the setup uncertainty (table
above).

From release 1.2 the block keeps margins over these limits in sign-off: setup slack of at least 40 ps at SS and hold
slack of at least 8 ps at FF, both held as goals, and every port class of the hand-off views keeps its budget with the
same margins. The rst_n latch of release 2.2 is the exception to the setup goal. ``rst_n`` reaches it while it is
open, so the path borrows time through it and the timer reads the latch input at 0, and the path's margin is read at
the AXI readies instead. The hand-off views check ``rst_n`` against the falling aclk edge that closes the latch and
leave out the path through it (Longspur-DFU Integration Notes, section Resets).

The layout repairs aim at 40 ps of setup and 10 ps of hold in the flow's own timing, with 4 ps more of hold on the paths
from clk to aclk in the ECO rounds, because sign-off's extraction puts the aclk tree about 3.5 ps later at FF than the
router's on release 1.3's layout, and on the first layout at 1.08 GHz the flow read the hold of those paths 0.8 to 2.6
ps better than on sign-off's extraction. The difference lies in the extractors: sign-off's applies the extraction rules'
coupling to wires on other layers beside a wire, which the router's leaves out, and M4 signal wires run beside and under
the aclk root wire on M6 (run record "The aclk tree in the router's extraction and in sign-off's"). The ECO rounds read
the constraints again on the extracted wires, so that the port budgets count from the same mean clock arrival as in
sign-off. Hold repair inserts whole delay cells, and each repair adds to the cells of the ones before, so a scripted
round takes out or shrinks the hold cells whose ends keep the hold aim without them. The block is to need fewer than
1,000 hold cells, counted as the cells that hold repair put in and the port buffers that it made into delay cells
(release 1.1: 2,063 counted so).


Speed grades
------------

The block is built in two speed grades from one layout. The 960 MHz grade is the one that the sections above describe.
The 1.08 GHz grade serves a core that pairs the unit with DDR5-7200, whose memory controller runs at 1.8 GHz; the core
clock is locked 3:5 to it. Function, ports, pins, pin order, outline and every latency and rate in cycles are the same
in both grades: 12 cycles for every result, the check flag 2 cycles after its result, and one addition and one
multiplication issued per cycle at D = 16. No pipeline stage is added for the faster grade.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - 960 MHz grade
     - 1.08 GHz grade
     - Source
   * - Core clock period (clk)
     - 1041.667 ps
     - 925.926 ps
     - target
   * - AXI4-Lite clock period (aclk, clk divided by two)
     - 2083.334 ps
     - 1851.852 ps
     - target
   * - Shift period, both clocks
     - 10 ns
     - 10 ns
     - target
   * - Setup and hold uncertainty
     - 30 ps and 10 ps
     - 30 ps and 10 ps
     - target
   * - Power at the typical corner, workload at the grade's clock
     - at most 21.8 mW
     - at most 24.4 mW
     - target
   * - Each register file macro
     - 2 mW
     - 2.25 mW
     - 2 mW scaled by frequency
   * - Setup slack at SS, hold slack at FF
     - at least 40 ps and 8 ps
     - at least 20 ps and 8 ps
     - project margins

Each mode has one SDC for both grades. The functional SDC takes the core period in ps from the mode variable
``CLK_PERIOD_PS`` and derives ``aclk`` from it, and stops with an error when the variable is not set, so a grade is
never timed at a default period. Sign-off runs under one configuration for each grade, each with its own design
description, so that the testbench and the power workload run at the grade's period and each grade's figures are
recorded under its own name. The layout is closed at 1.08 GHz and signed off under both configurations.

The port budgets of the 1.08 GHz grade are those of the 960 MHz grade in ps (issue 470, writeback 570, result 520,
check flag 420 and AXI4-Lite 830 ps), because the paths outside the block are mostly clock-to-output and wire across
the core, which do not shrink with the clock. Scaled with the period they would give the top level 46.7 ps (check
flag) to 92.2 ps (AXI4-Lite) less for no gain inside the block. The time left inside the block for each interface is therefore 115.7 ps (clk) or
231.5 ps (aclk) shorter than in the table of port budgets above.

The power budget of the 1.08 GHz grade keeps the energy of an operation. Dynamic power scales with the clock and
leakage does not, so with a leakage of L mW the 960 MHz budget maps to (21.8 - L) x 1080 / 960 + L. For L up to 1 mW
(release 1.3 leaked 0.59 mW) that is at least 24.4 mW, so a layout that draws at most 24.4 mW at 1.08 GHz also
draws at most 21.8 mW at 960 MHz. Scaling the whole 21.8 mW would give 24.5 mW, and a layout at that figure with
release 1.3's leakage would draw 21.84 mW at 960 MHz, over that grade's budget. The macros' 2 mW each is scaled by
frequency to 2.25 mW.

The layout is also the 960 MHz block, so its starting utilization stays in the floorplan check's window of 46% with
0.5 points either way. The synthesis target is the 960 MHz period, which gives the netlist of release 1.3: 6,280.1 um2
of cells and macros as the floorplan counts them, 46.46% of the frozen core. Synthesis at the 1.08 GHz period gave
6,308.5 um2 (46.67%), outside the window. The area that the faster grade needs goes into sizing, threshold voltage
and buffering after synthesis, in the room that the 46% start leaves, and an RTL change that adds area must be paid
for by area saved elsewhere.

Spare cells
-----------

From release 2.1 the base layers hold spare cells, so that a functional fix after hand-off can be made by changing
metal and vias alone. The spares are added to release 2.0's routed database by a scripted stage with every cell of
that database locked, so its placement, clock tree and most of its wiring stay as signed off, and both grades keep
their margins. New spare gates go into free sites of the standard-cell rows (about 47% of the core is free), the spare
flip-flops join existing ungated leaf nets of the clock tree without a new tree, and only the nets that a spare joins
are routed again. An ECO round then repairs timing with new buffers alone. A step after it fails the build if a spare
moved or changed cell.

The spares stand in clusters. Every standard cell must lie within 15 um (Manhattan distance) of a spare, so that a
fix reaches a spare gate with about the wire of a short local net. Clusters stand on a staggered grid, the points
(i x px, j x py) with i + j even, whose farthest point lies max(px, py) from a cluster point. The standard-cell rows
span 142.2 um by 94.8 um, so 10 columns of 14.22 um and 7 rows of 13.54 um keep every point within 14.22 um, and the
cells of a cluster, spread over the free sites round its point, stay within the 15 um. Points over a register file
macro or in its halo move to the nearest edge of the halo, and points nearer than a quarter pitch to another are
merged. Where the logic of the units in which fixes are likeliest (the AXI registers and control, the checker and
error log, the rounder and pack, the port parity check and the issue and port registers) covers at least half of the
cell area within half the reach of a point of the grid of half the pitch, that point gets a cluster too, so the pitch
is halved there. For release 2.0's layout this gives 44 clusters on the full grid and 19 on the half grid, 63 in all.

Each cluster holds the kinds of cell that the control and check logic uses, at the drive and threshold voltage that
the netlist uses most for each, and one scan flip-flop of the design's kind:

.. list-table::
   :header-rows: 1
   :widths: 34 34 14 18

   * - Spare
     - Cell
     - Vt
     - Per cluster
   * - two-input NAND, NOR, AND, OR
     - NAND2x1, NOR2x1, AND2x2, OR2x2
     - LVT
     - one each
   * - inverter, buffer
     - INVx1, BUFx2
     - LVT
     - one each
   * - XOR, XNOR
     - XOR2x2, XNOR2x2
     - LVT
     - one each
   * - AOI and OAI
     - AOI21x1, OAI21x1
     - LVT
     - one each
   * - scan flip-flop
     - SDFHx1
     - LVT
     - one
   * - full adder, majority gate
     - FAx1, MAJx2
     - SLVT
     - one each, over the checker, rounder and residue generators
   * - tie-low and tie-high cell
     - TIELOx1, TIEHIx1
     - LVT
     - one each

The residue sums are built from full adders, 17 in series on the worst path, and a metal-only change cannot change a
cell's threshold voltage later, so the spare full adders and majority gates are SLVT: one more residue term on the
rounder's paths costs about 24 ps at SS with an SLVT full adder and about twice that with an adder built from
two-input gates. The clusters whose largest share of logic belongs to the checker, the rounder or the residue
generators hold them. Each cluster's flip-flop takes the clock of most registers within its reach, and a cluster where
the other clock has at least a third of them holds one flip-flop of each clock. For release 2.0's layout this gives 24
clusters with full adders and majority gates, 62 clusters with one flip-flop and one with two (62 on ``clk``, 2 on
``aclk``): 678 spare gates and 64 spare flip-flops, 742 cells or 1.95% of the 37,977 cells of the synthesized
netlist, and 126 tie cells.

Every spare input is tied to its cluster's tie-low cell and every output is left open. The spare gates and tie cells
are dont_touch, so no repair resizes or removes them. A spare flip-flop is placed fixed but is not dont_touch, because
a dont_touch flip-flop stops the clock tree builder. Its D is tied low and its SE is on the scan enable. Its clock pin
joins an ungated net of its domain below the trunk, with at most two spares on one net. Within 15 um a net that
clocks registers itself is taken first, because a net that feeds only clock gates and buffers arrives a gate or more
early. Otherwise the net whose nearest pin is nearest is taken. Where no ungated net runs within 15 um, as over the
multiplier, whose registers are all behind clock gates, a clock buffer beside the nearest pin of such a net drives the
spare. A spare within 30 um of the branch of such a buffer joins that branch instead, up to three spares on a branch
whose width plus height stays within 60 um, so that neighbouring spares share one buffer and most of its wire. Each
spare flip-flop is clocked in every cycle, and its clock costs about 4.5 uW at 1.08 GHz with its share of buffers and
wire, so these rules keep the spares within the power budget. The spare's clock must then arrive between 5 ps before
the earliest register of its clock and 30 ps after the latest, as estimated from the placement at SS, so that the
spares do not set the block's insertion delay or skew. A spare that arrives early gets delay buffers in front of its
clock pin, and one that arrives late gets a stronger clock buffer.

Each spare flip-flop is cut into a scan chain of its own clock, in front of the chain element whose scan input is
nearest, an ``aclk`` spare in the ``aclk`` head of a chain, ahead of its lockup latch. The chains take the spares so
that their lengths still differ by one at most. Where the cut net also feeds logic and the spare stands more than 3 um
from the net's driver, a buffer beside the driver takes the chain to the spare, so that the functional path sees one
more pin and a short stub. The capture test loads each spare flip-flop with both values and requires it to capture
its tied 0, which proves its clock and data pins, and the scan checks list the spares apart from the synthesized
flip-flops.

A metal-only change takes a spare as follows. The cell layers and the placement stay, and only the signal layers M1
to M7 and their vias change. An input of a spare gate is cut from its tie-low net at the spare's pin and wired to its
new signal; its other inputs stay tied, and the cluster's tie-high cell gives a 1 where the change needs one. The
spare's output is wired to its loads, and the cell that it replaces is left in place with its inputs tied in the same
way. A spare flip-flop keeps its clock leaf, scan enable and place in its chain: only its D is cut from the tie and
wired to the new data, and its QN, which already feeds the next element of the chain, also feeds the new logic, so
the chains' order and length, and the hand-off's description of them, stay as they are. The spare table in the
hand-off (``dfu_spare_cells.txt``) gives each spare's instance, cell, threshold voltage, clock, chain and position,
cluster and place, and marks a spare as used once an input other than its clock and scan pins leaves the cluster's
tie nets. Release 2.2 took two NOR2 spares so for the mask of the AXI readies (section Resets), and added the latch of
that mask in the room of fill cells, because the spares hold no latch.

Known gaps
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gap
     - Consequence and reason
   * - Operand read in the other format
     - An error in the storage or DPD decoding of such an operand is not detected, because its residues are regenerated
       from the decoded operand. A pair written with both half-enables in one writeback is not affected.
   * - DPD encoder and result port register
     - Covered by the port parity check, one parity bit a group. An encoder error that changes an even number of bits
       of one group (two bits of one declet, say) keeps every parity and is not detected. Release 1.0 had no such check,
       so an error there reached the core unflagged.
   * - Result tag and flags at the port
     - ``res_tag`` and ``res_flags`` are registered with the result but are covered by neither check.
   * - Infinities and NaNs
     - Skip the r9 comparison, including every compare with a NaN or an infinity operand, so a NaN payload is not
       checked. Their sign and class are checked through r3.
   * - Sign and class decisions
     - The prediction takes the swap, negative-window and exact-zero decisions and the overflow selects from the
       datapath, so an error in one of those decisions is not detected. A storage error that turns a finite operand
       into an infinity or NaN changes the predicted class along with the result, and the storage term flags it only
       when the operand's biased exponent differs modulo 3 from the new class code, so about a third of such errors
       pass. Two bit errors in the sign and class together can keep r3, for example both class bits of a finite
       result (code 3, encoded as a NaN).
   * - Flags and compare outcome
     - Not covered by residues. A wrong flag or a wrong compare outcome passes the check.
   * - Shift counts and control
     - A shift by whole digits leaves r9 unchanged, and the prediction takes the dropped digits and the exponent
       offsets from the datapath itself, so a wrong alignment or normalization shift count is not detected. The
       reference (section VII) notes that controls are usually checked separately, and this unit does not check them.
   * - Writeback within 2 cycles of an issue
     - An issue in cycle w + 1 or w + 2 reads the new value with the old residues, so its correct result can be
       flagged, as the Register file section states. The core keeps a distance of 3 cycles.
   * - Division-by-zero flag
     - Always 0, because the unit performs no division.


References
==========

* IEEE Standard for Floating-Point Arithmetic, IEEE 754-2008.
* "Self Checking in Current Floating-Point Units" (Lipetz and Schwarz).
