======================
Longspur-DFU Interface
======================

Longspur-DFU connects to the core through an issue port and a writeback bus on its west edge and a result port and a
check port on its east edge, all on the core clock ``clk``. Its control registers are reached through an AXI4-Lite
slave on ``aclk`` on the south edge, beside the scan ports. Every input on ``clk`` is registered at the port before it
drives any logic, and every output comes straight from a register, except the AXI4-Lite readies, which ``rst_n`` masks
through a latch (section Resets). The AXI4-Lite inputs reach their ``aclk`` registers through the handshake's
next-state logic, because the protocol needs the present cycle's valids and readies, and they are timed against
``aclk``.

Cycles are numbered on ``clk``. A signal presented "in cycle t" is sampled by the rising ``clk`` edge that ends cycle
t. The function of each operation is defined in the Longspur-DFU Specification.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     - own
     - core clock, 960 MHz (period 1041.667 ps)
   * - aclk
     - in
     - 1
     - own
     - AXI4-Lite clock, 480 MHz, a synchronous divide-by-two of clk. Every rising aclk edge coincides with a rising clk
       edge.
   * - rst_n
     - in
     - 1
     - clk
     - core domain reset, synchronous, active low
   * - s_axi_aresetn
     - in
     - 1
     - aclk
     - AXI domain reset, synchronous, active low

The behaviour of each reset is given under Resets.


Issue
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - iss_valid
     - in
     - 1
     - clk
     - issue valid
   * - iss_op
     - in
     - 4
     - clk
     - opcode. Bit 3 is the format (0 decimal64, 1 decimal128), bits 1:0 the operation (ADD, SUB, CMP, MUL), bit 2
       must be 0.
   * - iss_rm
     - in
     - 3
     - clk
     - rounding direction, 0 to 4 (5 to 7 reserved)
   * - iss_src_a
     - in
     - 7
     - clk
     - register of operand A (bit 0 ignored for decimal128)
   * - iss_src_b
     - in
     - 7
     - clk
     - register of operand B (bit 0 ignored for decimal128)
   * - iss_dst
     - in
     - 7
     - clk
     - destination tag, returned on res_tag and chk_tag

Every cycle in which ``iss_valid`` is high presents one issue with its fields. There is no ready. An issue is always
taken unless the core domain is in reset, and a new issue of any kind may follow in every cycle. An issue in cycle t
with a reserved opcode (1011 or any code with bit 2 set) or a reserved rounding direction is discarded. It gives no
result and no check flag, and it sets STATUS.illegal at the clock edge that ends cycle t + 2.


Writeback
=========

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - wb_en
     - in
     - 2
     - clk
     - half-enables. [1] writes the even register from wb_data[127:64], [0] the odd register from wb_data[63:0].
   * - wb_tag
     - in
     - 7
     - clk
     - register written. wb_tag[6:1] names the pair, wb_tag[0] is ignored.
   * - wb_data
     - in
     - 128
     - clk
     - data written

A writeback is presented in cycle w with ``wb_en`` nonzero. ``wb_en[1]`` writes r(2 x wb_tag[6:1]) and ``wb_en[0]``
writes r(2 x wb_tag[6:1] + 1). Both together write a decimal128 pair, with its high-order half (sign and combination
field) in the even register. A writeback may be presented in every cycle, and writebacks are applied in order, so the
later of two writebacks to one register wins.

An issue that names a register written in cycle w reads the following.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Issue cycle
     - Value read
     - Check flag of its result
   * - t <= w
     - old value, old residues
     - correct
   * - t = w + 1 or w + 2
     - new value, old residues
     - predicted from the old residues, so it can be raised (rule below the table)
   * - t >= w + 3
     - new value, new residues
     - correct

The core must keep this distance of 3 cycles. An issue at t = w + 1 or w + 2 can be flagged, by the rule that the
Longspur-DFU Specification gives in its Register file section. An issue in cycle w reads the old value because the read
and the write of one macro row fall on the same clock edge, and the macro then returns its old content. Before a
register is first written its content is undefined, and the core writes every register before it names it.

