.. ===========================================================================
.. integration.rst : notes for placing the block in a tile
.. ===========================================================================

=================================
Laberge-TDMA integration notes
=================================

Laberge-TDMA is delivered as one hard block for each compute tile. It is a
row of eight placements of one channel partition (``tdma_channel``) along
its north edge, with the top-level strip (``tdma``) along its south edge.
The current floorplan gives a partition of 136.944 x 112.320 um and a die
of 1,172.016 x 152.820 um, as the top floorplan stage derives them from the
partition's abstract (Laberge-TDMA specification, section 8.1). The LEF of
each revision gives the outline that the tile must use.

Two revisions ship. The base revision follows the network stop of the
current stepping. The ECO revision follows its move in the next stepping,
and differs from the base only in the place of the read bus pins and in the
port budgets of the read and write ports. Both revisions have the same
function, the same 7-cycle bound from the read data port to the last
staging write, and the same clock tree.

1 Placement in a tile
=====================

The block is placed unmirrored and unrotated, with its north edge against
the scratchpad and its south edge towards the network stop and the matrix
engine. It must not be mirrored, because its write ports follow the
scratchpad's bank order from west to east. The routing layers are listed
below.

=========== ================= =================================
Level       Signal layers     Supply layers
=========== ================= =================================
Top         M1 to M7          M8 and M9 mesh, M7 straps
Partition   M1 to M6          M5 and M6 straps, pins on M6
=========== ================= =================================

The block uses every signal layer over its whole area, so the tile routes
no signal over it. Every connection is made at a pin on the block's edge.

2 Revisions
===========

The differences between the revisions are listed below. Everything that
the table does not name is the same in both.

=================================== ==================== ====================
Item                                Base                 ECO
=================================== ==================== ====================
R input and AR output budgets       450 ps               550 ps
Write output budgets                400 ps               500 ps
Read bus pins                       south edge, center   south edge, east
                                    third                third
Clock tree                          as built             identical to base
Top instances added or moved        --                   at most 12%
Partition instances added or moved  --                   at most 2%, one
                                                         master for all eight
=================================== ==================== ====================

The ECO revision is made by scripts on the routed base databases and is
proved equivalent to the base's final netlist. Its sign-off configurations
keep the base's clock tree, logic, ports and outline at both levels, and
the partition's placement, pins and pin order as well. Each view of a
revision belongs to that revision only: a tile must take the LEF, Liberty,
netlist, SDC and pin order of one revision together.

3 Pins
======

3.1 Top edges
-------------

The pin groups of the top are listed below. Positions are the pin
centres, with x from the west edge and y from the south edge, read from
the pin order that the flow writes. The delivered pin order file of each
revision gives every pin and is the reference.

======== ====================================== ===== ==============================
Edge     Group                                  Layer Place
======== ====================================== ===== ==============================
North    ``spwk_*``, above ``u_channel_k``      M5    x = 9.180 + 146.880k to
                                                      134.700 + 146.880k um
South    ``clk``                                M5    x = 585.996 um
South    ``axi_ar*``, ``axi_r*`` (base)         M5    x = 391.020 to 781.020 um
South    ``axi_ar*``, ``axi_r*`` (ECO)          M5    x = 781.692 to 1,171.692 um
West     ``rst_n``, ``lite_rst_n``,             M4    y = 3.324 to 5.724 um
         ``lite_clken``, ``scan_*``
West     ``desc_*``, ``cpl_*``                  M4    y = 5.868 to 24.204 um
West     ``axil_*``                             M4    y = 24.300 to 36.636 um
======== ====================================== ===== ==============================

The ECO moves each of the 591 read bus pins east by 390.672 um, one third
of the die width, and keeps their order and layer. ``clk`` and every other
pin stay where they are. Within ``spwk_*`` the bits follow the order of
the partition's north pins, which is the same for every bank.

3.2 Partition edges
-------------------

The partition's pins are listed below for a flow that uses its views. They
are the same in both revisions.

======== ====================================================== ===== ======
Edge     Pins                                                   Layer Count
======== ====================================================== ===== ======
South    ``rd_*``, ``clk``, ``desc_*``, ``cpl_*``, ``req_*``,    M5    616
         ``rst_n``, ``enable``, ``busy``, ``scan_en``
