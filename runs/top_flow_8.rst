.. ===========================================================================
.. top_flow_8.rst : the top's closing global route and run T11
.. ===========================================================================

=======================================================
Top flow 8: a whole closing global route, and run T11
=======================================================

Run T10 (top flow 7) left the top at -123.7 ps on global routing and
-164.1 ps on its first extraction, with hops of the side bus and the
descriptor bus on M2 and 120 Rect Only violations on the clock trunk.
This record gives the cause found on trial S1's database, the trial that
checked the fix (R1), and run T11, the top lane of ``make signoff`` on
commit ``f047807`` (``make signoff-lane-top``, which kept T10's
placement and tree stages, since their inputs had not changed, and ran
again from global routing).

1 Repaired hops back on M2
==========================

Trial S1 of top flow 7 gave each partition input on a net over 60 um a
stub buffer, so that the long nets have no partition pin and may take
the clock layers (M4 to M7). Its worst path, ``desc_word[8]`` from the
dispatcher into ``u_channel_7`` (-202.0 ps), was traced hop by hop on its
global routing database (route guides per layer; an OpenROAD session with
a probe script that is not part of the repository):

=================== ========== ==================================
Net                 Span (um)  Route guides
=================== ========== ==================================
net20352            79         M2 34, M3 34, M4 45 um
net24663            111        M2 108 um
net24662            148        M2 147 um
net24661            148        M6 148 um
net24660            148        M2 103, M6 45 um
net24659            147        M2 108, M4 41 um
net24658            146        M2 139 um
=================== ========== ==================================

The hops named ``net246xx`` are the repeaters that the stage's setup
repair added (``rebuffer*`` cells). The stage marks the long nets before
its closing route, but that route is the incremental one that closes the
repair's window, and it routed the nets the repair had made or changed
on the signal layers, M2 first: of the path's seven hops only one kept
M6. ``channel_enable[6]`` into ``u_channel_6`` showed the same, five hops
on M6 and the last one, which repair had changed, 215 um on M2.

2 Trial R1: a whole closing route
=================================

R1 read S1's database (the same netlist, the repair done), marked the
repaired netlist's long nets (5,999, against 4,871 in the first route),
found pin access again and routed every net once more with the stage's
first-route settings (resistance-aware, the most critical 30% of the
nets, 100 extra passes allowed). The route took 662 s at 6 threads and
ended without overflow. All the hops above ran on M6 and M7 (for example
net20158: M2 215 um before, M6 218 um after), and on the routing
estimate:

=============================== ============= =============
Figure (SS, routing estimate)   S1            R1
=============================== ============= =============
Setup WNS                       -202.0 ps     -16.3 ps
Setup TNS                       -4,340.1 ps   -729.0 ps
Worst endpoint                  ``u_channel_7 ``u_channel_0
                                /desc_word``  /rd_slot[5]``
=============================== ============= =============

R1's hold figure (-142.1 ps at FF) was read without ``lite_clk``'s
one-corner latency and is not comparable with the stage's. The stage
now ends its repair window with ``-end_incremental`` and then routes the
whole design again with the long nets of the repaired netlist marked
(commit ``f047807``).

3 Clock trunk rule
==================

The trunk's rule kept double spacing on M5 to M7 and now has the double
width on M6 and M7 only (commit ``f047807``): the trunk only drops
through M5 to its buffers, and all 120 violations that T10's detailed
routing left were Rect Only on M5 on trunk nets.

4 Run T11
=========

4.1 Global routing
------------------

The stage took about 26 minutes (4,319 stubs, 4,871 long nets in the
first route, clock balance in two rounds, repair, the whole closing route
with 5,995 long nets):

=============================== ============== ==============
Figure                          T10            T11
=============================== ============== ==============
Setup WNS at SS, routing est.   -123.7 ps      -104.4 ps
Setup TNS at SS                 -29,028.5 ps   -39,254.0 ps
Hold at FF (lite_clk at FF)     +10.3 ps       +7.7 ps
Standard cells                  39,162         44,869
Skew, insertion at SS           59.3, 528.3 ps 59.9, 527.9 ps
Slew misses (routing est.)      47 pins        9 pins
Overflow                        0              0
=============================== ============== ==============