The residues kept with a register depend on how it was written. A write with one half-enable keeps decimal64 residues
for that register, and a write with both keeps decimal128 residues for the pair. A decimal128 read uses the stored
residues only when both registers of the pair were last written together, by one writeback with both half-enables. A
pair written in two halves, or a pair written whole and then rewritten in one half, is read as decimal128 with residues
regenerated from the read data, and so is one half of a pair written whole and read as decimal64. Such a result is
still checked, and its check flag is correct, but an error in the operand's storage is not detected.


Result
======

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - res_valid
     - out
     - 1
     - clk
     - result valid
   * - res_tag
     - out
     - 7
     - clk
     - iss_dst of the operation
   * - res_data
     - out
     - 128
     - clk
     - decimal64 result in [63:0] with [127:64] zero, decimal128 result in [127:0], or compare outcome in [3:0] with
       [127:4] zero ([0] less, [1] equal, [2] greater, [3] unordered)
   * - res_flags
     - out
     - 5
     - clk
     - [0] inexact, [1] underflow, [2] overflow, [3] division by zero (always 0), [4] invalid operation

For an issue in cycle t, ``res_valid`` is high in cycle t + 12 for exactly that cycle, with ``res_tag``,
``res_data`` and ``res_flags`` of that operation. Every operation has this latency, so results leave in issue order,
at most one per cycle, and two results never meet on the port. There is no back-pressure. ``res_tag``, ``res_data``
and ``res_flags`` are meaningful only while ``res_valid`` is high.


Check
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - chk_valid
     - out
     - 1
     - clk
     - check flag valid
   * - chk_err
     - out
     - 1
     - clk
     - residue or port parity mismatch on the result (only while checking is enabled)
   * - chk_tag
     - out
     - 7
     - clk
     - tag of the checked result

For an issue in cycle t, ``chk_valid`` is high in cycle t + 14, two cycles after its result, with ``chk_tag`` equal to
the result's tag. Every result has exactly one check flag, except across a core reset (see Resets). ``chk_err`` is 1
when checking is enabled and the result's regenerated residues differ from the predicted ones, or the parities of
``res_data`` differ from those predicted for it. For a result predicted to be an infinity or a NaN, which includes every
compare with a NaN or an infinity operand, only r3 among the residues is compared. The parities are compared for every
result and cover every bit of ``res_data``. ``chk_err`` is 0 for every result while checking is disabled. A flagged
result is recorded in STATUS, ERROR_COUNT and ERROR_LOG at the clock edge that ends the cycle of its check flag (t + 14
for an issue in cycle t). ``chk_err`` and ``chk_tag`` are meaningful only while ``chk_valid`` is high.


AXI4-Lite
=========

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - s_axi_awaddr
     - in
     - 12
     - aclk
     - write address (byte address)
   * - s_axi_awvalid
     - in
     - 1
     - aclk
     - write address valid
   * - s_axi_awready
     - out
     - 1
     - aclk
     - write address ready
   * - s_axi_wdata
     - in
     - 32
     - aclk
     - write data
   * - s_axi_wstrb
     - in
     - 4
     - aclk
     - write byte strobes
   * - s_axi_wvalid
     - in
     - 1
     - aclk
     - write data valid
   * - s_axi_wready
     - out
     - 1
     - aclk
     - write data ready
   * - s_axi_bresp
     - out
     - 2
     - aclk
     - write response, always OKAY (00)
   * - s_axi_bvalid
     - out
     - 1
     - aclk
     - write response valid
   * - s_axi_bready
     - in
     - 1
     - aclk
     - write response ready
   * - s_axi_araddr
     - in
     - 12
     - aclk
     - read address (byte address)
   * - s_axi_arvalid
     - in
     - 1
     - aclk
     - read address valid
   * - s_axi_arready
     - out
     - 1
     - aclk
     - read address ready
   * - s_axi_rdata
     - out
     - 32
     - aclk
     - read data
   * - s_axi_rresp
     - out
     - 2
     - aclk
     - read response, always OKAY (00)
   * - s_axi_rvalid
     - out
     - 1
     - aclk
     - read data valid
   * - s_axi_rready
     - in
     - 1
     - aclk
     - read data ready