North    ``spw_*``                                              M5    271
West     ``scan_in``                                            M4    8
East     ``scan_out``                                           M4    8
======== ====================================================== ===== ======

4 Clocks and resets
===================

``clk`` runs at 1.0 GHz and enters at the center of the south edge. A
balanced trunk in the strip feeds the eight partition clock pins and the
top's registers, and it is balanced to the arrival at the flops. The clock
figures are listed below, at SS. Where no routed figure of the current
tree exists, the figure is to be filled from the routed runs.

=============================== ======== ============ ====================================
Figure                          Limit    Plan         Measured
=============================== ======== ============ ====================================
Skew across both levels         100 ps   balanced     to be filled from the routed runs
Insertion delay, pin to flop    595 ps   340 ps       to be filled from the routed runs
Partition latency, pin to flop  --       165 ps       196.6 to 235.3 ps (routed channel,
                                                      views of channel flow 5)
=============================== ======== ============ ====================================

A trial of the current tree on the placement of top flow 4 read 55.4 ps
of skew and 541.8 ps of insertion on global routing parasitics (run record
Top clock 1). These are estimates. The ECO adds, moves and resizes no clock buffer or gate,
so the figures of the routed base hold for both revisions. Port flops may
move on their own leaves.

The AXI4-Lite master runs on a 500 MHz clock divided synchronously from
the same source as ``clk``. The tile drives ``lite_clken`` high in each
``clk`` cycle that ends on a rising edge of that clock. ``lite_clken`` may
stop, which stalls only the AXI4-Lite port. It must toggle during every
reset. The block makes ``lite_clk`` from ``clk`` with a clock gate next to
the ``lite_clken`` pin, and the ``axil_*`` ports are timed on it.

Both resets are synchronous and active low. ``rst_n`` must be synchronous
to ``clk`` and ``lite_rst_n`` to the 500 MHz clock. The least length of
each reset, the reset latency of each port and what each reset does alone
are given in Laberge-TDMA interface, section 7. A power-on reset forgets
every read in flight, so the network stop must be reset with the block. A
core reset alone needs no reset of the network stop.

``scan_en`` is held low in functional mode. Scan shift runs at 100 MHz over
eight chains from ``scan_in[k]`` to ``scan_out[k]``, both on the west edge.

5 Port budgets
==============

Each budget is the external delay at the port, counted from the mean clock
arrival at the block's registers. The tile's registers at the other end of
each port must be clocked against that arrival. The budgets of the top are
listed below.

========================================== ============ ============ ============
Ports                                      Clock        Base         ECO
========================================== ============ ============ ============
``axi_r*`` inputs, ``axi_arready``         ``clk``      450 ps       550 ps
``axi_ar*`` outputs, ``axi_rready``        ``clk``      450 ps       550 ps
``spwk_*`` outputs                         ``clk``      400 ps       500 ps
``desc_*``, ``cpl_*``                      ``clk``      500 ps       500 ps
``axil_*``                                 ``lite_clk`` 1.0 ns       1.0 ns
``rst_n``, ``lite_clken``, ``scan_*``      ``clk``      500 ps       500 ps
``lite_rst_n``                             ``lite_clk`` 500 ps       500 ps
Every port in ``shift``                    ``clk``      3.0 ns       3.0 ns
========================================== ============ ============ ============

The partition's budgets are the top's share of each path between the
levels (Laberge-TDMA specification, section 7.2). The ECO raises only the
write outputs, by the 100 ps of the top's write ports, as listed below.

======================= ============ ============
Partition ports         Base         ECO
======================= ============ ============
``rd_*`` inputs         650 ps       650 ps
``spw_*`` outputs       450 ps       550 ps
Other ports, ``func``   600 ps       600 ps
Every port, ``shift``   3.0 ns       3.0 ns
======================= ============ ============

The delivered SDC states each budget as a plain number for one mode and
one corner. Sign-off measures a budget from the register whose clock
arrival lies nearest the mean, taking its late arrival for setup and its
early arrival for hold. Each number is therefore the budget plus that
arrival for an input, and the budget less it for an output, measured on
the routed database of the revision. A comment in each file gives the
arrivals and the register.

6 Power and IR drop
===================