The long nets are no longer among the worst paths. The worst are all in
the read tracker's ID table, from ``head_valid[31]`` into ``tail_slot``,
``tail_channel`` and ``head_slot`` (15 levels, -104.4 to -94.9 ps). The
same path, with the same cells in the same places, read +1.5 ps on R1's
database: its data took 1,040.5 ps from the launching clock pin in T11
against 933.9 ps in R1, and its clocks were the same within 7 ps
(launch 524.1 and 517.9 ps, capture 460.1 and 453.9 ps, early and late
derates with 48.2 ps of reconvergence pessimism given back). The
difference is the local nets' routes: ``_11367_`` (AND4x1 out, 16.5 fF
in T11, 11.4 fF in R1) and ``_11368_`` (18.9 and 14.7 fF) ran on M2 to
M5 in T11 and mostly on M4 in R1, and ``_10944_`` on M2 and M3 (26 and
24 um) against M4 (21 um). The closing route orders its critical nets by
the slack of the moment, which the two sessions read on different
parasitics (T11 on the first route's estimate after repair, R1 on S1's
incremental route), so that the tracker's local nets won the upper
layers in R1 and not in T11. The weak gates on those nets (AND4x1 at a
210 ps slew) are left to the ECO stage's sizing on extraction.

4.2 Incremental routes in the ECO stage
---------------------------------------

The ECO stage routes the nets of each round again in an incremental
window. Three probes on T11's global routing database (OpenROAD sessions
with probe scripts that are not part of the repository) moved the
drivers of six two-pin nets of 102 to 146 um, routed on M6 and M7, by
5.4 um inside a window and closed it:

=========================================== ==============================
Long nets' type                             Six nets routed again on
=========================================== ==============================
left as signals                             M2 (102 to 140 um each)
marked before the window and kept marked    M4
marked before the window, unmarked in it    M2
marked inside the window (6,051 nets)       M4; no other net's guides
                                            changed, 273 ms
=========================================== ==============================

A fourth probe moved the drivers of 599 long nets (every tenth) by
5.4 um in one window, all long nets marked, and summed the moved nets'
guides per layer:

=========================================== ==============================
Window's closing route                      Guides of the 599 nets
=========================================== ==============================
marked                                      M4 37,071, M6 24,949, M2 4,091,
                                            M5 1,587 um
marked, clock layers M6 and M7 only         M6 35,003, M4 27,290, M2 3,837
                                            um
marked, ``-resistance_aware``               M6 64,799, M7 3,600, M4 1,339,
                                            M2 0 um
=========================================== ==============================

