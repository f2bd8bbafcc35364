.. ===========================================================================
.. README.rst : table of the implementation runs
.. ===========================================================================

==========================
Laberge-TDMA run table
==========================

Each run that decided something is listed below with the stage it
reached. Setup figures are at SS (0.63 V, 100 C) with 5% OCV and 30 ps of
setup uncertainty, hold figures at FF with 8 ps, both from the flow's own
stage summary. Placement and global routing figures use estimated
parasitics, and the top's figures rest on the channel's abstract, so they
are estimates unless a run says it was extracted. A dash means
that the stage did not give the figure.

1 Channel partition
===================

The channel runs are listed below. Area is the standard-cell area.

===== ================== =============== ========= ========== ======== ========== ============ ========== ======= ====================
Run   Record             Stage reached   WNS (ps)  TNS (ps)   Hold     Overflow   DRC          Area       Util.   Tree (commit)
                                                              (ps)                             (um2)      (%)
===== ================== =============== ========= ========== ======== ========== ============ ========== ======= ====================
P0    channel_place\_    placement       -17.0     -482.2     --       --         --           4,915.1    38.7    ``25b26bd``
      timing
P6    channel_place\_    placement       +17.5     0          -9.6     --         --           --         39.4    ``6951728``
      timing
F1    channel_flow_1     clock tree      0.0       0          +4.5     --         --           5,415.8    41.8    ``df5614f``
F2    channel_flow_2     global route,   -1,218    --         --       0          --           --         --      ``df5614f``
                         stopped
F3    channel_flow_3     detailed route, 0.0 (GR)  0 (GR)     +6.2     0          1,227 after  5,443.2    41.9    ``b6b54a4``
                         stopped                                       (GR)       3 passes
F4    channel_flow_4     global route    0.0       0          +8.0     0          --           5,450.6    48.6    ``98fd706``
F5    channel_flow_5     final and GDS   0.0       0          +3.0     0          0 (router)   5,452.2    48.6    ``5837431``
F6    channel_flow_6     final and GDS   0.0       0          +3.8     0          0 (router)   5,421.7    48.4    ``f031a50``
F7    channel_flow_7     final and GDS   0.0       0          +3.8     0          0 (router)   5,421.3    48.4    ``8264375``
P8    channel_flow_8     placement       -8.3      -164.2     -0.8     --         --           5,408.0    48.3    ``85546ed``
F8    channel_flow_8     final and GDS   -23.2     -674.1     -1.3     0          0 (router)   5,773.8    48.9    ``7a09b32``
F8    channel_flow_8     ECO round 1,    -10.7     -79.1      +7.8     0          0 (router)   5,779.5    48.9    ``b21627d``
                         final
F9    channel_flow_9     placement       -22.6     -4,262.7   -1.0     --         --           --         --      ``92adf6f``
F9    channel_flow_9     ECO round 1,    +21.3     0          +7.8     0          0 (router)   5,776.7    48.9    ``33b3fed``
                         final
F10   top_flow_15        ECO round 1,    +21.3     0          +7.8     0          0 (router)   5,776.7    48.9    ``2812071``
                         final
===== ================== =============== ========= ========== ======== ========== ============ ========== ======= ====================

F10 is F9's flow built again from an empty build folder (top flow 15),
and gives its figures exactly. F5's and F6's final figures are timed on
the extracted parasitics of their final stage. F2's -1,218 ps was the scan enable net at the functional clock, repaired
for slew into a chain of buffers. F3 was stopped in its fourth detailed
routing pass when F4's smaller floorplan replaced it.

2 Top level
===========

The top runs are listed below. Cells count every placed standard cell of
the top, buffers included, and the eight partitions are abstracts.

===== ================== =============== ========= ============ ======== ========== ======= ========== ====================
Run   Record             Stage reached   WNS (ps)  TNS (ps)     Hold     Overflow   DRC     Cells      Tree (commit)
                                                                (ps)
===== ================== =============== ========= ============ ======== ========== ======= ========== ====================
T1    top_place_1        placement       -125.8    -380.9       -9.1     --         --      32,767     ``bc43c50``
T2    top_place_2        placement       -118.1    -936.3       -9.1     --         --      32,805     ``c9383d0``
TF1   top_flow_1         placement and   -112.6    -676.3       -9.1     0 (est.)   --      33,049     ``6d80e6d``
                         route estimate
