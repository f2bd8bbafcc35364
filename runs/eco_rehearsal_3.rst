.. ===========================================================================
.. eco_rehearsal_3.rst : ECO global routing of the moved read bus on T14
.. ===========================================================================

==========================================================
ECO rehearsal 3: the moved read bus off M2, global routing
==========================================================

The ECO scripts of ``eco/`` were run on copies of run T14's routed top
(``6_final.odb`` with its SS and FF SPEF, and ``5_1_grt.odb``) and of the
routed channel and views that T14 was built on, the same copies that
rehearsal 2 used, laid out in ``build/base`` with ``ECO_CHANNEL_BASE``
and ``ECO_TOP_BASE`` pointed at them, at four threads. The stages up to
legalization ran the scripts of commit ``5858c6d``, which are those of
rehearsal 2 for these stages. The route stage ran three times from the
same legalized database: with the scripts of ``5858c6d`` outside make
(the route of rehearsal 2), then under make with those of ``993d611``
and of ``354a00d``. Detailed routing was not started, so every figure
stops at global routing.

The base is a copy of a run that did not pass sign-off (setup -160.2 ps
at SS in its final stage, sign-off FAIL), so every figure below is a
rehearsal and not a result of make on a signed-off base. Timing is at SS
with 5% OCV and 30 ps of setup uncertainty on the global routing
estimate, and rests on the channel's views, so every figure is an
estimate.

1 Stages
========

The stages of this rehearsal are listed below with their wall times.
The partition's stages gave the figures of rehearsal 2 (0 of 42,170
cells changed).

============ ======================= ================================================ =========
Stage        Script                  Result                                           Time
============ ======================= ================================================ =========
Pins         ``top_pins.py``         591 read bus pins 390.672 um east, 781.680 to    9 s
                                     1,171.704 um
Repeaters    ``top_repeaters.py``    590 port buffers moved, 1,770 BUFx12f            9 s
                                     repeaters at 100 um stretches
Port flops   ``top_flops.py``        517 port flops found, 43 moved on their leaves   3 s
Plan         ``top_plan.tcl``        4 nets and 4,356 cell steps                      382 s
Replay       ``replay_plan.py``      plan replayed as one unit                        3 s
Legalization ``top_legalize.tcl``    3,016 cells free, the rest locked, read ports    41 s
                                     as in rehearsal 2
Global route ``top_route.tcl``       ``5858c6d``: overflow 3, 369,064 um, 137         about 6 min
                                     detoured nets, 14 left after the second window
Global route ``top_route.tcl``       ``993d611``: overflow 3, 378,747 um, 137         387 s
                                     detoured nets, 35 left
Global route ``top_route.tcl``       ``354a00d``: overflow 0, 363,123 um, 106         550 s
                                     detoured nets, 4 left
============ ======================= ================================================ =========

The route of ``5858c6d`` gave rehearsal 2's figures to the micron and
the picosecond, so the legalized database is the same. The wall times
vary with the load of the machine, which ran another top-level run
throughout. No OpenROAD process of this rehearsal passed 3.3 GB.

2 Cost
======

The count against the base (``eco/count.py`` on ``eco_4_repair.odb``,
fillers and the 9,090 taps left out) is listed below. The route stage
moves no cell, so the count holds for every global route above.

============================== ==============
Item                           Cells
============================== ==============
Base cells                     47,678
Added                          1,774
Moved                          874
Added and moved                2,648 (5.55%)
Limit (12%)                    5,721
Resized in place               359
Removed                        1,057
============================== ==============

No clock cell is among them, and no function, register or clock buffer
was added.

3 Cause and fix
===============

3.1 Hops on M2
--------------

