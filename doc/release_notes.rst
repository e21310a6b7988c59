==============================
Longspur-DFU Release Notes 1.0
==============================

Release 1.0 is the first hand-off of ``dfu`` to the core's top level: the residue-checked decimal floating-point unit,
hardened flat as one ASAP7 macro at 960 MHz, signed off at the Specification's targets. The README names the commit
of the release and the run that passed the release bars on it.

Contents
========

* The RTL (``rtl/``), the self-checking testbench (``tb/``), the reference model (``model/``), the unit benches and the
  benches of the scan and reset checks (``tests/``).
* The constraints of the modes func and shift (``constraints/``), the layout scripts (``flow/``) and the project's own
  checks (``scripts/``), from which ``make signoff`` rebuilds every result.
* The hand-off views in ``handoff/``, listed below, and the Integration Notes that describe them.
* The Specification, the Interface document, the Verification document, the Design Review and the run records.

Sign-off
========

The design of this release was signed off in run ``signoff-full7`` (commit ``c566f91``, SIGNOFF PASS, 30 checks) from a
clean clone, and the later commits up to the release change documents, run records and pictures only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value (run ``signoff-full7``)
   * - Setup, func, SS
     - +50.1 ps at 960 MHz, 5% OCV, 30 ps uncertainty
   * - Hold, FF
     - +9.9 ps, 10 ps uncertainty
   * - Clock insertion and skew, SS
     - 225.2 ps and 19.7 ps
   * - Static drop
     - 1.66% on VDD and 1.30% on VSS at 22.1 mW (estimate, see below)
   * - Size
     - 38,100 synthesized cells, 6,180 um2 of cells in a 14,035 um2 die, 46.47% starting utilization
   * - Function
     - 10 bench runs, 100% of lines and branches, gatesim on both netlists, mutants 28 of 30 and 20 of 20
   * - Latencies
     - multiply 12 cycles, check flag 2 cycles after its result, every single-bit coefficient and exponent error of a
       finite result flagged (224 positions, 0 missed)

Hand-off views
==============

The text views are committed in ``handoff/``, and sign-off proves each equal to the one rebuilt from the release. The
GDS, the netlist and the SPEF are rebuilt by ``make handoff``, and ``handoff/dfu.manifest`` holds their size and
SHA-256, shortened here to 16 digits.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - SHA-256 (first 16 digits)
     - Content
   * - dfu.gds
     - eacd7c0eaa06da32
     - layout, 68,249,524 bytes
   * - dfu.v
     - 373096373af3c274
     - final netlist, 5,308,929 bytes
   * - dfu.spef
     - e989e105eff35094
     - parasitics, 43,259,112 bytes
   * - dfu.lef
     - 11edbfa11aa5d55b
     - abstract
   * - dfu_func_slow.lib
     - b0b168b3fbdd6ac0
     - timing, func, SS
   * - dfu_func_fast.lib
     - e23a5327038c2aa3
     - timing, func, FF
   * - dfu_shift_slow.lib
     - 229b7c636f210b7e
     - timing, shift, SS
   * - dfu_shift_fast.lib
     - e633e9fcf42bff28
     - timing, shift, FF
   * - dfu_func.sdc
     - 5dd32fcee20efa6d
     - constraints, func
   * - dfu_shift.sdc
     - f3bc739f0a9c627c
     - constraints, shift
   * - dfu_scan_chains.txt
     - 4a49753b3b640ed3
     - the 12 scan chains in shift order

Open and weak items
===================

* The residue check has the gaps that the Specification's Known gaps section lists: an operand read in the other
  format, the DPD encoder and result register, NaN payloads, the datapath's sign, class and overflow decisions, the
  flags and compare outcome, and the shift counts are not checked. A finite operand turned special in storage passes in
  about a third of cases, and two bit errors in the sign and class can keep r3.
* The register file macros have a typical-only timing view, taken with a 10% derate, and no power view beyond the
  assumed 2 mW each, so paths through them, the power and the drop are estimates.
* The bump positions (VDD on a 50 um grid, VSS offset by 25 um, 16 um pads) are the project's choice, not the chip's.
  A top with other bump sites must compute the drop again, and the top's drop adds to the block's.
* The Liberty views carry no on-chip variation: the top must derate the block's cell. The AXI inputs' setup through the
  view is 12.6 ps more pessimistic than flat timing at SS, within the hand-off check's tolerance of 15 ps, and the cause
  was not found.
* Two mutants of sign-off's draw survive: the lost reset of ``u_mul_multiples.s3_mul_valid`` and the multiply valid
  widened to compares. They only open clock gates of the multiply path. RTL assertions see them, but sign-off's mutant
  runs remove assertions.
* No ATPG was run, so the fault coverage of the scan chains is not known. Scan is checked by a shift through every
  chain and a load, capture and unload of 32 random states, without cell delays.
* 1,741 hold cells remain, mostly on pipeline registers between gated branches of the clock tree and on port
  registers, whose minimum input delay of 0 leaves hold to the block.
* The clock trunk's rule is 0.16 um wide, the next width that the layer's table allows, not double width.
* The proof of the final netlist against the RTL leaves 4 of 19,782 compare points (``u_bcd_add.s5_drop_r9``) to
  20,000 random cycles; against the synthesized netlist it is a full proof.
* D = 8 of the multiply array was not built; the release has D = 16.
