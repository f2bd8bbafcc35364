.. ===========================================================================
.. eco_rehearsal_5.rst : ECO scripts on run T20's routed top
.. ===========================================================================

=====================================================
ECO rehearsal 5: the moved read bus on run T20
=====================================================

The ECO scripts of ``eco/`` ran through ``make eco-grt`` at four threads
on copies of run T20's routed top (``5_2_route.odb``, laid out as the
base's ``6_final.odb``, and ``5_1_grt.odb``) and of T20's routed channel,
with ``ECO_CHANNEL_BASE``, ``ECO_TOP_BASE``, ``ECO_CHANNEL_OUT`` and
``ECO_TOP_OUT`` pointed at a folder of their own, beside T20's ECO stage
at 11 threads. T20 is the top lane of ``make signoff`` on commit
``0cc891d`` (``runs/top_flow_18.rst``). Its routed database is the one
before the base's own ECO stage, not a signed-off base, so the figures
below are a rehearsal. Timing is at SS with 5% OCV and 30 ps of setup
uncertainty on the stages' own estimates, on the channel's views.

Three versions of the repair plan ran, each from the port flop stage's
database, with the stages before it unchanged:

* **A**, the plan of commit ``05043dc``: setup repair at a 10 ps margin.
* **B**: the base's hold buffers inside the read port paths taken out by
  ``remove_buffers`` on the list of those cells, and setup repair at a
  60 ps margin.
* **C**, the plan of this record's commit: the same hold buffers taken
  out by OpenDB edits (loads moved to the buffer's input net, buffer and
  output net destroyed), setup repair at a 60 ps margin without buffer
  removal, then hold repair at FF as before.

1 Why
=====

On plan A the legalized database met the 550 ps budgets on every R input
but the global route stage's estimate read them 23 to 67 ps lower (table
below), as rehearsal 4 had on T18. The worst ``axi_rdata`` path there,
``axi_rdata[13]`` (-45.9 ps), runs through the port buffer, the three ECO
repeaters and five hold buffers of the base (``hold27245`` to
``hold27248`` and ``hold24999``, 96.6 ps at SS) into
``u_spine.rd_data[13]_reg``. The base placed those buffers because its
pins lay next to the port registers. The moved bus's wire and repeaters
now delay the same path by about 200 ps at SS, so the buffers only cost
setup.

Plan B's ``remove_buffers`` took out every buffer on the nets open to the
plan: 3,328 ``hold*`` cells, 1,536 ECO repeaters of ``axi_rdata``, 522
input and 50 output port buffers. The repair then drove
``axi_arcache[1]`` from one ``BUFx24`` through 406 ps of wire, and the
global route read -213.5 ps on ``axi_araddr``. Plan C removes the listed
buffers one by one and keeps every other buffer through setup repair.

2 Read bus timing
=================

Worst setup slack of each bus at the ECO's budgets, in ps, after
legalization and on the global route stage's estimate.

================= ========= ========= ========= ========= ========= =========
Bus               A, legal  A, route  B, legal  B, route  C, legal  C, route
================= ========= ========= ========= ========= ========= =========
``axi_rdata``     +8.8      -51.3     +57.8     -41.6     +52.5     -20.1
``axi_rid``       +9.1      -43.1     +59.1     -34.9     +18.6     -49.5
``axi_rvalid``    +21.7     -45.8     +64.9     +39.4     +60.6     +32.2
``axi_rresp``     +9.7      +63.7     +70.5     +108.9    +99.9     +151.8
``axi_rready``    +4.2      -53.5     +4.8      +71.0     +21.9     -43.2
``axi_arready``   -12.3     -8.2      -13.8     -75.9     -10.5     -30.2
``axi_araddr``    -29.3     -58.4     -60.2     -213.5    -29.3     -51.1
``axi_arcache``   -23.1     -65.5     -55.4     -214.6    -7.6      -67.0
``axi_arid``      +10.4     -22.4     +49.4     -29.3     +18.1     -23.4
``axi_arlen``     +27.5     +18.5     +49.2     +5.9      +45.9     -7.7
``axi_arprot``    -31.3     -57.9     -54.0     -192.1    -14.8     -50.4
``axi_arvalid``   +21.1     -1.5      +64.6     -28.9     +78.0     +32.4
Failing ports,    0         104 of    0         8 of 512  0         5 of 512
``axi_rdata``               512
================= ========= ========= ========= ========= ========= =========

Plan C took out 2,806 hold buffers, and its hold repair at FF put back
2; it added 19 cells and resized 398 (plan A: 3 added, 2,704 resized,
582 removed). The route stage read 1,399 of 1,907 signal tracks at the
worst cut east of the centre (73.4%, against 60%).

3 What stays short
==================

The AR outputs and ``axi_arready`` miss on every plan. On plan C's global
route ``axi_arcache[1]`` leaves ``u_read_tracker.ar_select[0]_reg`` at
about 587 ps, through a ``BUFx6f`` that drives 15 loads, a ``NOR2x1`` and
an ``AO21x2`` whose output slew is 68 to 144 ps into the first repeater.
``ar_select[3]`` drives 18 loads itself at 187.7 ps of slew. Those nets
belong to the base and are closed to the plan, so the repair cannot
reach the AR output register's select, and the path has about 200 ps
left for the 390 um that the pins moved. ``axi_rid`` (-49.5 ps) and
``axi_rready`` (-43.2 ps) read lower on plan C than on plan B; their
paths were not read. Opening the select's nets to
the plan, or a port register for the AR outputs next to the new pins,
was not tried.

4 Not run
=========

Detailed routing, extraction, the final stage and the ECO sign-off were
not run on this rehearsal, and the cost count against the base
(``eco/count.py``) was not taken, so the figures above stop at global
routing on the placement and routing estimates.
