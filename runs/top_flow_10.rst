.. ===========================================================================
.. top_flow_10.rst : make signoff from an empty build folder and run T13
.. ===========================================================================

=====================================================================
Top flow 10: make signoff from an empty build folder and run T13
=====================================================================

This record covers one ``make signoff`` started on an empty build
folder, the failure of its top lane at global routing, the RTL and flow
changes that followed, and run T13, the top lane run again on them.
Setup is at SS and hold at FF, and the top's global routing is timed on
the wire figures fitted to run T11's extraction (top flow 8), as in T12.

1 make signoff from an empty build folder
=========================================

``make signoff`` started at 13:06 on commit ``9f05042`` in a checkout of
its own with an empty build folder. While the channel's first stages
ran, the checkout was moved to ``5ddccb0``, which adds the delivery
target of the read path (section 2.2 of Laberge-TDMA read path, commit
``0ea2428``), the detour check of the global routing stage (``b090791``)
and a violation report every fifth pass in the top's detailed routing.
None of them changes a channel input other than the package file, and
the channel's synthesis output is byte-identical at both commits, so the
channel's stages are those of either commit. Its items are listed below.

======================== =============== ==========================================
Item                     Time (s)        Result
======================== =============== ==========================================
channel-final            2,539           routed with 0 violations, to GDS
channel-abstract         77              LEF and SS, TT and FF views
signoff-tdma_channel     1,083           SIGNOFF PASS, 29 checks
top-final                1,485           failed at global routing (GRT-0183)
signoff-tdma             --              could not run
check-targets-channel    6               passed
scan-flush-channel       105             passed
xprop-sim-channel        25              passed
check-scan-false-path    0               passed
top checks               --              could not run (no routed top)
======================== =============== ==========================================

The channel's sign-off repeats run 7's figures exactly: setup +21.3 ps
at SS and hold +3.8 ps at FF on extracted parasitics, 60.66 mW, die
15,382 um2, 35,791 cells at synthesis. The channel lane alone, from an
empty folder to its sign-off, took 3,699 s.

2 The first top lane: overflow in the ID table
==============================================

The top lane's synthesis counted 27,141 cells and 6,101 flops, the same
as trial R2 (top flow 9). Placement read -2.7 ps and the tree 0.0 ps
with hold +7.1 ps (T12: -12.5 and -46.3 ps). Global routing's first
route did not remove its overflow: after 35 extra passes in 14 minutes
the router stopped with::

    [ERROR GRT-0183] Net net19683: heap underflow during 3D maze routing.

``net19683`` is a three-pin net of a long repeater chain (``place19684``
to ``place19683`` and a partition stub, 118 um), marked for the clock
layers. A probe ran the same first route on the lane's tree database
with the extra passes limited to 10: M4 carried 73,388 and M6 19,115
units of overflow, and the congestion markers that it wrote all lay at
x = 500 to 512 um and y = 16 to 35 um, inside the read tracker's ID table,
among the table's next-state nets, the ``rd_data`` bus and repeater nets.
The delivery target had added 512 flops to the table, and the counts
still selected the live flag, meta flag and channel again by five ID
copies of their own.

Two changes followed.

* Commit ``1873713`` takes the tracker's data beats for its counts and
  ``axi_rready`` from the side bus's target bit and meta flag, which
  removes the counts' five 64-to-1 selects and their 30 ID copy flops
  (Laberge-TDMA read path, section 8.8). Its bench gives the same 13,946
  cycles and 986 read beats per kcycle; a data beat planted without the
  meta flag fails every run, and the new one-hot assertion on the target
  fires in 11 runs when a target is planted with a second channel bit.
  The top's coverage and mutant draw pass with survivors 0, 8, 13 and
  110, as before.
* Commit ``ddb7413`` makes a net that stops the router on GRT-0183 keep
  the signal layers and starts the route again, at most three times.
  T13 did not need it.

3 Run T13
=========

