.. ===========================================================================
.. top_flow_15.rst : clean rebuild, completion block, routing band
.. ===========================================================================

==================================================================
Top flow 15: a rebuild from an empty folder and the routing band
==================================================================

``make signoff`` was started from an empty build folder on commit
``2812071`` and restarted on ``b6056c1`` once the completion arbiter of
section 2 had been merged, before the top had passed its floorplan. The
channel's stages were taken from the first start, whose content stamps
they kept. The channel lane (F10) rebuilt the signed-off channel and
passed sign-off again. The top lane (T17) stopped in its first global
route on the router's maze errors, as trials TW8 and TW9 had. This record
finds the cause of those errors, gives the fix, and lists the run that
followed (T18).

1 Channel lane
==============

The channel was built to GDS in 2,962 s at 8 threads and signed off in
1,043 s at ``-j 4``. The figures equal those of run F9, as the RTL, the
scripts and the thread count are the same.

============================ ================ ================
Figure                       F9 (channel      F10 (this run)
                             flow 9)
============================ ================ ================
setup at SS, extracted (ps)  +21.3            +21.3
hold at FF, extracted (ps)   +7.8             +7.8
cells                        42,165           42,165
utilization (%)              48.9             48.9
sign-off                     SIGNOFF PASS     SIGNOFF PASS, 29 checks (CS11)
============================ ================ ================

The channel's own checks in the same run (floorplan and scan targets, scan
flush, four-state simulation) passed. CS11's verdict line reads::

    SIGNOFF PASS tdma_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Completion arbiter
====================

On run T16's first extraction the completion arbiter's select missed setup
by 85.4 ps (``u_complete.winner_last`` to ``u_complete.cpl_tag``, top flow
14). Commit ``e36925f`` gives the search its pointer as a mask of the slots
at or after it, with one mask for the last grant and one for the last
winner chosen by ``granted_last`` at the search's input, a one-hot winner
and an AND-OR payload select. Synthesized alone, the longest register path
into ``cpl_tag`` went from 20 to 14 levels, and from 1,053 to 512 ps
mapped to LVT at SS without wires.

The old search indexed the slots with ``3'(int'(grant_after) + step)``,
which the language standard makes a signed 3-bit value, so that slots 4 to
7 read out of range. Synthesis and Verilator resolve the select as
intended, while Icarus Verilog and the equivalence script's reading follow
the standard. ``scripts/equiv_rtl.sh`` against ``3303d47`` therefore leaves
17 cells unproven in its default reading, and proves all 17,388 with
``EQUIV_MUX_UNDEF=1``, which reads undefined selects as synthesis does
(commit ``502d109``). A planted fault in the new winner search fails that
reading by 16 cells. The bench passes 15 of 15 runs and coverage passes
on ``b6056c1``.

In T17's placement the arbiter's state sat at x = 385 um, its slot
registers from x = 22 to 738 um, near their channels, and the output
register at 20 um, so the select ran out to the far slots and back: the
worst path at placement was ``granted_last`` to ``cpl_tag[2]`` at -163.7
ps, and -144.8 ps at the tree stage. Commit ``9ec5bc0`` fixes the slots
and the arbiter's state (109 flops) as one block at 28% of the core's
width, about 740 um from u_channel_7's pins and 300 um from the output
register. Trial TW11 (``make build/tdma/4_cts.odb TOP_THREADS=4``, branch
``trial-completion-place``) read the figures below.

=============================== ============== ==============
Figure                          T17            TW11
                                ``b6056c1``    ``9ec5bc0``
=============================== ============== ==============
threads                         11             4
placement setup (ps), TNS       -163.7, -779.6 -0.3, -0.3
tree stage setup (ps), TNS      -144.8, -881.0 -20.4, -32.0
completion's worst path, tree   -144.8         +19.3
stage (ps)
hold at FF, lite latency (ps)   +7.8           +7.9
skew, insertion (ps)            54.6, 563.8    55.0, 564.2
=============================== ============== ==============

TW11's worst tree-stage paths are the side bus into u_channel_6 and
u_channel_7 (-20.4 and -11.6 ps). The read tracker's registers hang on
tap 3 as one cluster in both runs (commit ``eccbe04``), and no issue
decision path is among the worst.

3 The router's maze errors
==========================

T17's first global route stopped four times, as TW8 and TW9 had::

    [ERROR GRT-0183] Net net15366: heap underflow during 3D maze routing.
    grt: route attempt 1 stopped on GRT-0183 at net15366, which keeps the signal layers from now on
    [ERROR GRT-0171] Invalid index for position (1112, 58).

