.. ===========================================================================
.. top_flow_13.rst : run T16, the sizing rounds and the ID table
.. ===========================================================================

=====================================================================
Top flow 13: run T16, whole routes in the sizing rounds, the ID table
=====================================================================

Run T16 is the top lane of ``make signoff`` (``make signoff-lane-top``) on
commit ``8d883b9``, from synthesis, at 11 threads, in the build folder that
held T15. It is the first run with the read tracker's count of reads in
flight restructured, the wide rule on the side bus and the core reset,
and the sizing rounds of global routing closed by whole routes. The
channel's stages and views were unchanged and were not rebuilt.

1 Sizing rounds closed by whole routes
======================================

The incremental routes that closed the sizing rounds had each taken one
net of the slot lookup around the ID table (top flow 12, section 9). Each
round now ends as the closing route does: pin access again, a whole
route with every long net marked and the most critical third routed by
resistance, and the detour check (commit ``8d883b9``). The stage's lines
on T16 and on the runs before it are listed below.

====================== ============== ============== ==============
Figure                 T15            TW3            T16
                       ``b2d937e``    ``6c3dd25``    ``8d883b9``
====================== ============== ============== ==============
closing route detours  0              0              0
round 1 detours        0              1              0
round 1 setup (ps)     -124.1         -667.5         -90.2
round 2 detours        0              2              0
round 2 setup (ps)     -124.1         -719.9         -93.7
stage TNS (ps)         -8,587.5       -102,683.6     -13,406.6
stage time (s)         2,294          --             3,713
====================== ============== ============== ==============

T15's line is that of its second round. T15's third round and TW3 lost
their setup to the detoured net. No net was detoured in T16. The two
whole routes add about 20 minutes to the stage.

The stage's other figures on T16 are 0 overflow, hold +7.1 ps at FF with
``lite_clk``'s FF latency, 48,159 standard cells, 6.7% SLVT and 75.1%
utilization. Its clock report reads skew across the levels 82.2 ps and
insertion 607.1 ps at SS (T15: 63.6 and 588.4 ps), with ``u_channel_4``
and ``u_channel_6`` at 607.1 and 606.8 ps after the balance gave each a
delay buffer. These are routing estimates with the fitted layer figures,
which overstate the trunk's wide wires. Only the extraction can say
whether the insertion keeps the 595 ps of the own clock check.

2 Worst paths at global routing
===============================

The stage's worst endpoints are listed below.

========================================================= ========= ======
Path                                                      Slack     Levels
                                                          (ps)
========================================================= ========= ======
``deliver_rst_n_reg`` to ``u_req_hop_6.up_ready``         -93.7     11
``u_id_table.head_valid[60]`` to ``head_target[46]``      -71.9     17
``deliver_rst_n_reg`` to ``u_req_hop_6.up_count[0]``      -67.3     10
``deliver_rst_n_reg`` to ``u_req_hop_7.up_turns[0]``      -65.9     9
``u_id_table.head_valid[8]`` to ``tail_channel[20]``      -52.4     16
========================================================= ========= ======

The side bus is no longer among the twenty worst endpoints (T15: -106.7 ps
on ``rd_valid`` into ``u_channel_0``).

2.1 Logic reset
---------------