The supplies are ``VDD`` and ``VSS``. Each partition has its supply pins on
M6, which the top's M7 straps land on. The top's M8 and M9 mesh is fed at
87 bumps of 16 um, 29 columns by 3 rows at 40 um pitch (44 VDD and 43 VSS).
The bump centres lie at x = 26.008 + 40 i um (i = 0 to 28) and
y = 36.410 + 40 j um (j = 0 to 2) from the die's south-west corner, with
VDD where i + j is even. The tile's bumps must be centred on these
positions. Under each pad, sign-off takes the crossings of the rail's M8
and M9 straps as the power sources, which the grid stage writes for the
sign-off configurations of both revisions. The ECO does not touch the
grid.

The static drop of 3% per rail is shared between the levels, because their
drops add. It is counted from ideal sources at the bumps, so any drop in
the bumps and the package lies outside this budget. The shares are listed
below with the figures measured so far.

=============================================== ====== =====================================
Part of the grid                                Share  Measured
=============================================== ====== =====================================
Top, from the bumps to the partitions' M6 pins  2.0%   1.95% VDD, 1.72% VSS (estimate on the
                                                       routed top of run TM, Top grid 1)
Each partition, from its M6 pins to its cells   1.0%   0.84% VDD, 0.75% VSS (sign-off of
                                                       channel flow 6)
Whole block                                     3.0%
=============================================== ====== =====================================

The drop is computed at the power of the sustained workload run, with each
SRAM at 3 mW. The top's final figure comes from sign-off on the routed top
of the current grid.

7 Delivered views
=================

``make handoff`` writes the views of both revisions at both levels into
``build/handoff/REVISION/DESIGN/``, with ``base`` and ``eco`` as the
revisions and ``tdma`` and ``tdma_channel`` as the designs. It builds any
routed database that is missing first. A tile needs only the top's views.
The files are listed below.

=========================== ===================================================
File                        Content
=========================== ===================================================
``DESIGN.gds``              routed layout, with an empty cell for each
                            ``fakeregfile_128x64`` macro
``DESIGN.lef``              abstract with pins, obstructions and supply pins
``DESIGN_CORNER.lib``       timing model at SS, TT and FF
``DESIGN.v``                final netlist, scan included
``DESIGN_CORNER.spef``      extracted parasitics at SS, TT and FF
``DESIGN_MODE_CORNER.sdc``  stand-alone constraints of ``func`` and ``shift``
``DESIGN_pins.txt``         edge, layer and position of every pin
=========================== ===================================================

Each timing model is written in a session that holds only its own corner,
because a session with several corners gives the fast view the slow
clock-to-output and hides hold misses in the tile. The models are written
without a driving cell on ``clk``, which the model would otherwise count
into every arc. The timing model generator leaves the block's OCV derates
out, so the flow adds them to the setup and hold arcs of each input, and
the tile derates the delay arcs as it does its own cells. The kit has one set of extraction rules, so the SPEF is the
same at every corner, and the top's typical SPEF is a copy of its slow one.
The SDC files source no helper and need no other file.

The SRAMs have only a typical view, which the constraints derate by 10%.
The timing models, the power and the IR figures that rest on them are
therefore estimates. The GDS holds no layout for the SRAMs, so the tile's
flow must supply their layout before its own DRC and LVS.

8 What the tile must keep
=========================

The rules that the tile must keep for the block's sign-off to hold are
listed below.

=========================== ==================================================
Item                        Rule
=========================== ==================================================
Orientation                 unmirrored, north edge against the scratchpad
Routing                     no signal over the block
Revision                    every view from the same revision
Port timing                 external delays within the budgets of section 5
``lite_clken``              high in each cycle before a rising edge of the
                            500 MHz clock. It may stop, which stalls only
                            the AXI4-Lite port, and must toggle during
                            every reset
Resets                      least lengths of Laberge-TDMA interface,
                            section 7.1
Power-on reset              both resets low together, network stop reset
                            at the same time
Network stop                64 IDs, up to 128 reads in flight, same-ID reads
                            returned in order, beats of reads issued before
                            a core reset still returned
Bumps                       centred on the positions of section 6
SRAM layout                 supplied by the tile's flow
``scan_en``                 low in functional mode
=========================== ==================================================