TW11 stopped in the same way at cells (859, 52) and (854, 58). Probes ran
the stage's first route alone on a copy of T17's tree stage at 4 and 11
threads, with a change before the route (``scripts/probes``:
``grt_first_route.py`` cuts the stage after its first route, and
``unmark_long_nets.tcl``, ``no_tree_rules.tcl``, ``band_rows.tcl`` and
``read_data_rows.tcl`` make the changes):

===================================== ============================ =========
Probe                                 Change                       Result
===================================== ============================ =========
none                                  --                           GRT-0183
                                                                   at
                                                                   net15366
unmark                                every long net keeps the     GRT-0183
                                      signal layers                at
                                                                   net15968
tree rules                            the tree builder's 20 rules  GRT-0183
                                      taken off                    at
                                                                   net16574
no maze                               ``-congestion_iterations 0`` routed,
                                                                   overflow
                                                                   left
band 5 um                             rows and taps removed within GRT-0183
                                      5 um of the partitions       at
                                                                   net15365
band 7 um                             the same within 7 um         routed, 0
                                                                   overflow
read data rows                        each rd_data bit's repeaters routed, 0
                                      and stubs in one of 16 rows  overflow
                                      below the partitions
===================================== ============================ =========

The router's 3D maze moves a wire only along an edge with a free track, so
it stops when the region around a net has none left. Every net it stopped
on was a hop of ``rd_data`` or ``rd_err`` into partition 3 or 4, with its
pins in the rows right under the partitions. The route without the maze
shows why: of its 82,672 overflow in the congestion map, 53,162 lies in
the horizontal edges from 32 to 34 um, where one cell row offers 29 tracks
and carried up to 61. The route's guides there hold (``band_nets.py``) 203,485 um of
``rd_data`` on 2,096 nets, against 17,060 um of ``desc_word``, the next.
The repeaters of the 512-bit read data bus, which feeds every partition
from its south edge, settled in the top rows of the strip under the
partitions' pins, and the partitions above offer no horizontal track.

Commit ``bb14ec4`` removes the rows and taps within 7 um of the partitions'
south edge in the grid stage, and puts each stub in the top row left below
its pin. The read data rows of the last probe are kept in reserve.

4 Further changes in the run
============================

* The read tracker's registers as one cluster on tap 3 (``eccbe04``), so
  that the issue decision no longer crosses the trunk's first split (TW7:
  131.5 ps between launch and capture clocks).
* The global routing stage's sizing rounds size to a 60 ps margin of their
  own (``3303d47``), since T16's first extraction read the same classes
  60 to 80 ps below the stage's estimate.

5 Run T18
=========

``make signoff`` on ``bb14ec4`` started at 22:53, with the channel's
stages kept and the channel's sign-off run again (CS12, SIGNOFF PASS, 29
checks, 1,048 s). The top's grid stage removed 74 row segments and 585
taps. Its first route needed two extra passes and ended with no overflow,
and the global routing stage took 1,865 s (T16: 3,713 s).

=============================== ============== ============== ==============
Figure                          T16            TW7            T18
                                ``8d883b9``    ``9984d67``    ``bb14ec4``
=============================== ============== ============== ==============
placement setup (ps), TNS       -3.6, -11.1    -42.5, -42.5   0.0, 0
tree stage setup (ps), TNS      -6.1, --       -33.0, -122.3  -10.2, -10.2
tree stage skew, insertion (ps) 54.8, 564.3    55.0, 564.2    54.8, 564.0
global routing setup (ps), TNS  -93.7,         -94.3,         0.0, 0
                                -13,406.6      -9,387.9
hold at FF, lite latency (ps)   +7.1           -40.1          -8.8 (TNS
                                                              -44.4)
skew, insertion at global       82.2, 607.1    57.5, 578.6    90.1, 617.7
routing (ps)
standard cells                  48,159         47,611         48,271
SLVT share                      6.7%           4.4%           8.9%
=============================== ============== ============== ==============

The stage's worst setup path is ``u_id_table.head_valid[0]`` into the AR
entries (+6.6 ps, 16 levels), then ``rd_data`` into ``u_channel_0`` (+9.8
ps). The sizing rounds' own lines read -126.2 and -128.7 ps, timed
without ``lite_clk``'s latency, which the stage's report applies.

The balance on global routing puts the tracker's group, now 2,845 flops
on tap 3, latest before the balance (590.6 to 614.0 ps), and the balance
delays the partitions and the other groups to it, so skew (90.1 ps) and
insertion (617.7 ps) read above the 85 and 575 ps that the specification
asks on extraction.