The RTL gives the top's logic reset (``logic_rst_n``) and two copies of it
with ``keep``, for the read tracker and for its beat delivery gate, all
loaded from ``rst_n & core_rst_n`` on the same edge. Synthesis kept the
two copies and merged ``logic_rst_n`` into one of them, so the netlist
has no ``logic_rst_n_reg``. The merged flop ``deliver_rst_n_reg`` drives
the delivery gate and every request hop, spine and dispatch reset (167
loads through 29 nets). Placement put it at x = 201 um, about as far east
as the 500 ps budget of ``rst_n`` from the west edge allows (the tracker's
copy sits at x = 204 um), and the hops of partitions 6 and 7 are 700 to
900 um further east. The path into ``u_req_hop_6.up_ready`` runs through
eight repeaters of 60 to 110 ps each::

     107.1  682.7 ^ deliver_rst_n_reg/QN (SDFHx1_ASAP7_75t_L)
      71.5  754.2 ^ place21651/Y (BUFx5_ASAP7_75t_SL)
     106.8  861.0 ^ place21650/Y (BUFx3_ASAP7_75t_SL)
     109.1  970.1 ^ place21649/Y (BUFx3_ASAP7_75t_L)
      86.6 1056.7 ^ place21648/Y (BUFx4f_ASAP7_75t_L)
      91.4 1148.1 ^ place21647/Y (BUFx2_ASAP7_75t_L)
      60.2 1208.4 ^ place21646/Y (BUFx3_ASAP7_75t_SL)
      91.6 1300.0 ^ place21645/Y (BUFx3_ASAP7_75t_SL)
      97.5 1397.5 ^ place21644/Y (BUFx3_ASAP7_75t_L)

The launch clock is in group 2 and the capture clock in group 6, on the
two halves of the trunk, so 5% derating on about 500 ps of unshared tree
on each side also counts against it (section 2.2). A reset that must
reach the whole strip on the edge after the pin is bound by wire and by
the pin's budget, so the lasting fix is in the RTL. The flow's part is
the wide rule on the reset tree's long nets, which trial TW4 tries
(section 4).

2.2 ID table across the trunk's split
-------------------------------------

The worst ID table path was timed again in a session with the SS corner
alone on the stage's routing estimate (``5_1_grt_estimate_ss.spef``). It
launches in group 3 and captures in group 4, whose clock paths share only
the trunk's first buffer (``clk_trunk_``)::

    launch  578.9 ^ u_read_tracker.u_id_table.head_valid[1]_reg/CLK
    capture 490.6 ^ u_read_tracker.u_id_table.head_target[46]_reg/CLK (+1,000)
            6.9   clock reconvergence pessimism

The latest and earliest arrivals at each of these clock pins differ by
about 63 ps (578.9 and 512.6 ps at the launch pin, 553.3 and 490.6 ps at
the capture pin). The two groups' late arrivals differ by 25.6 ps; the
rest of the 88.3 ps between launch and capture is the derating of the
unshared tree, which the reconvergence credit does not return. The table
spans x = 443 to 550 um (middle 80% of its 1,920 flops), and the taps of
groups 3 and 4 lie either side of it. Trial TW5 puts the table's
registers on one tap (section 4).

3 Detailed routing
==================

The violations after each pass of the routing stage are listed below for
T14, T15 and T16.

===== ========= ========= =========
Pass  T14       T15       T16
===== ========= ========= =========
0     41,891    45,294    60,480
1     12,321    14,622    18,518
2     11,570    14,703    17,410
3     2,442     4,850     5,809
4     1,048     2,876     3,444
5     531       2,325     2,569
6     346       1,959     1,963
7     259       1,727     1,687
8     185       1,467     1,500
9     132       1,278     1,316
10    39        --        991
11    20        --        589
12    14        --        501
13    14        --        310
14    0         --        213
15    --        --        153
16    --        --        131
17    --        --        131
18    --        --        115
19    --        --        108
end   0         --        85
===== ========= ========= =========

T15 was stopped after its tenth pass. T16 ran its 20 passes and ended
with 85 violations and no antenna violation, and wrote its routed
database. The stage took 16,383 s (T14: 5,264 s); its first two passes
took 26 and 35 minutes at 11 threads (peak 20.0 GB). The violations that the
stage writes after pass 5 lie mostly in the ID table, as in T15
and T14:

===================================== ========= ========= =========
Figure                                T14       T15       T16
===================================== ========= ========= =========
violations after pass 5               531       2,325     2,569
within x = 440 to 540, y = 0 to 35 um 515       2,321     2,556
on M2, M3, M4                         457       2,009     2,302
===================================== ========= ========= =========