The route stage read the constraints only after its windows. The router
makes a net resistance aware only where the timer gives it a slack, and
it leaves every unconstrained net with the layers that cost the fewest
vias, which for two buffer pins on M1 is M2 wherever M2 has room. The
``-resistance_aware`` flag of rehearsal 2 therefore did nothing, and the
hops ran on M2. Commit ``993d611`` reads the constraints, the propagated
clock and the placement estimate before the first window opens. In an
incremental window the router then routes every constrained net longer
than three grid cells by resistance. The two-dimensional route did not
change (the same demand of 610,987 and the same 137 detoured nets), but
its layers did, as the overflow tables of ``5858c6d`` and ``993d611``
show::

    M2             1481191        334887           22.61%             1 /  0 /  1
    M4             1183774         96329            8.14%             1 /  0 /  2
    M6              453233         10382            2.29%             0 /  0 /  0

    M2             1481191         69861            4.72%             1 /  0 /  1
    M4             1183774        305451           25.80%             0 /  0 /  0
    M6              453233         66286           14.63%             1 /  0 /  2

3.2 Detours under u_channel_3
-----------------------------

The detoured nets are the last hops of bits whose base places lie at the
west end of the old pin range, such as this one of ``axi_rdata[79]`` on
the route of ``5858c6d``, which leaves the strip through the channel at
x = 443 um, runs along the die's north edge and comes back down the
channel at x = 588 um::

    pin hold28382/A BUFx6f_ASAP7_75t_SL at (493.2, 4.9)
    pin eco_axi_rdata_79_r3/Y BUFx12f_ASAP7_75t_SL at (591.0, 28.4)
    M3 x   442.9-  443.5 y   35.3- 149.9
    M2 x   442.9-  588.8 y  149.3- 149.9
    M3 x   588.2-  588.8 y   27.9- 149.9

The strip is full under u_channel_3 (x = 444 to 581 um), west of the die
centre, where ``scripts/eco_room.py`` does not look because its cuts
start at the centre. The new ``eco/strip_cuts.py`` counts the base's
routed wires across each cut of the whole centre third, leaving out the
nets the ECO rips up, against the ECO nets whose pins span the cut. Its
figures for the tightest stretch are listed below, with M2 at the base's
adjustment of 0.15 (``seen`` is what the router can use after the
adjustments).

======== ======== ======== ======== ====== ====== ========
x (um)   M2 used  M4 used  M6 used  Free   Seen   ECO nets
======== ======== ======== ======== ====== ====== ========
480      432      631      396      430    189    146
490      495      538      424      432    180    162
500      434      615      374      466    202    197
510      397      636      394      462    224    198
520      400      614      376      499    234    208
======== ======== ======== ======== ====== ====== ========

The base's own wires fill M4 (697 tracks) and M6 (441 after the supply)
there, and M2 holds 256 to 354 free tracks, of which the 0.15 adjustment
hides 130. The window therefore saw no room for the ECO's crossings and
sent them over the partitions. With the overflow of 3 in its
two-dimensional route, the router's layer assignment also accepts
overflow, and in the second window of ``993d611`` the detoured hops, now
routed by resistance, went over the partitions on M6 and M7 (about 250
and 310 um of guides each), so that 35 were left against 14.

Commit ``354a00d`` gives M2 an adjustment of 0.05 in the ECO's windows
and keeps 0.15 on M3 to M7 and 0.10 on M6. The base's wires in the strip
are final and are counted as they lie, so M2 needs a smaller reserve
there. The router then sees 267 to 321
tracks at x = 480 to 520 um for the same 146 to 208 nets, the overflow
is 0, and 4 detoured nets are left after the second window.

3.3 Remedies weighed
--------------------

The other remedies were judged on these routes and not run.

* Clock type on the hops, all or only those across the worst cut. It
  keeps a hop on M4 to M7, and under u_channel_3 the base leaves 61 to
  159 M4 tracks and 17 to 67 M6 tracks in the strip, so the crossing
  hops would overflow there, as all 2,360 did in rehearsal 2 (overflow
  60,877).
  Routed by resistance, the hops already take M4 and M6 where they have
  room.