T13 is ``make signoff-lane-top`` on commit ``ddb7413``, started at 14:50
in the same checkout and build folder, at 11 threads, beside nothing
else but trials at 2 to 4 threads. Its stages are listed below.

================= ========= =========== ======= ========= ========= ======
Stage             WNS (ps)  TNS (ps)    Hold    Skew,     Cells     Time
                                        (ps)    insertion           (s)
                                                (ps)
================= ========= =========== ======= ========= ========= ======
synthesis         --        --          --      --        26,757    14
placement         0.0       0.0         -10.5   --        36,204    165
clock tree        -12.8     -16.9       +5.1    --        41,034    308
global route      -116.3    -8,631.7    -2.2    85.9,     47,367    2,533
                                                649.2
================= ========= =========== ======= ========= ========= ======

The first route converged with no overflow, and the closing route ended
with none (M6 at 67.0% of its resource over the die, M4 at 26.0%). No
net was detoured after the closing route or any of the three sizing
rounds (``grt_detours.rpt``: 0 nets after each). Global routing left 6 slew misses, the worst 353.2 ps on
``place20746/A``. The hold figure is read with ``lite_clk``'s FF latency;
without it the stage summary reads -165.2 ps on the ``lite_clk`` paths.

3.1 Worst paths at global routing
---------------------------------

The worst endpoints are listed below. ``rd_valid``, T12's worst path at
-142.0 ps, is no longer among the 20 worst.

=========================================== ========= ======= =====================
Endpoint                                    Slack     Levels  Start
                                            (ps)
=========================================== ========= ======= =====================
``u_channel_7/rst_n``                       -116.3    9       ``core_rst_n_reg``
``u_channel_7/rd_meta``                     -87.6     12      ``head_meta[1]``
``u_channel_0/rd_meta``                     -85.5     13      ``head_meta[1]``
``u_channel_6/rst_n``                       -67.9     9       ``core_rst_n_reg``
``u_read_tracker.pace_tokens[20]``          -67.4     19      ``few_owed``
``u_id_table.head_channel[160]``            -53.2     19      ``few_owed``
``u_id_table.head_target[426]``             -51.3     19      ``few_owed``
=========================================== ========= ======= =====================

The core reset crosses the die from its pin register at the west end to
``u_channel_7`` in eight repeater hops of 60 to 123 ps (815 ps for about
1,100 um), launched 607.5 ps after the edge while the partition's clock
pin sees it at 344.0 ps; in T12 the same path read -32.4 ps. ``rd_meta``
now drives the counts' data beats as well as both side buses. The ID
table's next state into the targets follows the allocator (``few_owed``
to the push select) and then the channel decode.

3.2 Detailed routing and first extraction
-----------------------------------------

Detailed routing took 6,939 s for its 20 passes at 11 threads (T12: over
3 h 25 min for 19): 39,735 violations after the first pass, 2,089 after
the fourth, 129 after the tenth, 45 from the twelfth to the fifteenth,
and 3 at the end, all shorts on M2 and M3 at x = 495 um, y = 21 to 25 um,
inside the ID table. No net breaks an antenna rule. The routed top has
1,117,456 um of wire, 432,172 um of it on M6, 267,248 um on M4 and
129,646 um on M2. The violation reports written every fifth pass show
the passes converging steadily this time; the slow passes of T12 did not
come back.

The ECO stage's first extraction read::

    eco: round 1 extracted setup -159.1 ps, hold -1.1 ps, 194 slew and capacitance misses

