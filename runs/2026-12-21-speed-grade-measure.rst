Speed grade 1.08 GHz: timing and power before any change
=========================================================

Release 2.0 closes the same block at 1.08 GHz, with a core period of 925.926 ps and aclk at 1851.852 ps. Before any
change to the RTL or the flow, this record times release 1.3's layout at the new period with sign-off's timing, then
the first flow run at the new period, and sorts what misses by unit and by path class, so that each class gets the
lever that its paths call for.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What was run
   * - ``measure-1.3-1080``
     - sign-off's timing checks alone, of ``signoff/dfu_1080.toml``, on release 1.3's layout (the DEF that sign-off
       read is that layout's final DEF, by its checksum)
   * - ``r20-1``
     - the first flow run at the new period: synthesis kept at the 960 MHz target, so the netlist is release 1.3's
       (the two synthesized netlists are identical byte for byte), starting utilization 46.46%, layout at 925.926 ps
   * - ``q-r20-1-1080``
     - sign-off's timing and power checks of ``signoff/dfu_1080.toml`` (``--only timing,power``) on ``r20-1``
   * - ``pw-r13d``, ``pw-r20-1``
     - ``make power-breakdown GRADE=1080 THREADS=4`` with ``POWER_LAYOUT_DIR`` on each layout

``make path-classes`` and ``make worst-paths`` ran on each sign-off run, the latter with ``WORST_PATHS_LAYOUT_DIR`` on
the run's layout. ``make path-classes`` reads sign-off's slack at every endpoint of mode func at SS and sorts the
setup endpoints that fail, or stand under the 30 ps aim, by unit (the endpoint's top instance) and by path class, the
first of these that applies: port (start or end a port), macro (start or end a register file macro), residue sum (a
residue register such as ``*_r9`` or ``*_r3`` at the end), unit to unit, and stage to stage within a unit. The
worst-paths target takes sign-off's 20 worst setup endpoints at SS and has the router time the worst path to each on
sign-off's own SS extraction, at 925.926 ps, giving each path's cells, cell delay, wire delay, threshold mix and
largest fanout.

Synthesis at the 1.08 GHz target (run ``syn1080``, ``make build/syn1080/2_1_floorplan.odb SYNTH_GRADE=1080``) gave
38,260 cells with 13.2% SLVT and 6,308.5 um2 of cells and macros as the floorplan counts them, a starting utilization
of 46.67%, outside the floorplan check's window of 46% with 0.5 points either way. At the 960 MHz target the netlist is
release 1.3's, 37,981 cells, 6.3% SLVT and 6,280.1 um2 (46.46%), so synthesis keeps the 960 MHz target.

The s4 sticky bit's multiply term (``~s3_finite_multiply &`` in ``dfu_align``), which can never change the bit, was
decided again at this target (run ``nosticky-2.0``: the term removed in a copy of the tree, ``make
build/nosticky/2_1_floorplan.odb``). Without it synthesis gave 39,004 cells (1,023 more), 4.9% SLVT and 6,333.8 um2,
46.85% of the core, outside the window, as at release 1.3, so the term stays for the same measured reason.

Release 1.3 at 1.08 GHz
-----------------------

Sign-off's slack check in ``measure-1.3-1080``::

   FAIL  slack        35 of 36 items passed, 196 s
           fail setup/func/SS: -0.04225 ns (at least 0), u_round.s10_fmt$_DFF_P_/QN to u_checker.s11_high_r9[3]$_DFF_P_/D; 112 of 13035 endpoints miss, by 1.286 ns in all
   figures: period_ns=0.92593 setup_slack_ns=-0.04225 hold_slack_ns=0.009437 timed_endpoints=32948 exceptions=1 excepted_endpoints=0

Every other timing check passed. ``make path-classes`` gives the same worst slack, TNS and count from sign-off's
table. No port path and no macro path fails, nor stands under 60 ps.

===================  =======  ========  ======
Unit                 Failing  Worst ps  TNS ns
===================  =======  ========  ======
``u_checker``        20       -42.25    -0.335
``u_bcd_add``        36       -27.51    -0.422
``u_align``          21       -24.90    -0.164
``u_round``          15       -22.77    -0.172
``u_regfile``        5        -21.48    -0.080
``u_mul_final``      4        -21.14    -0.052
``u_mul_multiples``  5        -14.65    -0.041
``u_mul_tree``       6        -7.55     -0.020
===================  =======  ========  ======

==============  =======  ========  ======
Path class      Failing  Worst ps  TNS ns
==============  =======  ========  ======
residue sum     34       -42.25    -0.580
unit to unit    69       -24.80    -0.594
stage to stage  9        -21.14    -0.113
port            0
macro           0
==============  =======  ========  ======

Under the 30 ps aim stand 292 endpoints: 44 residue sums (1.801 ns short of the aim in all), 218 unit to unit (4.897
ns) and 30 stage to stage (0.645 ns). The failing residue sums are the checker's stage-3, stage-9 and stage-11
residues (20), ``u_regfile.store_even_r9`` and ``store_odd_r9`` (5), ``u_bcd_add.s5_drop_r9`` (4),
``u_round.s10_chk_drop_r9`` (4) and ``u_align.s4_exp_off_r3[0]``. Of the unit-to-unit endpoints, 32 are ``u_bcd_add``
stage-5 sums and carry from ``u_align.s4_left[*]`` and 20 are ``u_align`` stage 3 registers from ``u_unpack``'s stage
2. The stage-to-stage endpoints are ``u_round.s10_exp`` and ``s10_coef_high`` from ``u_round.s9_right_shift[*]`` (6)
and ``u_mul_final.s8_mul_prod`` from ``s7_middle_carry`` (3).

The 20 worst setup paths at SS, ranked by sign-off's slack, with the router's path to each endpoint (all in ps;
cells and their delay leave out the launching register, whose clock-to-output delay stands apart; fanout is the
largest on the path):

==  ========  ======  ======================================  ================================  =====  =======  ========  =======  ====  ===  ======
#   Sign-off  Router  Start                                   End                               Cells  Clock-Q  Cells ps  Wire ps  SLVT  LVT  Fanout
==  ========  ======  ======================================  ================================  =====  =======  ========  =======  ====  ===  ======
1   -42.25    -43.55  ``u_round.s10_fmt``                     ``u_checker.s11_high_r9[3]``      23     89.2     811.4     8.5      2     21   33
2   -27.79    -29.09  ``u_round.s10_fmt``                     ``u_checker.s11_high_r9[0]``      22     89.2     801.3     8.5      1     21   33
3   -27.51    -33.16  ``u_align.s4_dropped[87]``              ``u_bcd_add.s5_drop_r9[1]``       25     78.7     805.6     2.5      21    4    4
4   -24.90    -24.87  ``u_align.s3_right_shift_full[0]``      ``u_align.s4_exp_off_r3[0]``      19     81.3     786.0     2.1      1     18   4
5   -24.80    -25.51  ``u_align.s4_left[0]``                  ``u_bcd_add.s5_sum_high[115]``    25     70.9     811.8     5.1      8     17   7
6   -23.86    -24.30  ``u_round.s10_coef_low[60]``            ``u_checker.s11_low_r9[3]``       24     82.4     802.6     3.9      4     20   8
7   -23.60    -24.15  ``u_unpack.s2_fmt``                     ``u_checker.s3_a_high_r9[2]``     23     67.1     804.3     7.9      0     23   14
8   -22.77    -22.85  ``u_round.s9_drop_mask[19]``            ``u_round.s10_chk_drop_r9[3]``    26     92.2     784.2     5.8      17    9    7
9   -21.91    -21.96  ``u_align.s4_left[0]``                  ``u_bcd_add.s5_carry_high``       26     70.9     801.9     6.3      19    7    6
10  -21.82    -22.35  ``u_unpack.s2_fmt``                     ``u_checker.s3_a_high_r9[3]``     23     67.1     802.1     7.8      1     22   14
11  -21.48    -21.95  ``u_regfile.decode_odd_trailing[13]``   ``u_regfile.store_even_r9[1]``    25     78.4     798.3     4.1      13    12   8
12  -21.33    -22.81  ``u_round.s10_fmt``                     ``u_checker.s11_high_r9[2]``      22     89.2     795.1     8.4      0     22   33
13  -21.14    -22.72  ``u_mul_final.s7_middle_carry``         ``u_mul_final.s8_mul_prod[127]``  22     70.8     810.6     3.3      19    3    7
14  -20.73    -22.27  ``u_round.s9_right_shift[4]``           ``u_round.s10_exp[13]``           25     65.7     802.1     11.1     5     20   62
15  -20.55    -21.21  ``u_align.s4_left[0]``                  ``u_bcd_add.s5_sum_high[113]``    25     70.9     807.7     5.1      8     17   7
16  -20.36    -21.02  ``u_align.s4_left[0]``                  ``u_bcd_add.s5_sum_high[114]``    25     70.9     807.5     5.1      8     17   7
17  -20.17    -21.49  ``u_unpack.s2_fmt``                     ``u_checker.s3_a_high_r9[0]``     23     67.1     800.5     8.1      0     23   14
18  -20.12    -24.50  ``u_round.s10_fmt``                     ``u_checker.s11_high_r9[1]``      21     89.2     792.9     8.5      0     21   33
19  -19.46    -19.54  ``u_round.s9_drop_mask[19]``            ``u_round.s10_chk_drop_r9[1]``    26     92.2     774.2     5.8      17    9    7
20  -19.20    -21.84  ``u_regfile.decode_even_trailing[16]``  ``u_regfile.store_even_r9[0]``    20     83.5     788.8     2.9      2     18   7
==  ========  ======  ======================================  ================================  =====  =======  ========  =======  ====  ===  ======

Wire is 2 to 11 ps of each path. The paths are 19 to 26 cells deep, and 11 of the 20 have at most 5 SLVT cells. Row 20
is the one path that the router starts elsewhere (``u_regfile.decode_even_trailing[16]``, where sign-off's table names
``decode_odd_trailing[13]``).

The first flow run at the new period
------------------------------------

``r20-1`` meets setup in ``q-r20-1-1080``, whose other checks were not run::

   PASS  slack        36 of 36 items passed, 325 s
   PASS  power        4 of 4 items passed, 1499 s
   figures: power_mw=24.222 period_ns=0.92593 setup_slack_ns=0.034885 hold_slack_ns=0.009957 timed_endpoints=32948 exceptions=1 excepted_endpoints=0
   SIGNOFF PARTIAL dfu_1080 (not signed off): 9 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, rebuilt, levels, goals, faults, record

The setup slack of +34.88 ps and the hold slack of +9.96 ps at FF both clear release 2.0's margins of 20 ps and 8 ps,
which the goals check holds; that check was not run here.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at 1.08 GHz
     - Release 1.3 (``measure-1.3-1080``, ``pw-r13d``)
     - ``r20-1`` (``q-r20-1-1080``, ``pw-r20-1``)
   * - Setup at SS, worst and TNS
     - -42.25 ps, -1.286 ns
     - +34.88 ps, 0
   * - Failing setup endpoints, under 30 ps
     - 112, 292
     - 0, 0
   * - Hold at FF
     - +9.44 ps
     - +9.96 ps
   * - SLVT cells
     - 2.73% (1,126)
     - 15.14% (6,284)
   * - Hold cells
     - 775
     - 799
   * - Power breakdown, typical, workload
     - 24.1781 mW (leakage 0.5884)
     - 24.3697 mW (leakage 0.6278)
   * - Sign-off's power figure
     - not run
     - 24.222 mW

``make path-classes`` on it gives a worst setup slack of +34.88 ps at SS (``u_align.s4_dropped[17]`` to
``u_bcd_add.s5_drop_r9[0]``), no failing endpoint and none under the 30 ps aim, so the tables of failing and
near-failing endpoints are empty. With ``PATH_CLASSES_MARGIN=60`` the closest 33 endpoints are 12 residue sums (worst
+34.88 ps), 19 unit to unit (+46.99 ps) and 2 stage to stage (+53.71 ps), none of them a port or macro path.

==  ========  ======  ====================================  ===================================  =====  =======  ========  =======  ====  ===  ======
#   Sign-off  Router  Start                                 End                                  Cells  Clock-Q  Cells ps  Wire ps  SLVT  LVT  Fanout
==  ========  ======  ====================================  ===================================  =====  =======  ========  =======  ====  ===  ======
1   34.88     34.50   ``u_align.s4_dropped[17]``            ``u_bcd_add.s5_drop_r9[0]``          32     60.7     756.3     2.5      32    0    8
2   39.22     34.43   ``u_align.s4_dropped[17]``            ``u_bcd_add.s5_drop_r9[1]``          30     60.7     748.8     2.6      30    0    4
3   46.99     46.51   ``u_align.s4_right[8]``               ``u_bcd_add.s5_sum_low[140]``        27     59.4     736.5     4.2      25    2    7
4   48.48     48.01   ``u_align.s4_right[8]``               ``u_bcd_add.s5_sum_low[143]``        27     59.4     735.1     4.2      25    2    7
5   48.89     48.02   ``u_bcd_add.s8_pref_exp[0]``          ``u_round.s9_drop_mask[5]``          26     56.0     751.7     4.8      25    1    17
6   49.59     49.51   ``u_mul_tree.s6_carry_row[2]``        ``u_mul_final.s7_low_digits[62]``    26     75.5     727.2     3.4      22    4    6
7   50.83     50.47   ``u_align.s4_right[8]``               ``u_bcd_add.s5_sum_high[143]``       27     59.4     738.1     4.2      27    0    6
8   51.02     50.66   ``u_align.s4_right[8]``               ``u_bcd_add.s5_sum_high[140]``       27     59.4     737.9     4.1      27    0    6
9   52.56     46.84   ``u_align.s4_dropped[17]``            ``u_bcd_add.s5_drop_r9[2]``          30     60.7     742.1     2.8      30    0    8
10  52.64     52.56   ``u_mul_tree.s6_carry_row[2]``        ``u_mul_final.s7_low_digits[51]``    27     75.5     718.1     3.0      18    9    4
11  52.86     52.78   ``u_align.s4_dropped[17]``            ``u_bcd_add.s5_drop_r9[3]``          28     60.7     737.0     2.9      26    2    7
12  53.13     52.57   ``u_unpack.s2_b_coef_low[0]``         ``u_align.s3_left_shift[5]``         29     72.0     718.4     4.5      28    1    32
13  53.13     53.03   ``u_round.s9_window[120]``            ``u_round.s10_chk_drop_r9[3]``       25     83.3     722.3     2.9      24    1    6
14  53.48     52.09   ``u_regfile.decode_odd_leading[0]``   ``u_regfile.store_odd_r9[0]``        20     83.7     714.1     2.7      9     11   7
15  53.71     52.07   ``u_mul_final.s7_middle_carry``       ``u_mul_final.s8_mul_prod[126]``     23     71.8     730.6     2.2      21    2    5
16  55.21     55.05   ``u_align.s4_right[8]``               ``u_bcd_add.s5_sum_high[142]``       27     59.4     727.0     4.3      27    0    6
17  55.26     54.50   ``u_unpack.s2_b_coef_low[0]``         ``u_align.s3_right_shift_full[11]``  30     72.0     716.4     4.7      29    1    32
18  55.46     54.24   ``u_checker.g_carry[8].residues[9]``  ``u_checker.s9_window_r9[0]``        25     91.3     699.6     1.9      13    12   10
19  55.47     55.15   ``u_mul_tree.s6_carry_row[2]``        ``u_mul_final.s7_low_digits[63]``    26     75.5     728.0     3.3      23    3    6
20  55.59     54.57   ``u_mul_final.s7_middle_carry``       ``u_mul_final.s8_mul_prod[119]``     24     71.8     735.3     2.4      15    9    4
==  ========  ======  ====================================  ===================================  =====  =======  ========  =======  ====  ===  ======

The flow's repairs reached this on the same netlist. ``scripts/slvt_share.py`` on the final DEFs counts 15.14% SLVT
cells in ``r20-1`` (6,284 of 41,506 standard cells, limit 35%) against 2.73% in release 1.3's layout (1,126 of
41,225). Five of release 1.3's worst endpoints, from each failing class, gained 67 to 116 ps in sign-off's tables::

   measure-1.3-1080   -42.25 u_checker.s11_high_r9[3]$_DFF_P_/D <- u_round.s10_fmt$_DFF_P_/QN
   q-r20-1-1080        68.54 u_checker.s11_high_r9[3]$_DFF_P_/D <- u_round.s10_coef_high[29]$_DFF_P_/QN
   measure-1.3-1080   -27.51 u_bcd_add.s5_drop_r9[1]$_DFF_P_/D <- u_align.s4_dropped[87]$_DFF_P_/QN
   q-r20-1-1080        39.22 u_bcd_add.s5_drop_r9[1]$_DFF_P_/D <- u_align.s4_dropped[17]$_DFF_P_/QN
   measure-1.3-1080   -24.80 u_bcd_add.s5_sum_high[115]$_DFF_P_/D <- u_align.s4_left[0]$_DFF_P_/QN
   q-r20-1-1080        91.61 u_bcd_add.s5_sum_high[115]$_DFF_P_/D <- u_align.s4_right[8]$_DFF_P_/QN
   measure-1.3-1080   -20.73 u_round.s10_exp[13]$_DFF_P_/D <- u_round.s9_right_shift[4]$_DFF_P_/QN
   q-r20-1-1080        68.33 u_round.s10_exp[13]$_DFF_P_/D <- u_round.s9_right_shift[4]$_DFF_P_/QN
   measure-1.3-1080   -21.14 u_mul_final.s8_mul_prod[127]$_DFF_P_/D <- u_mul_final.s7_middle_carry$_DFF_P_/QN
   q-r20-1-1080        65.23 u_mul_final.s8_mul_prod[127]$_DFF_P_/D <- u_mul_final.s7_middle_carry$_DFF_P_/QN

Power at 1.08 GHz
-----------------

``make power-breakdown`` at ``GRADE=1080`` runs the bench's workload on each layout's final netlist at 0.925926 ns
(4,191 results in 4,270 cycles, BENCH PASS on both) and analyses power at the typical corner in mode func, with each
register file macro at 2.25 mW beside its timing view. Internal, switching and the macros' added power are together
as dynamic power, and leakage stands apart.

=================================  ==========  ==========  ==========  ==========
Group (mW)                         1.3 dyn.    1.3 leak.   r20-1 dyn.  r20-1 leak.
=================================  ==========  ==========  ==========  ==========
clock gates                        0.2784      0.0057      0.2664      0.0049
clock root path                    0.0446      0.0002      0.0515      0.0003
clock tree buffers and inverters   1.2625      0.0120      1.2172      0.0116
clock wire                         1.9369      0.0000      1.9274      0.0000
register clock pins                4.2708      0.0000      4.3532      0.0000
registers apart from their clock   1.9867      0.0182      1.9778      0.0186
combinational logic                4.5254      0.0365      4.6008      0.0766
hold cells                         0.1961      0.0002      0.2610      0.0003
macros                             9.0882      0.5156      9.0869      0.5156
total                              23.5898     0.5884      23.7419     0.6278
=================================  ==========  ==========  ==========  ==========

Release 1.3's layout draws 24.1781 mW at 1.08 GHz (``pw-r13d``), against 21.5543 mW in the layout's own breakdown at
960 MHz, and ``r20-1`` draws 24.3697 mW (``pw-r20-1``). The flow's SLVT cells doubled the leakage of the combinational
logic (0.0365 to 0.0766 mW) and added 24 hold cells (775 to 799). Sign-off's own power check on ``r20-1``, a separate
analysis, gave 24.222 mW. The power flow ran at the new grade without a change to its scripts.

Levers by path class
--------------------

Residue sums fail in two ways. The checker's residues (``s11_*_r9``, ``s3_*_r9``) are fed by a format bit of high
fanout (``u_round.s10_fmt`` drives 33 loads itself, ``u_unpack.s2_fmt`` a buffer tree with up to 14 loads a net)
through 21 to 24 cells with at most 4 SLVT. That is
SLVT and sizing in the flow, which ``r20-1`` did, and duplicating the format bit is not needed at this period. The
residue sum ``u_bcd_add.s5_drop_r9``, from ``u_align.s4_dropped``, is different: it was 21 of 25 SLVT in release 1.3,
and in ``r20-1`` every cell is SLVT on three of its four paths (30 to 32 cells) and 26 of 28 on the fourth. The worst
of them runs through 17 full adders in series (FAx1 sum and carry outputs), and it is still the block's worst endpoint
at +34.88 ps, 4.88 ps over the aim. Its lever is restructuring the residue sum, for example into a tree. Useful skew
could serve it too: in ``r20-1`` the clock reaches the launching ``u_align.s4_dropped[17]`` at 216.4 ps and the
capturing ``s5_drop_r9`` registers at 179.5 ps (derates included, 12.2 ps of it given back as reconvergence
pessimism), and the one path from ``s5_drop_r9`` in sign-off's table, to ``u_bcd_add.s6_drop_r9[2]``, has +735.4 ps.
The other paths from those registers were not timed.

Unit-to-unit paths are mostly stage 4 into stage 5 (``u_align.s4_left[*]`` to ``u_bcd_add.s5_sum_high``) and stage 2
into stage 3 (``u_unpack`` to ``u_align``), in the table with 8 to 19 SLVT of 25 or 26 cells, fanouts up to 7 and 5 to
6 ps of wire. They need SLVT and sizing in the flow, which closed them in ``r20-1`` (``s5_sum_high[115]`` at +91.61
ps). The class now leads at ``u_bcd_add.s5_sum_low[140]`` with +46.99 ps and 25 of 27 cells SLVT, so a shorter period
would call for moving logic between stages 4 and 5.

Stage-to-stage paths are ``u_round.s9_right_shift[4]`` (62 loads, the largest fanout in the table) into stage 10 and
the carry of ``u_mul_final`` from stage 7 to stage 8. The first is a high-fanout stage bit whose lever is
duplication, but SLVT and sizing took both to +65 ps and more in ``r20-1``, so neither needs more at 1.08 GHz.

Port and macro paths do not fail, nor stand under 60 ps, in either run, and wire is at most 11 ps of any path in
both tables, so no macro move is called for.

Router against sign-off
-----------------------

The router's worst setup slack is -43.55 ps on release 1.3's layout against sign-off's -42.25 ps, and +34.43 ps on
``r20-1`` against +34.88 ps: within 1.3 ps, as expected. On single paths it reads up to 5.72 ps lower in the tables
(rows 3 and 18 above, row 9 below) and 10.45 ps lower on ``u_mul_tree.g_s4_row[1].bank[23]`` of ``r20-1``, outside
them, and its TNS on release 1.3's layout is -1.540 ns against -1.286 ns. The open timer, given the same libraries,
parasitics and constraints on sign-off's copy of release 1.3's layout, gave sign-off's -42.25 ps and -1.286 ns
exactly, so the gap is the router's delay calculation (for example 54.09 ps against 48.72 ps through the OA33x2 on row
3, from pin A3). The slack figures of this record are therefore sign-off's, and the router's paths serve for their
cells, wire and threshold mix.

Not covered
-----------

Only setup in mode func at SS was sorted by class. Hold (+9.4 ps at FF on release 1.3's layout) and the TT and FF
corners were not, and the 960 MHz sign-off of ``r20-1`` was not read. No power goal is set for the 1.08 GHz grade in
its sign-off configuration on this branch, so the power figures are measured and not judged.