* Shorter hops on M4. On the base's fitted figures a BUFx12f hop of
  about 98 um on M4 and M6 took 62 to 92 ps (section 4). A fifth stretch on
  the 390 um run was estimated to gain about 10 ps for 590 more cells.
* The wide rule on M6 (rehearsal 2, section 8). M6 keeps 17 to 67 free
  tracks under u_channel_3 and 24 to 29 at the cuts east of the centre,
  far short of the five or so tracks that the rule takes a hop.
* A third window without resistance awareness for the nets still
  detoured. Tried outside make after the windows of ``993d611`` and of
  ``354a00d``, it reported no detoured net left each time. On
  ``354a00d``'s route no figure changed, and on ``993d611``'s the AR
  buses gained but the detoured hop of ``axi_rdata[62]`` kept its guides
  and its -540.4 ps, so the count was not trusted and the window was
  not kept.

4 Read bus timing
=================

The worst setup slack of each bus in ps is listed below. The first
three route columns are each route stage's own estimate on the kit's
wire figures. The last column reads the route of ``354a00d`` in a new
session on the wire figures that the base's global routing uses (fitted
to run T11's extraction, M2 32.5 ohm/um, M4 24.7 ohm/um, M6 14.2
ohm/um). Each port's figure is in ``reports/eco_5_grt_read_ports.rpt``.

================= ========= ============= ============= ============= =============
Bus               ECO,      Route         Route         Route         Route
                  placed    ``5858c6d``   ``993d611``   ``354a00d``   ``354a00d``,
                                                                      fitted
================= ========= ============= ============= ============= =============
``axi_rdata``     +0.6      -782.4        -540.4        -357.5        -500.0
``axi_rresp``     +17.7     -59.5         +57.8         +58.8         -15.0
``axi_rvalid``    +27.4     -674.1        -286.7        +18.6         -34.9
``axi_rid``       +11.2     -730.6        -121.8        -24.7         -54.5
``axi_rready``    +42.8     -56.2         -10.9         -6.5          -104.2
``axi_arready``   -11.6     -110.4        -48.8         -22.3         -81.8
``axi_araddr``    +9.1      -377.8        -458.9        -97.2         -200.1
``axi_arid``      +10.1     -121.7        -79.0         -27.4         -126.4
``axi_arlen``     +15.9     -114.1        -374.8        -36.0         -130.4
``axi_arprot``    -12.6     -888.6        -326.7        -54.7         -148.6
``axi_arcache``   -1.9      -899.5        -104.4        -94.3         -177.9
``axi_arvalid``   +49.1     -44.4         -19.0         +15.3         -64.5
Failing ports     5         568           128           97            542
Below -200 ps     0         49            32            8             10
Median rdata bit  --        -59.0         +32.2         +39.5         -21.1
================= ========= ============= ============= ============= =============

Of the 591 pins, 572 are timed. On the kit's figures the median
``axi_rdata`` bit gains 98.5 ps and 475 ports now meet 550 ps. On the
fitted figures the route of ``5858c6d`` read -688.0 ps and 508 failing
ports, with the same median of -21.1 ps. The fitted figures make M4 no
faster than M2 (24.7 ohm/um at 0.2225 fF/um against 32.5 ohm/um at 0.154
fF/um), so on them the move to M4 removes the detours and the tail but
not the loss at the median. Which figures hold for these hops can only
be told by extraction after detailed routing. A median bit on the
fitted figures (``axi_rdata[56]``, -94.6 ps) reads::

      26.3   15.3   20.9 1152.3 v hold35677/Y (BUFx12f_ASAP7_75t_SL)
      28.6   18.7   66.6 1218.9 v eco_axi_rdata_56_r1/Y (BUFx12f_ASAP7_75t_SL)
      24.2   24.5   91.6 1310.5 v eco_axi_rdata_56_r2/Y (BUFx12f_ASAP7_75t_SL)
      32.1   18.8   61.5 1372.1 v eco_axi_rdata_56_r3/Y (BUFx12f_ASAP7_75t_SL)
       0.6   20.6  122.0 1494.1 v hold27543/Y (BUFx6f_ASAP7_75t_SL)

