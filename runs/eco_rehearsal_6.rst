.. ===========================================================================
.. eco_rehearsal_6.rst : the read ports' cones opened to the repair plan
.. ===========================================================================

=================================================================
ECO rehearsal 6: the AR outputs' select opened to the repair plan
=================================================================

The ECO scripts of ``eco/`` ran at one thread, beside run T21's detailed
routing, to the legalization stage (``eco_4_repair.odb``) and then to the
global route stage, on copies of T21's globally routed top
(``5_1_grt.odb``, laid out as the base's ``6_final.odb``) and on T21's
routed channel. T21 is the top lane of ``make signoff`` on commit
``5fe6a39`` (``runs/top_flow_19.rst``); its placement and cells are those
of TW15 and T20, so the legalized figures below compare with ECO
rehearsal 5's. Timing is at SS with 5% OCV and 30 ps of setup
uncertainty, on the stages' own estimates.

1 Why
=====

On rehearsal 5's plan C (``runs/eco_rehearsal_5.rst``, section 3) the AR
outputs and ``axi_arready`` missed already after legalization
(``axi_araddr`` -29.3 ps). Each AR output leaves an ``ar_select`` copy
through a ``BUFx6f`` with 16 loads and an ``AO21x2`` multiplexer, and
the flop stage opened to the plan only the nets between a pin and a flop
reached through buffers and inverters, so the select's nets stayed closed
to the repair. The path from ``axi_arcache[3]`` back to its flop, as the
flop stage's database holds it::

    axi_arcache[3]  <- output21612 (BUFx3)  <- three ECO repeaters (BUFx12f)
                    <- _47338_ (BUFx2)  <- _28445_ (AO21x2, A1 on net20504, 16 loads)
                    <- place20505 (BUFx6f)  <- u_read_tracker.ar_select[0]_reg

2 Change
========

``eco/top_flops.py`` also writes into the port net table the nets of each
read bus port's combinational cone, forward from an input and backward
from an output, up to the first flops or partitions and four logic cells
deep, buffers and inverters not counted, and leaving out clock nets and
nets of more than 32 pins. The first version counted the repeaters as
cells, stopped on the multiplexer's output and changed nothing: its
legalized figures equalled plan C's to the digit. That run also showed
that the plan's stamp did not hold the table (commit ``89106b0``).

3 Figures
=========

Worst setup slack of each bus in ps. Plan C is rehearsal 5's (commit
``90d19a3``, four threads, on T20's routed top). The change's first
version, which opened no further net on these paths, gave the same
legalized figures to the digit on this base at one thread.

================= ========= ========= ==========
Bus               C, legal  Cone,     Cone,
                            plan      legal
================= ========= ========= ==========
``axi_araddr``    -29.3     +11.4     +10.8
``axi_arcache``   -7.6      +10.3     +9.2
``axi_arid``      +18.1     +33.8     +33.3
``axi_arlen``     +45.9     +9.5      +7.1
``axi_arprot``    -14.8     +3.0      +0.9
``axi_arready``   -10.5     +4.6      +4.6
``axi_arvalid``   +78.0     +78.5     +78.0
``axi_rdata``     +52.5     +44.7     +44.7
``axi_rid``       +18.6     +19.7     +19.1
``axi_rready``    +21.9     +15.5     +14.4
``axi_rresp``     +99.9     +100.8    +99.9
``axi_rvalid``    +60.6     +48.8     +47.8
================= ========= ========= ==========

The flop stage listed 6,563 port path nets (6,332 before), the plan
opened 6,617 nets, took out 2,811 of the base's hold buffers (2,806
before) and wrote 64 nets and 4,473 cell steps (19 and 4,317 before).
The plan's repair stopped short of its 60 ps margin on every AR output
(+3.0 to +11.4 ps on its estimate), so the pins' move is still the
limit there.

The global route stage read every bus above +50 ps (``axi_arprot``
+60.2 ps, ``axi_arready`` +50.8 ps, 0 failing ports). That figure is not
comparable with rehearsal 5's: on this base no net has detailed wires
("0 routed wires removed"), while on a routed base the same stage read
23 to 67 ps below the legalized figures.

4 Not run
=========

Detailed routing, extraction, the final stage, the cost count and the
ECO sign-off were not run. The global route figures of a routed base
wait for the ECO revision's run on the signed-off base.