against -307.0 ps, -18.0 ps and 827 misses at T11's first extraction, so
the fitted wire figures now carry most of the extraction's cost into
global routing (-116.3 ps there). The worst endpoints are ``rd_meta``
into ``u_channel_0`` (-159.1 ps, 13 levels: the meta select with its
count load, then 424 ps of repeaters), the ID table's ``head_slot`` next
state from ``table_id`` (-131.4 ps, 16 levels), the core reset into
``u_channel_7`` (-130.9 ps), ``power_on_rst_n`` into the register file's
``ctrl_field`` in the ``lite_clk`` domain (-114.2 ps) and the allocator
into ``pace_tokens`` (-105.2 ps). On the extracted tree the partitions'
clock pins see the edge at about 300 ps and the top's registers at
about 560 ps, so that a path into a partition loses about 40 ps to the
skew across the levels. The ECO round then routed 881 nets again and
changed 387 cells, with 888 threshold-voltage swaps in place. Its
detailed routing stopped twice on DRT-1231 (one pin each time) and was
started again by the stage's retry with the wires of one and then four
nets removed. The third attempt's first pass left 65,995 violations after
about 15 minutes, as T11's ECO routing had, and the stage was still
routing when the work stopped, so T13 has no
ECO result, final stage or sign-off. The ECO's incremental route of a
few hundred changed cells in the crowded strip reroutes far more of it
than it changed, which makes the top's ECO stage the next item to fix
(for example, repair on global routing parasitics to a margin that the
extraction keeps, so that the routed ECO changes only sizes and
thresholds in place).

.. image:: top_flow_10_route.png
   :width: 100%

The routed top of T13 (``5_2_route.odb`` drawn by ``flow/top_image.tcl``
in its layout view, reduced to 64 colours), coloured by routing density:
the long nets fill the band under the partitions, and the densest part
of the strip is the read tracker's ID table at x = 420 to 580 um.

4 Trial TT14: targets decoded before the entry selects
======================================================

T13's paths led to commit ``0d8a844``: the head keeps its target in place
of its live flag and channel, a new read's target is decoded from its
channel before the entry select (and a promoted tail's from its own
flags), and the counts select their meta flag by an ID copy of their own,
so that the side buses' meta select drives nothing else (Laberge-TDMA
read path, section 8.8). The bench gives the same 13,946 cycles and 986
read beats per kcycle. Four planted faults fail it: a data beat without
the meta flag (every run), a promoted tail's target one channel off (9
runs, on the scoreboard and the tracker's unowed-beat assertion), a
target with a second channel bit (11 runs, on the table's one-hot
assertion) and a target on an idle ID (every run). Coverage passes, and
the mutant draw passes with survivors 0, 8, 13 and 110 as before.

TT14 ran this RTL from synthesis to global routing outside make, at 4
threads (``make TOP_THREADS=4`` in a build folder of its own, on the
channel of section 1), beside T13's detailed routing. Synthesis ran
on the RTL just before the head's unused live flags and channels were
taken out of the source, which synthesis had already removed. The
stages are listed below beside T13's.

================= =================== ===================
Stage             T13 (``ddb7413``)   TT14 (``0d8a844``)
================= =================== ===================
synthesis         26,757 cells,       26,588 cells,
                  6,071 flops         5,821 flops
placement         0.0 ps              0.0 ps
clock tree        -12.8 ps, hold      -3.9 ps, hold
                  +5.1 ps             +7.6 ps
global route      -116.3 ps,          -73.9 ps,
                  TNS -8,631.7 ps     TNS -628.6 ps
hold at global    -2.2 ps             +6.4 ps
route (FF)
skew, insertion   85.9, 649.2 ps      79.9, 636.1 ps
cells after       47,367              46,383
global route
slew misses       6 (worst 353.2 ps)  19 (worst 425.1 ps)
M6 use (closing   67.0%               63.9%
route)
detoured nets     0                   0
================= =================== ===================

TT14's worst endpoints are the side buses: ``rd_valid`` into
``u_channel_7`` at -73.9 ps (16 levels: 225 ps from the ID copy
through the select, 434 ps of repeaters to x = 1,100 um), ``rd_meta`` at
-36.5 ps, ``rd_slot`` at -31.5 ps, then the allocator into
``side_entry`` (-19.9 ps, 19 levels). The core reset into
``u_channel_7`` is not among the 20 worst. In both runs the partitions'
clock pins see the edge at 345 ps and their flops about 220 ps later,
while the top's side-bus registers are clocked at 605 ps, so every path
into a partition pays about 40 ps of the tree's skew.