The slave has no ``prot`` signals. A write is accepted at an aclk edge at which ``s_axi_awvalid``, ``s_axi_wvalid``,
``s_axi_awready`` and ``s_axi_wready`` are all high. The slave raises ``s_axi_awready`` and ``s_axi_wready`` together
for one aclk cycle, in the aclk cycle after the one in which it sees both valids high with no write response pending (a
response that completes at the end of that cycle counts as none) and neither domain in reset, so an unhindered write is
accepted at the end of its second aclk cycle. ``s_axi_bvalid`` rises
in the aclk cycle after the acceptance and holds until ``s_axi_bready`` is high at an aclk edge. A read is accepted at
an aclk edge at which ``s_axi_arvalid`` and ``s_axi_arready`` are high. ``s_axi_arready`` is high whenever no read
response is pending and no reset holds it low (section Resets), also before ``s_axi_arvalid`` rises, so an unhindered
read is accepted at the end of its first aclk cycle. ``s_axi_rvalid`` rises in the aclk cycle after the acceptance with
the data and holds until ``s_axi_rready`` is high at an aclk edge. The readies come from registers, masked by a core
reset, so the master must hold its valids until the handshake, as AXI4-Lite requires. Every response is OKAY.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - scan_en
     - in
     - 1
     - clk, aclk
     - scan shift enable, 0 in functional operation
   * - scan_in
     - in
     - 12
     - clk, aclk
     - scan chain inputs
   * - scan_out
     - out
     - 12
     - clk, aclk
     - scan chain outputs

Both clocks run at 100 MHz in phase during shift. ``scan_out`` is tied to 0 in the RTL, and the 12 chains are stitched
in the layout. The chains invert, so the polarity at ``scan_out`` depends on the number of flops in each chain. After
a scan shift both resets must be applied, and every register's content and residues are undefined until it is written
again.


Port timing
===========

The port budgets count from the mean clock arrival at the port registers. Every port is timed with a BUFx4 driver and
a 5 fF load, and every minimum external delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - iss_*
     - clk
     - 470
     -
   * - wb_*
     - clk
     - 570
     -
   * - res_*
     - clk
     -
     - 520
   * - chk_*
     - clk
     -
     - 420
   * - s_axi_*, s_axi_aresetn included
     - aclk
     - 830
     - 830
   * - rst_n, scan_en, scan_in, scan_out
     - clk
     - 470
     - 420
   * - every port in shift mode
     - 10 ns clocks
     - 4000
     - 4000


Register map
============

The registers are 32 bits wide at byte addresses on ``s_axi_awaddr`` and ``s_axi_araddr``. Bits 11 to 2 of the
address select the register and bits 1 and 0, the byte within the word, are ignored, so an access at an unaligned
address reaches the register of its word. Any other word reads 0 and ignores writes. A byte lane whose
``s_axi_wstrb`` bit is low is not written. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 48

   * - Offset
     - Name
     - Access
     - Clock domain
   * - 0x000
     - CTRL
     - read/write
     - aclk
   * - 0x004
     - STATUS
     - read only
     - clk
   * - 0x008
     - ERROR_COUNT
     - read only
     - clk
   * - 0x00C
     - ERROR_LOG
     - read only
     - clk
   * - 0x010
     - INJECT
     - read/write
     - aclk
   * - 0x014
     - COMMAND
     - write only, reads 0
     - aclk (requests cross to clk)

.. list-table:: CTRL (0x000)
   :header-rows: 1
   :widths: 12 20 10 10 48

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - check_enable
     - RW
     - 1
     - 1 enables chk_err and the error recording

.. list-table:: STATUS (0x004)
   :header-rows: 1
   :widths: 12 20 10 10 48

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - error
     - RO
     - 0
     - a result was flagged since the last clear
   * - 1
     - illegal
     - RO
     - 0
     - an issue with a reserved opcode or rounding direction was discarded since the last clear
   * - 2
     - inject_armed
     - RO
     - 0
     - an injection is armed
   * - 3
     - log_valid
     - RO
     - 0
     - ERROR_LOG holds an error

