.. ===========================================================================
.. top_flow_16.rst : run T18's ECO stage and its routing markers
.. ===========================================================================

=================================================================
Top flow 16: run T18's ECO stage and the markers it leaves
=================================================================

Run T18 (``make signoff`` on ``bb14ec4``, 11 threads) was resumed from
its content stamps on the build folder of the run before, which the
machine had kept. The channel's stages were kept, its sign-off ran again
at each start (CS13 and CS14, SIGNOFF PASS with 29 checks, 1,116 s and
1,354 s), and the top lane started its ECO stage
again from the routed database, since the stage writes no database
between its routing attempts.

1 ECO stage
===========

The stage's extraction, threshold voltage swaps and repair gave the
figures of the run before to the picosecond, so the stage repeats
exactly at 11 threads::

    eco: extracted setup -41.2 ps, hold -14.3 ps, 21 slew and capacitance misses
    eco: after threshold voltage swaps setup -0.3 ps, hold -14.3 ps, 20 slew and capacitance misses
    eco: routes 917 nets again, 455 cells new, resized or moved, 58 cells swapped in threshold voltage in place
    eco: attempt 1: DRT-1231 on u_complete.slot_status\[4\]_reg/SE

The repair resized 185 cells for setup (to -4.2 ps with its 10 ps
margin, 31 endpoints left under the margin), inserted 9 buffers on 16
slew misses and 347 hold buffers (hold to +2.0 ps on the extraction).
The first routing attempt stopped on DRT-1231 at its first pass, and the
second started from the attempt's database with the four nets of that
flop cleared. The violations after each pass of the second attempt were:

=========== ====================================================
Passes      Violations
=========== ====================================================
0 to 4      6,853, 525, 334, 74, 50
5 to 9      22, 21, 18, 18, 13
10 to 14    11, 11, 11, 11, 11
15 to 19    11, 11, 11, 33, 12
=========== ====================================================

The router process of this attempt was stopped in its last pass, at
05:47, by a command meant to stop the router of rehearsal 4 (``runs/
eco_rehearsal_4.rst``), whose pattern also matched the stage's own
router, so the attempt wrote no database. The lane was started again at
05:48 and repeated the stage, whose first attempt again stopped on the
same pin. The channel's floorplan and scan target check passed in the
interrupted run's own checks (``check-targets-channel``, 9 s).

2 Markers left by the ECO routing
=================================

The 11 markers after pass 15 (``eco_drc.rpt-15.rpt``) are on three nets,
all on M6:

======================== ========================== ===================
Net                      Markers                    Place (um)
======================== ========================== ===================
``net15475``             2 Min Width, 3 Rect Only   (448.43, 18.46 to
(``sig_3w3s``)                                      18.56)
``clk_trunk_wee_net``    3 Rect Only                (505.51 to 505.57,
(``clk_trunk_3w3s``)                                19.36 to 19.46)
``clk_trunk_eee_net``    3 Rect Only                (1,018.61 to
(``clk_trunk_3w3s``)                                1,018.67, 25.89 to
                                                    25.98)
======================== ========================== ===================

The router's checker (``drt::check_drc`` in a session of its own, 4
threads) reads the five markers of ``net15475`` on T18's routed database
before the ECO stage as well. There the net's 3-width M6 wire ends at x =
448.428 um beside a VIA56 whose M6 enclosure reaches x = 448.454 um,
where the net jogs through M5 to its next M6 wire. The trunk's markers
are not in the routed database and come from the ECO routing. The checker
run on the whole die also reports 949 other markers, most of them corner
spacing and end-of-line keep-out at its tiles' edges, which the sign-off
command leaves out.

The sign-off command's routing check was run on a copy of T18's routed
database (``5_2_route.odb`` in the place of ``6_final.odb``, in a folder
of its own at ``bb14ec4``, ``signoff run signoff/tdma.toml --only
routing -j 4``)::

    PASS  routing      6 of 6 items passed, 443 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

so the routed base passes its rules item with 0 violations, while the
router's own count in a new session holds the five markers of
``net15475``. Whether the trunk's markers of the ECO routing pass the
check is not known until the ECO stage writes its database.

3 Hold buffers
==============

``scripts/hold_buffers.py`` counts 4,793 hold buffers in T18's routed
database (TM: 5,266), before the ECO stage's 347. Their places by
source and sinks are listed below.

================================ ============================ =========
Source                           Sinks                        Buffers
================================ ============================ =========
port ``axi_rdata``               logic (R port register)      1,874
logic                            register data inputs         1,688
register                         scan inputs                  569
port ``desc_data``               logic                        324
logic                            logic                        173
register                         logic                        85
other ports and paths            --                           80
================================ ============================ =========

The read data inputs keep the largest share, because the port budgets
count from the mean clock arrival while the R port register is clocked
later (README, section 3.3).