Most are end-of-line keep-outs and shorts on M2 to M4, between the many-pin
nets of the table's selects (for example ``net18952``, 21 pins in a 22 by
15 um box) and the rails. The table's cell density (55 to 62% in 10 um
bins) and pin density (1,450 to 1,650 pins per 100 um2) are no higher than
in the rest of the strip's middle, and global routing saw no overflow
there, so the router's model of the table's M2 to M4 is too generous.
Trial TW4 gives global routing less of M2 to M4 over the table (section 4).

4 Trials TW4 and TW5
====================

Both trials ran outside make at 4 threads, beside T16's detailed routing,
on copies of T16's databases, with the scripts of trial branches.

* TW4 (commit ``c0e64d7``): T16's tree, global routing with a layer
  adjustment of 0.40 on M2 to M4 over the middle 80% of the ID table's
  flops (x = 443.4 to 550.0 um, y = 7.0 to 28.6 um), and the wide rule
  also on the long nets of the logic reset's tree.
* TW5 (commit ``80c7204``): T16's placement, the tree with the ID table's
  1,920 registers on one tap (tap 3), then TW4's global routing.

TW4's first route had not removed its overflow after 50 extra passes
(T16's needed 10), and the router took the non-default rule off the ID
table's clock nets to make room (GRT-0273 on ``clknet_0_clk_group_3_net``
and ``clknet_1_1_0_clk_group_3_net``). An adjustment of 0.40 over the
table leaves its own nets too little of M2 to M4, so TW4 was stopped in
its second route and the variant is not taken. A milder setting was not
tried.

TW5 was run again without the table's adjustment (commit ``a0c8a4d``),
so that it tries the cluster and the reset tree's wide rule alone. Only
101 of the table's registers changed tap (group 3 grew from 2,556 to
2,657 registers), because most of the table already lay nearest tap 3.
Its figures against T16's are listed below.

=============================== ============ ============
Figure                          T16          TW5
=============================== ============ ============
tree stage skew, insertion (ps) 54.8, 564.3  54.8, 564.3
round 1 setup (ps)              -90.2        -119.1
round 2 setup (ps)              -93.7        -90.5
stage TNS (ps)                  -13,406.6    -46,741.0
hold at FF with lite latency    +7.1         -3.7
skew, insertion (ps)            82.2, 607.1  91.4, 619.1
wide nets                       89           97
stage time (s)                  3,713        4,070
=============================== ============ ============

TW5's twenty worst endpoints are all inside the ID table, from
``head_valid[18]`` to the head entries (-90.5 to -85.3 ps, 15 to 17
levels), launched and captured in group 3. The logic reset's paths left
that list. With both ends on one tap the table still misses, and its TNS
is three times T16's, so the derating across the trunk's split is not
the table's main loss: its 15 to 17 levels are. The cluster is not taken.
The reset tree's wide rule is worth taking into the flow, but its gain
can only be read on an extraction.

5 State at the end of the record
================================

T16's detailed routing ended with 85 violations after its 20 passes and
wrote ``5_2_route.odb``. Its ECO stage had just started when this record
was written, and it ends with the working session, so T16 has no
extraction, ECO round or sign-off yet. T14's sign-off (SIGNOFF FAIL,
setup -160.2 ps) stays the latest.

Open after this record:

* The ID table's next state, 15 to 17 levels from ``head_valid`` to the
  head entries, -71.9 ps (T16) and -90.5 ps (TW5) at global routing. It
  needs a shallower select in the RTL.
* The logic reset: the merged ``logic_rst_n`` and ``deliver_rst_n`` flop
  sits where the ``rst_n`` budget allows, 700 to 900 um from the hops of
  partitions 6 and 7. A reset that reaches the strip one edge later, from
  copies beside their loads, is the RTL fix. It moves the reset edges of
  the reset table in the Laberge-TDMA specification, section 3.3, for every
  group alike.
* Detailed routing in the ID table: about 2,500 violations after
  pass 5 in T15 and T16 against 531 in T14, with 26 and 35 minutes for
  the first two passes.
* Skew and insertion at global routing (82.2 and 607.1 ps on T16) above
  T15's, read on estimates only.