.. list-table:: ERROR_COUNT (0x008)
   :header-rows: 1
   :widths: 12 20 10 10 48

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 15:0
     - count
     - RO
     - 0
     - results flagged since the last clear, saturating at 65535

.. list-table:: ERROR_LOG (0x00C)
   :header-rows: 1
   :widths: 12 20 10 10 48

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 6:0
     - tag
     - RO
     - 0
     - tag of the first result flagged since the last clear
   * - 10:7
     - pred_r9
     - RO
     - 0
     - its predicted coefficient residue
   * - 12:11
     - pred_r3
     - RO
     - 0
     - its predicted r3 (exponent, sign and class)
   * - 16:13
     - regen_r9
     - RO
     - 0
     - its regenerated coefficient residue
   * - 18:17
     - regen_r3
     - RO
     - 0
     - its regenerated r3 (exponent, sign and class)
   * - 19
     - residue
     - RO
     - 0
     - its residue comparison differed
   * - 20
     - parity
     - RO
     - 0
     - its port parity comparison differed

The class codes, the definition of both residues and the parity groups are given in the Longspur-DFU Specification,
section Residue check. For a result predicted to be an infinity or a NaN the r9 fields hold no meaningful value. While
log_valid is 1, at least one of residue and parity is 1. A result flagged by its parity alone has equal predicted and
regenerated r3, and equal r9 when it is predicted finite.

.. list-table:: INJECT (0x010)
   :header-rows: 1
   :widths: 12 20 10 10 48

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 7:0
     - index
     - RW
     - 0
     - bit to invert. Coefficient bit 4k + j is bit j of digit k (digit 0 least significant). An index at or beyond
       the field's width (64 or 136 coefficient bits, 10 or 14 exponent bits) inverts nothing.
   * - 8
     - field
     - RW
     - 0
     - 0 a coefficient bit, 1 a bit of the binary biased exponent
   * - 9
     - format
     - RW
     - 0
     - 0 decimal64, 1 decimal128
   * - 10
     - control
     - RW
     - 0
     - 1 names a control bit instead, and field is ignored: index 0 the sign, 1 bit 0 and 2 bit 1 of the class
       code. An index above 2 inverts nothing.
   * - 11
     - port
     - RW
     - 0
     - 1 names bit ``res_data[index]`` of the result port register instead, and control and field are ignored. An
       index at or beyond 64 (decimal64) or 128 (decimal128) inverts nothing.

.. list-table:: COMMAND (0x014)
   :header-rows: 1
   :widths: 12 20 10 10 48

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - arm
     - WO
     - 0
     - writing 1 arms the injector
   * - 1
     - clear
     - WO
     - 0
     - writing 1 clears STATUS.error, STATUS.illegal, STATUS.log_valid, ERROR_COUNT and ERROR_LOG

COMMAND acts on byte 0 only, so a write with ``s_axi_wstrb[0]`` low has no effect. Writing 0 to a bit requests nothing,
and both bits may be set in one write.

An armed injection inverts the named bit of the BCD result register of the next finite add, subtract or multiply result
of the named format whose rounding stage comes 4 or more core cycles after the aclk edge that accepted the arm. A
control bit (INJECT.control = 1) is inverted in the next add, subtract or multiply result of the named format under the
same rule, whether that result is finite, an infinity or a NaN, and so is a bit of the result port register
(INJECT.port = 1), which is inverted one cycle after the rounding stage, as the encoded result is loaded into the port
register. The rounding stage of an issue in cycle t is the clock edge that ends cycle t + 10. The inverted value leaves
on the result port in DPD and is seen by the check: the residue comparison sees a coefficient, exponent or control bit,
and the port parity comparison a port register bit. A coefficient
bit that makes a digit code above 9, or an exponent bit that leaves the format's exponent range, gives a port value that
is not a meaningful number. STATUS.inject_armed rises when the arm reaches the core domain, within 4 core cycles of the
accepting edge, and falls at the clock edge after the rounding stage that chooses its result (the edge that ends cycle
t + 11 for an issue in cycle t), for every field. An index beyond the field's width still uses up the arm on that
result.