T3    top_place_3        placement       -256.9    -2,786.5     -9.1     --         --      33,410     ``4b1088e``
T4    top_place_4        placement       -237.7    -354,283.6   -9.1     --         --      33,340     ``0e065e1``
T5    top_place_5        placement       -158.7    -3,298.6     -9.1     --         --      33,507     ``5cff032``
TF3   top_flow_3         global route,   -422.0    -298,957.0   -256.0   0          --      38,338     ``599111a``
                         stopped
T6    top_place_6        placement       -103.1    -624.2       -24.7    --         --      32,468     ``8264375``
TM    top_flow_4         clock tree      -268.5    -1,955.1     -223.2   --         --      38,371     ``d3743ad``
TM    top_flow_4         global route    -505.0    -210,162.8   -277.9   0          --      38,880     ``2f257dd``
TM    top_flow_4         final and GDS   -287.3    -285,860.4   -62.7    0          0       38,880     ``93adabd``
T7    top_place_7        placement       -0.1      --           -15.2    --         --      34,735     ``f609a4a``
TR1   top_clock_1        global route,   --        --           --       --         --      --         ``cb3a343``
                         balance only
T8    top_flow_5         placement       -11.9     -11.9        -10.2    --         --      34,704     ``fb42468``
T8    top_flow_5         clock tree      -209.2    -1,407.0     +9.8     --         --      40,498     ``fb42468``
T9    top_flow_6         placement       +0.4      0            -9.9     --         --      34,689     ``33b3fed``
T9    top_flow_6         clock tree      -47.4     -302.1       +8.1     --         --      40,473     ``fc5745a``
T9    top_flow_6         global route,   -732.8    -182,793.1   -3.3     2          --      --         ``4352ba6``
                         stopped
T9    top_flow_6         global route,   -484.1    -80,686.1    +10.1    2          --      --         ``c436d5c``
                         stopped
T9    top_flow_6         global route    -186.2    -63,343.2    +10.2    0          --      --         ``1763787``
T10   top_flow_7         placement       -12.0     -12.2        -12.0    --         --      34,296     ``5c560e0``
T10   top_flow_7         clock tree      -34.7     -40.5        +8.0     --         --      38,890     ``5c560e0``
T10   top_flow_7         global route    -123.7    -29,028.5    +10.3    0          --      39,162     ``925c6d3``
T10   top_flow_7         detailed route, -164.1    -104,361.4   -20.4    0          120     --         ``925c6d3``
                         extracted
T11   top_flow_8         global route    -104.4    -39,254.0    +7.7     0          --      44,869     ``f047807``
T11   top_flow_8         detailed route, -307.0    -178,534.2   -18.0    0          12      --         ``f047807``
                         extracted
TC2   top_flow_8         global route    -165.1    -862.3       +5.6     0          --      45,475     ``8af64dc``
                         (trial, fitted
                         wire figures)
T12   top_flow_9         placement       -12.5     -12.8        --       --         --      34,649     ``9f05042``
T12   top_flow_9         clock tree      -46.3     -59.5        +6.5     --         --      39,168     ``9f05042``
T12   top_flow_9         global route    -142.0    -935.5       +5.0     0          --      45,475     ``9f05042``
T12   top_flow_9         detailed route, --        --           --       --         236     --         ``9f05042``
                         stopped                                                    (pass
                                                                                    19)
TH1   top_flow_9         global route    -115.6    -7,711.1     --       0          --      --         ``9f05042``
                         (trial, 80 um                                                                 and a probe
                         hops)                                                                         script
TR2   top_flow_9         placement       0.0       0            --       --         --      --         ``0ea2428``
                         (trial, target                                                                (same RTL,
                         RTL)                                                                          side branch)
TR2   top_flow_9         clock tree      0.0       0            +8.3     --         --      --         ``0ea2428``
TR2   top_flow_9         global route    -742.1    -1,116,713   --       0          --      --         ``0ea2428``
T13a  top_flow_10        placement       -2.7      -2.7         -10.0    --         --      36,843     ``5ddccb0``
T13a  top_flow_10        clock tree      0.0       0            +7.1     --         --      41,613     ``5ddccb0``
T13a  top_flow_10        global route,   --        --           --       (35        --      --         ``5ddccb0``
                         stopped                                         passes)