The incremental route reads a net's type when it routes it, and marking
inside the window makes no net dirty. The ECO stage now marks the long
nets (the global routing stage's rule: over 60 um, no partition pin)
just before the window's end in each round (commit ``22365cb``), and a
cell that changes only its threshold voltage keeps its place and its
nets' wires (commit ``f047807``), since the kit's LVT and SLVT cells of
one size share outline and pins.

4.3 ECO room on T11's global routing
------------------------------------

``scripts/eco_room.py`` on T11's ``5_1_grt.odb``: at the worst cut
(x = 607.098 um) the base uses 835 of 1,889 signal tracks (44.2%; M2
141, M4 277, M6 417 of 441), and with the planned read bus 1,420
(75.2%), against 1,133 at 60%; by the ECO's pin order 1,379 (73.0%) at
x = 765.558 um. The long nets moved from M2 to M6 at the cut, and the
count stayed where T10's was (834). The east third keeps 774,047 free
sites (7.1% taken), and the 1,200 buffers take 8.1%.

4.4 Detailed routing
--------------------

Detailed routing (8 threads) took 130 minutes for its passes, against 80
in T10: 35,743 violations after the first, 10,003 and 10,513 after the
next two, 703 after the ninth, 19 from the seventeenth and 12 at the
end (six shorts, on M2 and M4, and six spacing violations on M3, M4
and M6). No Rect Only violation is left on the trunk, whose M5 now has
the single width. The routed top has 1,085,305 um of wire: 99,967 um on
M2 (T10: 266,090 um), 282,288 um on M4 and 423,020 um on M6 (T10:
243,960 um). The long nets follow their guides: the seven hops of
``desc_word_valid[7]`` into ``u_channel_7`` have 71 to 183 um of M6 each
and at most 37 um of M4 (route guides against wires of
``5_2_route.odb``, per layer).

.. image:: top_flow_8_route.png
   :width: 100%

The routed top of T11 (``5_2_route.odb`` drawn by ``flow/top_image.tcl``
in its layout view, reduced to 64 colours), coloured by routing density:
the long nets fill the band under the partitions, and the spine and
read tracker the middle of the strip.

4.5 First extraction
--------------------

The ECO stage's first extraction of the routed top, before any repair
(lite_clk at SS and FF one corner at a time):

=============================== ============== ==============
Figure                          T10            T11
=============================== ============== ==============
Setup WNS at SS                 -164.1 ps      -307.0 ps
Setup TNS at SS                 -104,361.4 ps  -178,534.2 ps
Hold at FF                      -20.4 ps       -18.0 ps
Slew and capacitance misses     348            827
=============================== ============== ==============

The extraction reads about 200 ps below the routing estimate (-104.4 ps),
against 40 ps in T10, and its worst paths are the long nets that the
routing estimate had passed: ``desc_word_valid[7]`` into ``u_channel_7``
(-307.0 ps; its flop drives 28.5 fF at a 364.5 ps slew, and its last hop,
220 um, 62.2 fF, takes 235.5 ps), the side bus into ``u_channel_7`` and
``u_channel_0`` (``rd_slot``, ``rd_meta``, ``rd_valid``, -276.6 to
-190.4 ps), ``channel_enable[6]`` (-206.3 ps) and ``desc_word`` into
``u_channel_7`` (-200.4 ps); the ID table follows at -191.9 ps.

A least-squares fit of each routed net's extracted capacitance and
resistance (``5_3_eco_input.spef``) on its wire length per layer
(``5_2_route.odb``), over the 9,049 signal nets with at least 20 um of
wire, gives the wire figures below beside the kit's, which the routing
estimate uses (the resistance fit takes in the vias of short segments,
so its M3 and M5 figures are high):

===== ========================== ===========================
Layer Fitted (ohm/um, fF/um)     Kit estimate (ohm/um, fF/um)
===== ========================== ===========================
M2    32.5, 0.154                46.2, 0.185
M3    73.8, 0.179                36.3, 0.154
M4    24.7, 0.223                20.3, 0.189
M5    39.5, 0.224                19.3, 0.172
M6    14.2, 0.265                11.9, 0.176
M7    13.3, 0.134                12.5, 0.147
===== ========================== ===========================

On M6, which the long nets now fill (417 of its 441 signal tracks at the
strip's worst cut), the capacitance is half as high again as the kit's
figure, and the wire's RC is 1.8 times the estimate's. The long nets'
repeaters were placed and sized on the estimate, about 100 to 220 um
apart, so each hop took 80 to 235 ps once extracted.

4.6 ECO stage
-------------

The stage ran with one repair round and a closing extraction (commit
``fadcab8``), the long nets marked for its incremental route (commit
``22365cb``) and threshold voltage swaps kept in place (commit
``f047807``). Its round on the first extraction:

::

    [INFO RSZ-0034] Found 389 slew violations.
    [INFO RSZ-0038] Inserted 355 buffers in 389 nets.
    [INFO RSZ-0094] Found 2355 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2094 instances: 696 up, 7 up match, 0 down, 1391 VT
    [INFO RSZ-0043] Swapped pins on 52 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 866 hold buffers.
    eco: round 1 routes 3305 nets again, 1674 cells new, resized or moved, 918 cells swapped in threshold voltage in place
    eco: 6239 signal nets over 60.0 um routed on the clock layers

Setup repair by sizing alone went from -276.6 to -207.3 ps on the
round's own timing (worst ``u_channel_7/rd_slot[5]``), and hold from
-27.0 to -0.7 ps. The round's detailed routing of the 3,305 nets swung
between more and fewer violations in its first passes and then fell
slowly: 39,832, 7,480, 47,001, 14,561, 53,373, 20,887, 19,500, 17,236,
16,555 and 15,988 after its first ten passes (about 100 minutes), most of
them shorts and end-of-line keep-outs on M2 and M4. Its M2 wire rose from
99,967 um after the stage's input routing to 146,390 um. The stage was
still routing when the work stopped, so T11 has no closing extraction,
final stage or sign-off run. The round's incremental route was not
resistance-aware, and the fourth probe of section 4.2 shows that such a
route puts long nets moved in a window mostly on M4; the ECO stage and
the sizing rounds of the global routing stage now close their windows
with ``-resistance_aware`` (commit ``dcba5a5``), which has not yet
run in a stage.

5 Trials for the next run
=========================

Each trial ran stages of the flow with changed scripts, outside make, on
T11's databases (6 threads, beside T11's ECO stage).

* P2 read T11's ``5_1_grt.odb`` and made three rounds of setup repair by
  sizing and threshold voltage alone (no new nets, margin 10 ps), each on
  the route as it stood and each closed by an incremental route with the
  long nets marked. On the kit's wire figures the rounds read -45.9,
  -21.7 and -18.5 ps (TNS -6,281, -189 and -33 ps), from -104.4 ps; the
  first round resized 52 cells (46 of them in threshold voltage).
* C1 ran T11's global routing stage again from its tree with the wire
  figures fitted above and the three sizing rounds after the closing
  route. The closing route read -184.2 ps on the fitted figures, and the
  rounds took it to -194.4, -164.4 and -157.8 ps (TNS -7,660.6 ps). The
  worst 18 paths were ``desc_word`` from the dispatcher into
  ``u_channel_7`` (-157.8 to -97.4 ps), then the side bus into
  ``u_channel_6`` and ``u_channel_7`` (``rd_valid``, -127.6 and
  -124.1 ps). Skew read 82.0 ps and insertion 618.0 ps on the fitted
  figures, which overstate the trunk's wide, spaced wires.
* C2 ran placement, tree and global routing from T11's scan database with
  C1's settings and the ``desc_word`` register placed first half way
  between the bus pins of ``u_channel_0`` and ``u_channel_7`` (x = 510 um,
  two rows three quarters up the strip). Placement read -12.5 ps, the
  tree -46.3 ps, and global routing -165.1 ps with TNS -862.3 ps, hold
  +5.6 ps, skew 70.2 ps and insertion 611.2 ps (fitted figures). One path
  stands out: ``u_spine.route_id[2]`` into ``u_channel_7/rd_valid``
  (15 levels, -165.1 ps), whose last three hops of about 200 to 230 um
  (41 to 61 fF) take 95 to 147 ps each; the next is -62.3 ps
  (``rd_slot[4]`` into ``u_channel_7``). No path out of the ``desc_word``
  register is among the 20 worst, and into it the worst reads -22.6 ps.

* C3 repeated C2 with repeater hops held to 120 um
  (``repair_design -max_wire_length 120`` after placement and at global
  routing). Placement read -0.9 ps and the tree -17.3 ps, but global
  routing read -150.9 ps with TNS -7,723.8 ps and hold -11.7 ps: the
  shorter hops made 7,527 long nets (C2: 6,135) and 2,570 more buffers
  (47,645 cells), the first route needed extra passes for its overflow,
  and the side bus into ``u_channel_7``, ``u_channel_6`` and
  ``u_channel_0`` (``rd_meta``, ``rd_valid``, ``rd_slot``, 16 to 18
  levels from ``u_spine.route_id`` and ``slot_id``) read -150.9 to
  -67.6 ps. The setting was not taken.

C2's settings are in the flow from commit ``8af64dc`` and have not yet run
through detailed routing. The fitted figures describe T11's M6, where the
long nets lie at the minimum spacing; they are to be fitted again on the
next routed top.