The core-domain registers (STATUS, ERROR_COUNT, ERROR_LOG) are read as they stand just before the aclk edge that
accepts the read. CTRL and INJECT reach the core domain as levels, and the arm and clear requests cross as toggles.
A write to CTRL takes effect for every result whose check falls 4 or more core cycles after the aclk edge that accepted
the write, where the check of an issue in cycle t is the clock edge that ends cycle t + 13. A write to INJECT takes
effect likewise for every result whose rounding stage falls 4 or more core cycles after that edge. For a result whose
check or rounding stage falls earlier, while the write is crossing, either setting may apply.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - An AXI read and an AXI write of one register accepted at the same aclk edge
     - The read returns the value from before the write. This holds for a read of STATUS, ERROR_COUNT or ERROR_LOG
       accepted with a clear, and for STATUS.inject_armed read with an arm.
   * - An AXI read of STATUS, ERROR_COUNT or ERROR_LOG accepted fewer than 4 core cycles after the edge that accepted
       an arm or a clear
     - Either the value before the request or the value after it. A read accepted 4 or more core cycles after shows
       the request carried out.
   * - A writeback in cycle w and an issue that names the same register in cycle w
     - The issue reads the old value and the old residues.
   * - A writeback in cycle w and an issue that names the same register in cycle w + 1 or w + 2
     - The issue reads the new value with the old residues. Its result is computed from the new value, and its check
       flag follows the rule of the Writeback section for t = w + 1 or w + 2. The core must not do this.
   * - A writeback in cycle w and an issue that names the same register in cycle w + 3 or later
     - The issue reads the new value and the new residues.
   * - Two writebacks to one register
     - Applied in order. The later one wins, and the distance of 3 cycles counts from it.
   * - An arm accepted while an injection is armed
     - No further effect, and one injection is made. An arm accepted fewer than 4 core cycles before the rounding
       stage that applies the armed injection, or at it, may instead arm one more injection, and an arm accepted after
       it arms one more.
   * - A write to INJECT while an injection is armed
     - The injection uses the INJECT value in force at its rounding stage, under the 4-cycle rule above.
   * - CTRL.check_enable changed while results are in flight
     - Results checked 4 or more core cycles after the accepting edge use the new setting, earlier ones either.
       chk_valid is unaffected. Only chk_err and the error recording follow the setting.
   * - A clear while results are being flagged
     - A result flagged 4 or more core cycles after the edge that accepted the clear is recorded after the clear (set
       error and log_valid, count 1, and the log holds it). For a result flagged earlier the order is free, and it is
       either cleared or kept as the first error after the clear. A reserved issue that sets STATUS.illegal 4 or more
       core cycles after the edge that accepted the clear leaves it set after the clear, and one that sets it earlier
       leaves it either set or cleared.
   * - A flagged result while ERROR_LOG already holds an error
     - ERROR_LOG keeps the first error, ERROR_COUNT increments up to 65535 and stays there.
   * - An arm and a clear in one write
     - Both are carried out. A clear does not disarm.
   * - Two results, or a result and a check flag of different operations
     - Never meet, because every latency is fixed.


Resets
======

Each reset is registered at its port in its own domain. The core domain is in reset in every cycle in which its
registered reset is active, which is from the cycle after ``rst_n`` is first sampled low up to and including the cycle
in which ``rst_n`` is first sampled high again. The AXI domain is in reset likewise, counted in aclk cycles, with
``s_axi_aresetn``. Below, r is the first cycle of a core reset and e its last.