T13   top_flow_10        placement       0.0       0            -10.5    --         --      36,204     ``ddb7413``
T13   top_flow_10        clock tree      -12.8     -16.9        +5.1     --         --      41,034     ``ddb7413``
T13   top_flow_10        global route    -116.3    -8,631.7     -2.2     0          --      47,367     ``ddb7413``
TT14  top_flow_10        placement       0.0       0            -11.4    --         --      --         ``0d8a844``
                         (trial)
TT14  top_flow_10        clock tree      -3.9      -4.5         +7.6     --         --      39,966     ``0d8a844``
TT14  top_flow_10        global route    -73.9     -628.6       +6.4     0          --      46,383     ``0d8a844``
TT15  top_flow_10        placement       0.0       0            -11.9    --         --      35,887     ``29faeda``
                         (trial)
TT15  top_flow_10        clock tree      -0.5      -0.5         +7.1     --         --      40,529     ``29faeda``
TT15  top_flow_10        global route    -79.4     -9,065.7     +7.7     0          --      47,037     ``29faeda``
T14   top_flow_11        placement       0.0       0            -11.9    --         --      36,252     ``fc2290a``
T14   top_flow_11        clock tree      -16.9     -17.3        +6.9     --         --      40,901     ``fc2290a``
T14   top_flow_11        global route    -107.0    -46,597.8    +3.3     0          --      47,320     ``fc2290a``
T14   top_flow_11        detailed route  --        --           --       --         0       --         ``fc2290a``
T14   top_flow_11        first           -176.1    --           -12.8    --         0       --         ``fc2290a``
                         extraction
T14   top_flow_11        final (after    -160.2    -25,855.8    -0.8     --         0       47,670     ECO ``c7ccb0b``
                         ECO round)
T14   top_flow_11        sign-off        -160.2    -25,860      -48.8    --         1 + 38  47,670     ``fc2290a``
                         (FAIL)                                  (shift)            DRC
TT16  top_flow_11        clock tree      -11.9     -24.4        +6.9     --         --      --         ``56026a8``
                         (trial, tracker                                                               (by hand,
                         on one tap)                                                                   T14's
                                                                                                       placement)
TT16  top_flow_11        global route,   --        --           --       (4         --      --         ``56026a8``
                         stopped                                         attempts)
E5    top_flow_11        ECO probe on    -135.3    --           -7.1     --         --      --         ``efee914``
                         T13 (swaps)                                                                   (by hand)
E9    top_flow_11        ECO probe on    -135.3    --           -0.9     --         --      --         ``c7ccb0b``
                         T13 (swaps,                                                                   (by hand)
                         17 cells
                         changed)
T15   top_flow_12        placement       -9.0      -9.0         -11.0    --         --      36,561     ``7d445da``
T15   top_flow_12        clock tree      -12.5     -12.5        +7.4     --         --      41,048     ``7d445da``
T15   top_flow_12        global route,   -1,235.6  -159,765.8   --       (106       --      --         ``7d445da``
                         stopped (wide                                   detours)
                         rule, 300 nets)
