.. ===========================================================================
.. eco_rehearsal_4.rst : ECO scripts on run T18's routed top
.. ===========================================================================

=====================================================
ECO rehearsal 4: the moved read bus on run T18
=====================================================

The ECO scripts of ``eco/`` ran through ``make eco-grt`` at four threads
on copies of run T18's routed top (``5_2_route.odb``, laid out as the
base's ``6_final.odb``, and ``5_1_grt.odb``) and of the routed channel and
its views that T18 was built on, with ``ECO_CHANNEL_BASE``,
``ECO_TOP_BASE``, ``ECO_CHANNEL_OUT`` and ``ECO_TOP_OUT`` pointed at a
folder of their own. The scripts are those of commit ``bbdb7e7``, the
same as rehearsal 3's last route. Its detailed routing did not end
(section 6), so every top figure stops at global routing.

T18's routed database is the one before its ECO stage's repair (first
extraction -41.2 ps at SS, -14.3 ps of hold at FF), not a signed-off
base, so the figures below are a rehearsal and not a result of make on a
closed base. Timing is at SS with 5% OCV and 30 ps of setup uncertainty
on the stages' own estimates, on the channel's views.

1 Stages
========

The stages ran from 03:01 to 03:14 beside T18's ECO routing at 11
threads.

============ ======================= ================================================ =========
Stage        Script                  Result                                           Time
============ ======================= ================================================ =========
Check        ``channel_check.tcl``   ``spw_*`` +250.8 ps at the 500 ps budget, hold   40 s
                                     +40.9 ps, so the partition's ECO is empty
Views        ``abstract.tcl``        SS, FF and TT, one corner a session              64 s
Pins         ``top_pins.py``         591 read bus pins 390.672 um east, 781.680 to    3 s
                                     1,171.704 um
Repeaters    ``top_repeaters.py``    590 port buffers moved (477 resized), 1,770      2 s
                                     BUFx12f repeaters
Port flops   ``top_flops.py``        517 port flops found, 24 moved on their leaves   2 s
Plan         ``top_plan.tcl``        2 nets and 4,466 cell steps                      398 s
Replay       ``replay_plan.py``      plan replayed as one unit                        3 s
Legalization ``top_legalize.tcl``    read ports as listed in section 3                33 s
Global route ``top_route.tcl``       4,864 nets, overflow 0, 0 detoured nets          213 s
                                     after the window, 298,160 um
============ ======================= ================================================ =========

2 Cost
======

The count against the base (``eco/count.py`` on ``eco_4_repair.odb``,
fillers and the 8,505 taps left out) is listed below. No clock cell is
among the changed cells.

============================== ==============
Item                           Cells
============================== ==============
Base cells                     48,279
Added                          1,772
Moved                          900
Added and moved                2,672 (5.53%)
Limit (12%)                    5,793
Resized in place               306
Removed                        1,047
============================== ==============

3 Read bus timing
=================

The worst setup slack of each bus at the ECO's budgets (550 ps on the R
inputs and AR outputs) is listed below, in ps: before the repair plan,
after the plan's own estimate, after legalization, and on the global
route stage's estimate.

================= ========== ========== ========== ==========
Bus               Before     Plan       Legalized  Global
                  repair                           route
================= ========== ========== ========== ==========
``axi_rdata``     -87.1      +10.0      +9.8       -54.1
``axi_rresp``     -33.5      +11.1      +9.1       +63.5
``axi_rvalid``    -80.0      +25.8      +24.0      -3.8
``axi_rid``       -56.9      +3.4       +3.4       -11.2
``axi_rready``    -151.6     +10.9      +9.7       -60.9
``axi_arready``   -109.8     -12.7      -12.7      -11.7
``axi_araddr``    -78.9      -22.1      -23.0      -71.7
``axi_arid``      -82.4      +13.8      +13.5      -32.3
``axi_arlen``     -59.2      +13.0      +13.2      -27.0
``axi_arprot``    -69.3      -2.4       -2.4       -52.2
``axi_arcache``   -78.2      +3.6       +3.9       -43.3
``axi_arvalid``   +7.6       +29.0      +27.3      -24.0
Failing ports     570        10         11         104
================= ========== ========== ========== ==========

Of the 591 pins, 572 are timed. On the global route the median
``axi_rdata`` bit keeps +54.6 ps (rehearsal 3 on T14: +39.5 ps on the
kit's figures), and 51 of its 512 bits fail, the worst -54.1 ps. The AR
outputs are all launched from the AR output register's select
(``u_read_tracker.ar_select``), whose slack on the base's own first
extraction at 450 ps is 254.3 to 278.3 ps (section 4), so the move costs
them about 230 ps at the global route's estimate against the 100 ps of
budget and the wire that the plan allowed for. Which wire figures hold
for the new hops can only be told by extraction after detailed routing.

4 Reserve on the base
=====================

``scripts/read_port_reserve.tcl`` on T18's routed database with its ECO
stage's first extraction (SS, 450 ps budgets) reads the worst slack of
each pin group below. ``axi_rlast``, ``axi_arburst`` and ``axi_arsize``
have no timed path (constant or unused in the design).

================= ======== ==========
Group             Side     Slack (ps)
================= ======== ==========
``axi_arready``   from     235.6
``axi_rdata``     from     255.8
``axi_rid``       from     247.1
``axi_rresp``     from     306.3
``axi_rvalid``    from     291.8
``axi_araddr``    to       258.8
``axi_arcache``   to       262.2
``axi_arid``      to       254.3
``axi_arlen``     to       278.3
``axi_arprot``    to       266.5
``axi_arvalid``   to       346.3
``axi_rready``    to       285.1
================= ======== ==========

Two groups are short of the 250 ps reserve, ``axi_arready`` (235.6 ps,
into ``ar_full``) and ``axi_rid`` (247.1 ps, into ``route_id``). On T14's
first extraction the short groups were ``axi_araddr`` (230.7 ps) and
``axi_arcache`` (242.7 ps).

5 Strip tracks
==============

``scripts/eco_room.py`` on the ECO's global route counts 1,406 of 1,907
signal tracks used at the worst cut east of the die centre (x = 587.7
um), 73.7% against 60%, with 501 free. ``eco/strip_cuts.py`` finds the
tightest cut of the centre third at x = 520 um, with 207 ECO nets across
516 free tracks (326 seen by the router after its adjustments), short by
none. The east third holds 612,686 free sites of 702,660 after the
repeaters (12.8% taken).

6 Detailed routing
==================

The route stage of commit ``bbdb7e7`` stopped at the start of its first
pass, 9 minutes in::

    [ERROR DRT-1231] Pin u_complete.slot_status\[4\]_reg/SE does not have access point

on a flop that the ECO had not touched, the same pin on which T18's own
ECO stage stops (top flow 16). Commit ``d452f14`` runs the base's ECO
routing attempt from the ECO's route stage, which clears the named cell's
nets and starts again in a new session. Its first attempt stopped on the
same pin and cleared four nets, and its second read 31,114 violations at
80% of its first pass after 74 minutes at four threads, beside T18's
routing at 11 threads. It was stopped there, because it could not end
within the session.

7 Not run
=========

Extraction, the final stage and the ECO sign-off were not run on this
rehearsal. The partition's ECO count (``eco_count.txt``)
was not written, since ``eco-grt`` does not build it; the partition's
check makes no edit.