The eight ports below -200 ps on the kit's figures are ``axi_rdata[9]``,
``[10]``, ``[11]``, ``[28]``, ``[44]``, ``[46]``, ``[65]`` and ``[82]``,
whose last hops still hold 555 to 638 um of guides for pin boxes of
122 to 133 um, into hold buffers at x = 447 to 492 um, such as this one
on the fitted figures::

      92.9   23.9   81.9 1386.6 v eco_axi_rdata_9_r3/Y (BUFx12f_ASAP7_75t_SL)
       0.7   66.3  525.9 1912.4 v hold35343/Y (BUFx6f_ASAP7_75t_SL)

The AR outputs other than ``axi_arvalid`` stay short by 27 to 97 ps on
the kit's figures. Their first hop, from the base driver into the
stretch under u_channel_3, took 116 ps (``axi_araddr[20]``) and 125 ps
(``axi_arcache[3]``) on the fitted figures.

Hold at FF on the fitted global routing estimate leaves +101.6 ps on the
R inputs and +262.3 ps on the AR outputs. On the kit's figures the worst
hold of the core clock is +3.6 ps. The worst hold of the design, -173.7
ps on the fitted figures on all three routes and -140.0 ps on the kit's
figures, is a path from the core clock into ``lite_clk``
(``u_regs.cpl_count[12]_reg`` to ``u_regs.axil_rdata[12]_reg``), read
here without the ``lite_clk`` latency that the base's stages apply.

5 Strip tracks
==============

The tracks at the worst cut east of the die centre, from
``scripts/eco_room.py`` on each route's ``eco_5_grt.odb``, are listed
below. A net that crosses a cut in two bands counts twice, so the
figures run above what the router counts, and M6 reads below zero where
the router reports no overflow.

============================== ================ ================ ================
Figure                         ``5858c6d``      ``993d611``      ``354a00d``
============================== ================ ================ ================
Worst cut                      x = 775.8 um     x = 775.8 um     x = 775.8 um
Used by signals (of 1,889)     1,299 (68.8%)    1,395 (73.8%)    1,409 (74.6%)
M2, M4, M6 used                502, 385, 412    361, 579, 455    352, 601, 456
Free                           590              494              480
============================== ================ ================ ================

Every figure is over the 60% (1,133 wires) of the strip's sizing, as in
rehearsal 2. The tightest stretch for the router is the one under
u_channel_3 (section 3.2), which this report does not reach.

6 Layer lengths
===============

The route length of the touched nets with pins more than 60 um apart
(``reports/eco_5_grt_layers.rpt``) is listed below in um.

====== =========== =========== ===========
Layer  ``5858c6d`` ``993d611`` ``354a00d``
====== =========== =========== ===========
M2     183,064     35,404      21,337
M3     34,814      4,465       2,945
M4     48,992      164,837     164,513
M5     8,428       10,353      4,831
M6     4,939       37,330      48,641
M7     1,702       32,573      33,787
====== =========== =========== ===========

7 Not run or not checked
========================

* Detailed routing was not started (it needed over 16 GB in rehearsal
  2), so extraction, the final stage, GDS, ``eco/read_ports.tcl`` on
  extracted parasitics, the count on a final database, equivalence and
  sign-off were not run. No figure here is extracted after the ECO.
* The overflow of 0 is that of the first window of ``354a00d``. The
  second window keeps no overflow table, and its overflow was not read.
* Whether M2 at 0.05 leaves the detailed router enough room at the pins
  of the ECO's cells was not checked.
* Clock skew and insertion after the ECO were not measured against
  their limits. No clock cell was added, moved or resized.
* The ``lite_clk`` hold path of section 4 was not timed with the base's
  ``lite_clk`` latency.
* ``eco/strip_cuts.py`` was read at x = 380 to 800 um only, every 10 um.
