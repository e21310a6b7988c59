First synthesis and placement
=============================

Run ``synth-1`` and ``place-1`` of the table, at commit ``d33510f``, with ``make place timing-placed
check-floorplan`` on 4 threads.

Size and multiply digits
------------------------

The first synthesis of the whole RTL at D = 16 gave 37,526 cells, 6,323 of them registers, and 6,199 um2 with the
four register file macros. This lies below the estimate of 50,000 placed cells, so D = 16 is kept and D = 8 was not
synthesized. The locked bound of 150,000 synthesized cells is far away.

Outline
-------

At 46% utilization and 1.5:1 the measured area gives a core of 142.24 x 95.04 um, against the plan's 177 x 118 um
for 50,000 cells. The core is too short for one column of four macros with their halos (about 124 um), so the
floorplan placed two columns of two, port A's macros in the west column and port B's in the east one, all mirrored
so that their pins face east.

Findings
--------

- The equivalence proof of the synthesized netlist against the RTL ran out of its one-hour budget with four points
  of the mod-9 tree behind ``u_bcd_add.s5_drop_r9`` undecided. Synthesis now builds provable adder trees, and the
  proof takes under half a minute at the same estimated slack.
- The placed-design check found 12,650 supply pins on no net: the scan flip-flops, which the swap makes as new
  instances, and the two lockup latches had never been connected to VDD and VSS. The swap, stitch and detailed
  placement stages now connect new cells to the supply nets, and the check passes.

Placed timing
-------------

Slow corner, ideal clocks, 5% derates, 30 ps setup uncertainty::

    mode func corner slow clocks ideal wires placement
    setup_wns_ps 53.6
    setup_tns_ps 0.0
    hold_wns_ps 6.5
    path slack_ps 53.6 depth 26 start u_round.s9_right_shift[2] end u_round.s10_coef[124]
    path slack_ps 57.5 depth 27 start u_unpack.s2_a_coef[7] end u_mul_multiples.s3_times3[59]

In mode shift the worst setup slack is +4,888 ps. Early sign-off on the placed DEF gave SIGNOFF PARTIAL with lock,
placement taps, sdc, constrained and exceptions passed.

Not checked here: timing with a clock tree, hold repair, the fast corner and routing.