Trial TW12 (commit ``c14bc5d``, kept in the history by a merge that
takes none of it) ran T18's tree and global routing stages again on its
placement at 11 threads, with the tracker's registers east of their
median x on a second group root on tap 3 (1,625 and 1,220 flops). Its global routing read 0.0 ps (worst path +9.3 ps), hold -7.9 ps,
and skew 87.5 ps and insertion 622.0 ps: group 3 still came latest
before the balance (603.8 to 619.2 ps), so the group's size is not what
makes it late, and the split was not taken. On the stage's wire figures
every group's tree reads about 85 ps later than at the tree stage and
the partitions' paths about 16 ps later, so the balance delays four
partitions by about 42 ps. Run T14's sign-off read a mean ``clk`` arrival
of 515.8 ps and clock skew of 47.3 ps on its extraction, where its global
routing had read skew and insertion higher, so the extraction decides.

.. image:: top_flow_15_place.png
   :width: 100%

T18's placement is drawn above (``flow/top_image.tcl`` on its
``3_3_place.odb``, reduced to 64 colours), with the partitions along the
north edge and the strip's cells in red. The dark band under the
partitions is the routing band with no rows, the completion block stands
at 28% of the width, and the read tracker and the ID table fill the
middle of the strip.

``scripts/eco_room.py`` on the stage's database reads 1,127 of the 1,907
signal tracks (59.1%) at the worst cut east of the centre (x = 587.7 um),
1,425 (74.7%) with the read bus moved there in pin order, against the
plan's 60%. The east third has 638,601 free sites (9.1% taken), 10.3%
after the ECO's 1,200 buffers.

6 T18's detailed routing
========================

T18's detailed routing started at 23:38 at 11 threads. The violations
after each pass are listed below beside T14's and T16's (top flow 13).

===== ========= ========= =========
Pass  T14       T16       T18
===== ========= ========= =========
0     41,891    60,480    47,933
1     12,321    18,518    8,219
2     11,570    17,410    6,965
3     2,442     5,809     843
4     1,048     3,444     207
5     531       2,569     89
6     346       1,963     58
7     259       1,687     52
8     185       1,500     52
9     132       1,316     1
10    39        991       1
11    20        589       0
===== ========= ========= =========

The stage ended with no routing violation and no antenna violation after
twelve passes, in 8,391 s with pin access (T14: 5,264 s, T16: 16,383 s).
Passes 0 to 2 took about 27, 33 and 20 minutes, and the passes from the
fourth on about 4 to 5 minutes each. The 89 violations that the stage
wrote after pass 5 (``route_drc.rpt-5.rpt``) lie mostly in the ID table at
x = 500 to 550 um on M2 to M4 (59), many of them spacing to the supply
rails and straps, and at the west end near x = 150 um (16). With the
density of 0.50 and the routing band, the table's violations after pass
5 fell from T16's 2,569 to 89.

7 T18's first extraction
========================

The ECO stage extracted the routed top at 01:52 and read, with
``lite_clk``'s latency applied::

    eco: extracted setup -41.2 ps, hold -14.3 ps, 21 slew and capacitance misses
    eco: after threshold voltage swaps setup -0.3 ps, hold -14.3 ps, 20 slew and capacitance misses
    eco: routes 917 nets again, 455 cells new, resized or moved, 58 cells swapped in threshold voltage in place

The stage's round report (``eco_round_1_worst_paths.rpt``) is read
without ``lite_clk``'s latency, and its five worst lines are paths from
``power_on_rst_n_reg`` into the register file's ``ctrl_field`` flops in
the ``lite_clk`` domain (-138.4 to -121.2 ps), which the stage's own
reading, with the latency, does not show. The worst paths of that reading
are listed below.

================================================== ========= =========
Path (start to worst endpoint)                     Slack     Levels
                                                   (ps)
================================================== ========= =========
``u_spine.rd_data`` into ``u_channel_0/rd_data``   -41.2     7
``u_id_table.head_valid[0]`` into ``ar_entry``     -18.8     16
``u_id_table.head_valid[0]`` into ``pend_hot``     -17.1     14
``u_spine.route_id`` into ``u_channel_1/rd_valid`` -16.9     13
================================================== ========= =========

Against T16's first extraction (-172.0 ps at SS, -92.5 ps after the SLVT
swaps, TNS -115,831.5 ps) every class of top flow 14 has left the worst
paths, and the read data bus into the far west partition is the worst.
The slew misses are repeaters of the long buses and one stub (up to 384.6
ps against 320 ps). After the 260 swaps setup stood at -0.3 ps, so the
stage went on to size, repair hold and slew, and route 917 nets again.
Its first routing attempt stopped on DRT-1231
(``u_complete.slot_status[4]_reg/SE`` without an access point), and the
stage's retry cleared those nets and started a second attempt, which was
halfway through its first pass (4,130 violations) when the work stopped.
T18 therefore has no final stage, second extraction or sign-off yet, and
the skew and insertion across the hierarchy on extraction are not yet
read.