.. list-table:: Core reset alone (rst_n)
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Outcome
   * - Operations in flight
     - Discarded. The result and check port valids are reset at the edge that ends cycle r, so a result or check flag
       already loaded for cycle r still leaves in cycle r. From cycle r + 1 on, no result and no check flag leaves for
       an operation issued before cycle r, so a result that left before the reset may have no check flag.
   * - Issues and writebacks presented in cycles r to e
     - Ignored. A discarded reserved code in those cycles does not set STATUS.illegal.
   * - Register contents and residues
     - Kept for writebacks in cycle r - 3 or earlier. A register written in cycle r - 2 or r - 1 is undefined until it
       is written again. The macros are not reset.
   * - STATUS.error, STATUS.illegal, STATUS.log_valid, ERROR_COUNT, ERROR_LOG
     - Cleared.
   * - Injector
     - Disarmed (STATUS.inject_armed = 0). INJECT keeps its value.
   * - CTRL
     - Keeps its value.
   * - AXI port
     - Accepts no transfer at an aclk edge that ends any of the cycles r to e. A transfer presented then waits and is
       accepted by the ordinary handshake after the reset. A response already pending completes normally.
   * - Arm or clear accepted before the reset and not yet carried out
     - Carried out once, never lost and never repeated. A request that reaches the core domain while it is in reset
       waits there and is carried out at the clock edge that ends cycle e + 1 (an arm then arms the injector after
       the reset has disarmed it).
       No reset makes up a request.
   * - First cycle after the reset (e + 1)
     - An issue or a writeback presented in cycle e + 1 is taken, and the result of such an issue leaves in cycle
       e + 13. An AXI transfer presented then waits for the readies, which rise at the first aclk edge that ends a
       cycle after the reset (see below).

.. list-table:: AXI reset alone (s_axi_aresetn)
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Outcome
   * - CTRL, INJECT
     - Return to their reset values (check_enable = 1, INJECT = 0). The core domain sees the new levels under the
       4-cycle rule of the Register map.
   * - Pending s_axi_bvalid or s_axi_rvalid
     - Dropped. A write whose response is dropped has already taken effect, except an arm, which the reset cancels.
   * - AXI port
     - Accepts no transfer while the AXI domain is in reset. A transfer presented in the first aclk cycle after it
       is accepted by the ordinary handshake (see below).
   * - Core domain
     - Keeps running. Results, check flags and the error status, count and log are unaffected.
   * - Injector
     - Disarmed, and STATUS.inject_armed reads 0 after the reset. An arm made before the reset injects, under the
       ordinary rule, a result whose rounding stage ends at or before the aclk edge at which ``s_axi_aresetn`` is
       first sampled low, and never a later one.
   * - Arm accepted before the reset and not yet carried out
     - Cancelled with the armed injection, including an arm accepted at the aclk edge at which ``s_axi_aresetn`` is
       first sampled low.
   * - Clear accepted before the reset and not yet carried out
     - Carried out once, never lost and never repeated. No reset makes up a request.
   * - First aclk cycle after the reset
     - A transfer presented in it is accepted by the ordinary handshake (see below).

Both resets together have the effects of each. For an arm, the AXI reset's cancellation takes precedence: an arm that
waits in the core domain for a core reset to end is dropped when an AXI reset overlaps it. A clear that waits so is
dropped as well, which changes nothing, because the core reset has cleared the same state. The ready and response-valid
registers take ``s_axi_aresetn`` as it is sampled, so they are 0 in every cycle of an AXI reset and no transfer is
accepted in it. The readies are also 0 at every aclk edge that ends a cycle of a core reset, whether the reset begins
at an aclk edge or at the clk edge in mid aclk cycle. In the second case they fall within the first half of that aclk
cycle, as soon as ``rst_n`` is low at the pin. A read presented in the first aclk cycle after an AXI reset is accepted
in that cycle, and a write at the end of its second aclk cycle, as without a reset. After a core reset the ready
registers load again at the first aclk edge that ends a cycle after the reset, which is the edge that ends cycle e + 1
if the reset ends in mid aclk cycle and the edge that ends cycle e + 2 if it ends on an aclk edge. A read or a write
that waits through the reset, or is presented in cycle e + 1, is accepted at the next aclk edge after that one.

.. list-table:: Outputs in reset
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Value
   * - res_valid, chk_valid
     - 0 from the second cycle of a core reset until results of new issues arrive
   * - s_axi_awready, s_axi_wready, s_axi_arready
     - 0 in every cycle of an AXI reset, and at every aclk edge that ends a cycle of a core reset
   * - s_axi_bvalid, s_axi_rvalid
     - 0 in every cycle of an AXI reset
   * - scan_out
     - 0 in the RTL
   * - res_tag, res_data, res_flags, chk_err, chk_tag, s_axi_rdata
     - undefined while their valid is low
