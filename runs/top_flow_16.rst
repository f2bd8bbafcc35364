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

4 Sign-off on T18's routed database
===================================

To see every class that sign-off judges before the ECO stage's repair
ends, T18's routed database was run through the final stage and the
whole sign-off in a folder of its own at ``bb14ec4`` (probe S1, four
threads, outside make): ``flow/top_final.tcl`` on a copy of
``5_2_route.odb`` (453 s), ``flow/top_gds.py`` (21 s), then ``signoff run
signoff/tdma.toml -j 4``. The final stage read -41.2 ps at SS (TNS
-545.9 ps) and -6.0 ps of hold at FF, the first extraction's figures
before any repair. The checks that had ended when this was written are
listed below.

============= ========= ==============================================
Check         Verdict   Figures and items
============= ========= ==============================================
lock, size,   pass      --
structure,
design
placement     pass      4 of 4
bench         pass      15 of 15
equiv, rtl    pass      6 of 6 each
coverage      pass      3 of 3
gatesim       pass      24 of 24
power         pass      3 of 3
lvs           pass      7 of 7 (metal traced to the cells' pins)
grid          pass      7 of 7
crossings     pass      2 of 2
parasitics    pass      3 of 3
corners       pass      11 of 11
macros        pass      7 of 7
ir            pass      2 of 2
exceptions,   pass      3, 13, 19 and 20 items
clocks,
constrained,
sdc
routing       pass      6 of 6 (with the filler)
mutants       pass      2 of 2
electrical    open      21 slew misses at SS, worst ``place17320/A``
                        384.6 ps (8 at TT, 7 at FF)
slack         open      setup -41.2 ps at SS (``u_spine.rd_data[480]``
                        into ``u_channel_0``, 36 endpoints), hold -6.9
                        ps at FF (14 endpoints, ``tail_channel`` into
                        ``tail_live`` scan input) and -2.4 ps at TT
                        (``axi_rid[0]`` into ``hit_id[0]``)
============= ========= ==============================================

The open classes are those that the ECO stage repairs (section 1). The
own checks ran on the same copy: ``check-clock`` passed (section 5), and
``flat-timing`` failed on the same hold misses at FF (-6.9 ps, 14
endpoints) and on setup at SS, -60.6 ps on 172 endpoints (TNS -2,833.9
ps), 19.4 ps below the abstract's reading of the same class. Its worst
path runs from ``u_spine.rd_data[480]``, clocked at 561.4 ps, through
six repeaters and the stub into ``u_channel_0``, where five of the
partition's hold buffers and an OA21 lead to
``u_input_buffer.data_q[1][480]``, clocked at 499.6 ps. The ECO stage's
repair works on the abstract's figures with a 10 ps margin, so its result
must also be read flat.

5 Clock on extraction
=====================

``scripts/check_clock.py`` on probe S1's extraction reads T18's clock
across both levels for the first time on extracted wires:

============================= ============= =============
Figure                        SS            FF
============================= ============= =============
top flops                     484.0 to      312.1 to
                              536.5 ps      358.1 ps
partition clock pins          290.4 to      206.8 to
                              341.5 ps      238.5 ps
partition pin to flop         200.3 to      127.0 to
                              241.1 ps      155.0 ps
skew (at most 100 ps)         98.6 ps       81.4 ps
insertion (at most 595 ps)    582.6 ps      393.5 ps
============================= ============= =============

Both pass the specification's limits, and both miss the 85 and 575 ps
that leave the ECO revision its room. The clock pins of ``u_channel_2``,
``u_channel_4``, ``u_channel_5`` and ``u_channel_6`` arrive at 325.6 to
341.5 ps and the other four at 290.4 to 297.8 ps: these are the four
partitions that the balance at global routing delayed by one buffer each,
on wire figures that read group 3 late (590.6 to 614.0 ps, where the
extraction puts the top's latest flop at 536.5 ps). Without those four
buffers the latest partition flop would sit near 297.8 + 241.1 = 538.9
ps, so skew would be about 55 ps and insertion about 539 ps.

The same extraction gives the worst slack at each partition's pins
(SS setup, FF hold, ps), which bounds what taking the buffers out would
cost:

============= ========= ========== ========== ==========
Partition     Setup in  Setup out  Hold in    Hold out
============= ========= ========== ========== ==========
u_channel_0   -41.2     +278.6     +49.4      +60.9
u_channel_1   -16.9     +322.2     +61.0      +43.3
u_channel_2   +25.9     +325.0     +52.2      +51.8
u_channel_3   +105.1    +261.1     +54.6      +43.3
u_channel_4   +92.0     +61.6      +41.3      +65.3
u_channel_5   +84.3     +13.3      +31.4      +67.7
u_channel_6   +37.1     +29.0      +50.4      +50.0
u_channel_7   -9.8      +4.2       +76.2      +53.8
============= ========= ========== ========== ==========

Probe P1 took the four delay buffers of ``u_channel_2``, ``_4``, ``_5``
and ``_6`` out of that database in a session of its own, connected each
partition's clock pin to the trunk net that had driven its buffer, and
timed it on the same SPEF, in which those four trunk nets still end at
the buffers' places. The worst slack at the partitions' pins then reads
as below (ps). The other four partitions' figures move by at most 9.0
ps (``u_channel_3``'s hold out, from +43.3 to +52.3 ps, on paths into
the partitions whose clocks moved), and ``u_channel_0``'s setup in reads
-42.1 ps (``scripts/probes/partition_delay.tcl`` with
``PROBE_UNDELAY="2 4 5 6"``).

============= ========= ========== ========== ==========
Partition     Setup in  Setup out  Hold in    Hold out
============= ========= ========== ========== ==========
u_channel_2   -13.0     +357.1     +79.8      +26.9
u_channel_4   +52.8     +105.2     +67.9      +40.5
u_channel_5   +42.7     +59.6      +57.1      +45.1
u_channel_6   -1.7      +72.1      +77.3      +25.8
============= ========= ========== ========== ==========

So the buffers cost the top's skew about 40 ps, and taking them out
costs at most 13 ps of setup into ``u_channel_2``, less than the ECO
stage's repair closes on ``u_channel_0``. The probe changed no routing,
so its figures hold only up to the wires of the four trunk nets.

The ECO stage can take such buffers out before its repair, so that the
trunk nets that drove them are routed again with the repaired nets
(``FLOW_ECO_UNDELAY=1``, off unless set). A buffer goes while its
partition's latest flop, with the timer's derates, is later than the
top's latest. Its procedures were run on probe S1's database and
extraction, where they chose the same four partitions (the top's latest
flop at 576.8 ps, the partitions' from 596.4 to 613.1 ps before and 553.2
to 566.9 ps after).

Trial TW14 ran the ECO stage with the setting on a copy of T18's build
folder (commit ``8ab8567``, 11 threads, ``make build/tdma/5_3_eco.odb``).
The stage took the same four buffers out after its threshold voltage
swaps. Its setup repair started from -13.0 ps on ``u_channel_2/rd_valid``
(150 endpoints under the 10 ps margin) and ended at the same -4.2 ps on
``axi_arvalid`` as T18's, with 255 cells resized against 185, and its
hold repair inserted 398 buffers against 347. It routes 1,048 nets again
(T18: 917) and 515 cells are new, resized or moved (T18: 455). Its first
routing attempt stopped on DRT-1231 at the same pin, and the second read
2,376 violations at 30% of its first pass (T18: 1,840) when the work
stopped, so no extraction of it exists. ``make`` now sets the setting
(``TOP_ECO_UNDELAY``), because without it T18's skew of 98.6 ps keeps
1.4 ps to the specification's limit.

Trial TW13 (commit ``2d99081``, kept in the history by a merge that takes
none of it; T18's tree stage, 11 threads, ``make build/tdma/5_1_grt.odb``)
made the balance at global routing on the kit's layer figures and the
repair on the fitted ones. The balance then put group 3 at 513.2 to
533.4 ps and delayed ``u_channel_4`` to ``u_channel_7`` by one buffer
each (skew 86.8 ps, insertion 555.3 ps on the kit's figures; 94.7 and
623.0 ps on the fitted ones), and the stage read -2.8 ps at SS with no
overflow. The kit's figures read the partitions' pins about 25 ps earlier
than the extraction does, relative to the top's groups, so the balance
still delays four partitions, and the trial was not taken.

6 Not ended
===========

Probe S1's ``drc`` check had run 223 windows of the deck in 41 minutes at
four threads when the work stopped, so its verdict, and those of
``levels``, ``goals``, ``faults`` and ``record``, are not known. The
markers of those windows hold classes that the channel's passing run
(CS14) does not hold, among them ``M6.W.5`` (minimum horizontal width of
M6, 44 nm) at five places such as x = 466.192 to 466.234 um, y = 18.8 um,
and ``M4.W.5``, ``M2.A.1``, ``V6.M7.AUX.2`` and ``V7.M8.AUX.2``. Whether
the command counts them as beyond a stock block's classes is its own
decision, which this probe did not reach.

T18's lane itself was stopped in the first pass of its ECO routing's
second attempt (pass 0 read 6,853 violations, as before), so that its
threads could run trial TW13; it could not have ended the stage, the
final stage and sign-off within the session.