5 ECO room and read port reserve
================================

``scripts/eco_room.py`` on the two global routing databases gives the
figures below, against 1,133 tracks (60%) at the strip's worst cut.

===================== ===================== =====================
Figure                T13                   TT14
===================== ===================== =====================
base use at the cut   846 of 1,889          866 of 1,889
with the read bus     1,431 (75.8%)         1,451 (76.8%)
(planned)
by the ECO's pin      1,370 (72.5%)         1,412 (74.7%)
order
east third sites      7.6% taken, 8.6%      7.6% taken, 8.6%
                      with the buffers      with the buffers
===================== ===================== =====================

``scripts/read_port_reserve.tcl`` on TT14's global routing database, on
the placement estimate, keeps 259.5 to 374.3 ps on ``axi_rdata``,
``axi_rresp``, ``axi_rvalid``, ``axi_arvalid`` and ``axi_rready``, and
150.8 ps on ``axi_arready`` (into ``ar_full[0]``), 211.0 ps on
``axi_rid`` and 207.3 to 238.5 ps on the AR address and attribute
outputs, seven groups short of 250 ps, as at run T9's tree stage.

The resizer repairs only negative slack, so nothing in the flow held
these paths to the reserve. In ``axi_arready``'s path the pin's budget
counts from the port registers' mean clock arrival (564.9 ps) while
``ar_full[0]`` is clocked at 486.9 ps, and a NAND2x1 and an INVx1 with
fanouts of 9 and 7 take 143 ps; the AR outputs leave ``ar_select[1]``
(fanout 11) through an INVx1 with fanout 9. A probe on TT14's global
routing database, on the placement estimate, added the reserve to the
read port's budgets for one setup repair and took them back after it:
the repair inserted 8 buffers and resized 51 cells, and with the
constraints' own budgets ``axi_arready`` then kept 268.7 ps, the AR
outputs 262.5 ps and ``axi_rid`` 261.2 ps. Commit ``29faeda`` makes every
setup repair of the top flow do the same (``flow/top_budgets.tcl``), and
commit ``c2cb86d`` keeps the budgets as numbers in the functional SDC, as
the hand-off's stand-alone SDC writer needs, with the flow reading them
from the SDC's text. Trial TT15 (section 6) ran it in every stage.

6 Trial TT15: the read port reserve in the repair
=================================================

TT15 ran commit ``29faeda`` (the RTL of ``0d8a844`` with the reserve in
every setup repair) from synthesis to global routing in the same way as
TT14, at 4 threads. It is compared with TT14 below.

===================== =================== ===================
Figure                TT14                TT15
===================== =================== ===================
placement             0.0 ps              0.0 ps
clock tree            -3.9 ps             -0.5 ps, hold +7.1
global route          -73.9 ps,           -79.4 ps,
                      TNS -628.6 ps       TNS -9,065.7 ps
hold at global route  +6.4 ps             +7.7 ps
skew, insertion       79.9, 636.1 ps      82.3, 628.0 ps
cells after global    46,383              47,037
route
slew misses           19                  29 (worst 407.3 ps)
read port groups      7 of 12 (worst      1 of 12
under 250 ps          150.8 ps)           (``axi_arready``,
                                          234.6 ps)
===================== =================== ===================

The reserve held on every read port group but ``axi_arready``, whose
worst path now ends at ``axi_arvalid`` rather than ``ar_full[0]``. The
worst endpoint is still ``rd_valid`` into ``u_channel_7`` (-79.4 ps),
but TNS is 14 times TT14's: the ID table's next state into the targets
from the allocator (``few_owed``, 16 levels) reads -47 to -56 ps on a
few dozen endpoints, where TT14 had none of them among its 20 worst, and
``deliver_rst_n`` into ``u_channel_0/rd_valid`` reads -72.6 ps. The
two trials differ from placement on, since the reserve already changes
the placement stage's repair, so the difference is not the reserve's
alone. Neither trial has run through detailed routing.