TW1   top_flow_12        global route    -461.6    -5,720.1     +2.0     0          --      47,275     ``82c6fcd``
                         (trial, wide                                                                  (by hand,
                         rule, 150 nets)                                                               limit 150,
                                                                                                       T15's tree)
T15   top_flow_12        global route    -731.2    -24,530.1    +4.3     0          --      47,275     ``9e61088``
                         (third sizing                                   (1 detour)
                         round); stopped
                         in detailed
                         route
T15   top_flow_12        global route    -106.7    -8,587.5     +4.3     0          --      47,275     ``b2d937e``
TW2   top_flow_12        global route    -104.7    -2,138.5     +2.3     0          --      47,275     ``b2d937e``
                         (trial, side                                                                  (by hand,
                         bus wide)                                                                     T15's tree)
T16   top_flow_13        placement       -3.6      -11.1        -11.6    --         --      36,756     ``8d883b9``
T16   top_flow_13        clock tree      -6.1      -6.1         +7.4     --         --      41,424     ``8d883b9``
T16   top_flow_13        global route    -93.7     -13,406.6    +7.1     0          --      48,159     ``8d883b9``
T16   top_flow_13        detailed route  --        --           --       --         85      --         ``8d883b9``
                                                                                    after
                                                                                    20
                                                                                    passes
TW4   top_flow_13        global route,   --        --           --       (first     --      --         ``c0e64d7``
                         stopped (ID                                     route not                     (by hand,
                         table M2 to M4                                  cleared)                      T16's tree)
                         at 0.40)
TW5   top_flow_13        global route    -90.5     -46,741.0    -3.7     0          --      --         ``a0c8a4d``
                         (trial, ID                                                                    (by hand,
                         table on one                                                                  T16's
                         tap)                                                                          placement)
T16   top_flow_14        first           -172.0    -115,831.5   -18.4    --         85      48,159     ``8d883b9``
                         extraction (ECO                                                               (ECO stage
                         stage); stage                                                                 resumed on
                         stopped                                                                       ``f454bc9``)
TW6   top_flow_14        clock tree      -81.7     -205.5       +7.6     --         --      41,078     ``1401a52``
                         (trial,
                         stopped)
TW7   top_flow_14        placement       -42.5     -42.5        -11.1    --         --      36,619     ``9984d67``
TW7   top_flow_14        clock tree      -33.0     -122.3       +7.9     --         --      41,447     ``9984d67``
TW7   top_flow_14        global route    -94.3     -9,387.9     -40.1    0          --      47,611     ``9984d67``
                         (trial, 4
                         threads)
TW9   top_flow_14        placement       0.0       0            --       --         --      --         ``da01157``
TW9   top_flow_14        clock tree      -13.8     -55.8        +7.2     --         --      --         ``da01157``
TW9   top_flow_14        global route,   --        --           --       --         --      --         ``da01157``,
                         stopped                                                                       ``edf375e``
                         (GRT-0171,                                                                    (TW10)
                         TW10 abort)
TW8   top_flow_14        clock tree      -14.0     -123.4       +7.2     --         --      --         ``e8cdd65``
                         (tracker on
                         one tap)
TW8   top_flow_14        global route,   --        --           --       --         --      --         ``e8cdd65``
                         stopped
                         (GRT-0171)
T17   top_flow_15        placement       -163.7    -779.6       -11.9    --         --      36,596     ``b6056c1``
T17   top_flow_15        clock tree      -144.8    -881.0       +7.8     --         --      41,309     ``b6056c1``
T17   top_flow_15        global route,   --        --           --       --         --      --         ``b6056c1``
                         stopped
                         (GRT-0183,
                         GRT-0171)
TW11  top_flow_15        placement       -0.3      -0.3         -10.9    --         --      36,600     ``9ec5bc0``
                         (trial, 4
                         threads)
TW11  top_flow_15        clock tree      -20.4     -32.0        +7.9     --         --      41,657     ``9ec5bc0``
TW11  top_flow_15        global route,   --        --           --       --         --      --         ``9ec5bc0``
                         stopped
T18   top_flow_15        placement       0.0       0            -9.6     --         --      36,707     ``bb14ec4``
T18   top_flow_15        clock tree      -10.2     -10.2        +7.3     --         --      41,783     ``bb14ec4``
T18   top_flow_15        global route    0.0       0            -8.8     0          --      48,271     ``bb14ec4``
T18   top_flow_15        detailed route  --        --           --       --         0       --         ``bb14ec4``
T18   top_flow_15        first           -41.2     --           -14.3    --         0       48,271     ``bb14ec4``
                         extraction (ECO
                         stage)
T18   top_flow_15        after SLVT      -0.3      --           -14.3    --         0       48,271     ``bb14ec4``
                         swaps; ECO
                         routing
                         stopped
TW12  top_flow_15        global route    0.0       0            -7.9     0          --      --         ``c14bc5d``
                         (trial, tracker                                                               (T18's
                         on two roots)                                                                 placement)
S1    top_flow_16        final stage on  -41.2     -545.9       -6.0     --         0       48,271     ``bb14ec4``
                         T18's routed
                         database
                         (probe)
TW14  top_flow_16        ECO stage with  --        --           --       --         --      --         ``8ab8567``
                         the partitions'                                                               (T18's
                         delay buffers                                                                 routed
                         out, routing                                                                  database)
                         not ended
TW13  top_flow_16        global route    -2.8      -4.0         -6.0     0          --      48,127     ``2d99081``
                         (trial, balance                                                               (T18's tree)
                         on the kit's
                         figures)
T19   top_flow_17        placement       0.0       0            -9.6     --         --      36,747     ``889f55e``
                         (derated
                         abstract)
T19   top_flow_17        clock tree      -27.8     -44.1        +7.6     --         --      41,953     ``889f55e``
T19   top_flow_17        global route,   --        --           --       --         --      --         ``889f55e``,
                         stopped                                                                       ``b9cbadf``
                         (GRT-0183,
                         GRT-0172)
TW15  top_flow_17        placement       0.0       0            -9.6     --         --      36,888     ``8f30ed9``
                         (trial, no x10
                         buffers in the
                         placer's
                         repair)
TW15  top_flow_17        clock tree      -13.2     -26.0        +7.5     --         --      41,981     ``8f30ed9``
TW15  top_flow_17        global route    -8.9      -10.5        -3.3     0          --      48,199     ``8f30ed9``
T20   top_flow_18        TW15's stages   -8.9      -10.5        -3.3     0          --      48,199     ``0cc891d``
                         to global route
                         (same stamps)
T20   top_flow_18        detailed route  --        --           --       --         0       --         ``0cc891d``
                         (9,430 s)
T20   top_flow_18        first           -39.5     --           -21.4    --         0       48,199     ``0cc891d``
                         extraction (ECO
                         stage)
T20   top_flow_18        after SLVT      -31.0     --           -21.4    --         0       48,199     ``0cc891d``
                         swaps; ECO
                         routing in its
                         third attempt
T21   top_flow_19        placement,      -8.9      -10.5        -3.3     0          --      48,199     ``5fe6a39``
                         tree and global
                         route (TW15's
                         figures, from
                         an empty
                         folder)
T21   top_flow_19        detailed route  --        --           --       --         0       --         ``5fe6a39``
                         (6,449 s at 14
                         threads)
T21   top_flow_19        after SLVT      -31.0     --           -21.4    --         0       48,199     ``5fe6a39``
                         swaps (ECO
                         stage; T20's
                         figures)
TF2   top_flow_2         placement       -256.9    -2,786.5     --       --         --      33,410     ``0253608``
TF2   top_flow_2         clock tree      -353.7    -59,091.5    -425.7   --         --      34,526     ``3b3c2fd``
TF2   top_flow_2         global route,   -581.0    --           --       0 (first   --      --         ``c5000db``
                         stopped                                         pass)
===== ================== =============== ========= ============ ======== ========== ======= ========== ====================

The hold figure at placement is taken with ideal clocks and is not
repaired until the clock tree. TF2 ran on the RTL from before the
completion rework of commit ``0e065e1``, with the partition's planned
165 ps latency in place of a view with its tree, so its clock tree hold
figure is not repaired and its worst setup paths are the completion paths
that T4 and T5 removed. T3 to T5 share one flow, and the same
unchanged paths moved by up to 200 ps between placements, so their
differences are only partly the RTL's. T10's hold figures from the
tree on are read with ``lite_clk``'s FF latency alone; its extracted
line is the ECO stage's first extraction of the routed top, before any
ECO repair, with 120 routing violations left by the router.
T11 kept T10's placement and tree (their inputs were unchanged) and its
hold figures are read in the same way. TC2 is a trial of the flow of
commit ``8af64dc`` outside make (placement, tree and global routing from
T11's scan database), timed on the wire figures fitted to T11's
extraction, which read slower than the kit's figures of the other rows.
T12 on, the rows are timed on the same fitted figures. T12's detailed
route had reached pass 19 (236 violations) when the work stopped. TH1 and
TR2 are trials outside make at 2 to 4 threads: TH1 cut the long hops on
T12's tree, and TR2 ran the delivery-target RTL, later committed as
``0ea2428``, from synthesis, on the flow of ``9f05042``; its global
routing figure is set by detoured nets (top flow 9, section 3).
T13a is the top lane of a ``make signoff`` from an empty build folder;
its first route stopped on GRT-0183 after 35 extra passes with overflow
left. T13 is the lane run again on the next RTL and flow, and TT14 a
trial outside make at 4 threads on the RTL after it, and TT15 the same
with the read port reserve in the repair (top flow 10).
T17 is the top lane of the ``make signoff`` of top flow 15 from an empty
build folder, and TW11 a trial of its placement with the completion block
fixed, outside make at 4 threads. The trial branches of top flow 14 (TW8,
TW10) were not kept in the repository, so their commits are named there
but cannot be checked out. T18 is the top lane of the next ``make signoff``, after the
routing band of top flow 15, section 3; its extraction rows are read with
``lite_clk``'s latency, as the ECO stage times them, and give no TNS,
since the round report's TNS (-1,186.6 ps) is read without it. S1 is
T18's routed database taken through the final stage and a whole sign-off
run outside make, before any ECO repair; its DRC column is the sign-off
routing check's rules item.

3 Other records
===============

The records below hold no flow stage but decided something.

================== ==========================================================
Record             Decision
================== ==========================================================
channel_signoff_1  The first whole sign-off run of the routed channel (F5),
                   recorded before it ended: slack, equivalence, LVS, bench
                   and coverage pass; parasitics (16 nets), slew (37 pins
                   at SS) and port buffers (4 inputs) fail.
channel_flow_9     Channel sign-off runs 6 and 7 on F9, under ``make
                   signoff``: run 7 ends in SIGNOFF PASS (29 checks).
channel_signoff_2  The second to fourth whole sign-off runs: on F6,
                   gate-level simulation, power (59.4 mW at TT), IR drop
                   (0.84%), parasitics and slew pass, and run 3 ends in
                   SIGNOFF OPEN with three unbuffered scan inputs; run 4,
                   on F7, ends in SIGNOFF PASS.
top_signoff_1      The first whole sign-off run of the routed top (TM):
                   LVS, power, gate-level simulation, bench, mutants and
                   routing pass; slack, port skew, slew, IR drop and the
                   RTL comparison fail and are pending.
top_grid_1         The top's grid sized for the static drop: estimated at
                   1.95% VDD and 1.72% VSS on run TM's routed database
                   with the new grid, against 6.18% and 5.75% signed off
                   on its old one. No route was run on it.
top_grid_2         The sign-off power sources of both revisions now come
                   from the grid stage's own table: the committed one,
                   written for the 147.960 um die, put every point 2.43 um
                   south of a crossing of the 152.820 um die's grid.
top_signoff_rtl    The top's rtl check of sign-off run 1 traced to its
                   configuration, which did not yet hold partition 0's
                   scan inputs; no synthesis change was needed.
eco_rehearsal_1    The ECO scripts on run TM's routed database: 2,590 cells
                   added or moved (6.66%), the read bus short of 550 ps by
                   about 100 ps on estimated wire, detailed routing stopped
                   for memory.
eco_rehearsal_2    The ECO scripts on a copy of run T14's routed top: 2,648
                   cells added or moved (5.55%), axi_rdata about 60 ps
                   short at its median bit on M2 after global routing, with
                   14 detoured hops left, and detailed routing stopped over
                   16 GB. The wide rule would not fit the strip's M6.
eco_rehearsal_3    The same on T14's copy to global routing only: the route
                   stage reads its constraints before routing, so the hops
                   take M4 and M6 (M2 from 183,064 to 21,337 um), and M2
                   keeps 0.05 against the base's full M4 and M6 under
                   u_channel_3 (overflow 0, 4 detoured nets); 97 failing
                   read ports at 550 ps against 568 on the kit's wire
                   figures, 542 against 508 on the fitted ones.
eco_rehearsal_4    The ECO scripts on run T18's routed top to global
                   routing: 2,672 cells added or moved (5.53%), 104 read
                   ports short of 550 ps on the route stage's estimate
                   (worst axi_araddr, -71.7 ps), 0 overflow; T18's first
                   extraction keeps the 250 ps reserve on all read port
                   groups but axi_arready (235.6 ps) and axi_rid (247.1
                   ps).
eco_rehearsal_5    The ECO scripts on run T20's routed top to global
                   routing, three repair plans: with the base's 2,806 hold
                   buffers taken out of the read port paths, axi_rdata
                   reads -20.1 ps (5 of 512 bits failing) against -51.3
                   ps (104); the AR outputs keep -51.1 to -67.0 ps, out of
                   the plan's reach.
eco_rehearsal_6    The repair plan on run T21's placement with each read
                   port's combinational cone open to it: the legalized AR
                   outputs go from -29.3 ps (axi_araddr) to +0.9 ps or
                   better on every bus; the global route figures of a base
                   without detailed wires are not comparable.
channel_size       The channel counts 34,251 cells at synthesis with 32
                   expander lanes, 43% over the plan's 24,000. 16 lanes save
                   4% of the cells for half the line rate, so 32 stay.
================== ==========================================================
