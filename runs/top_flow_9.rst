.. ===========================================================================
.. top_flow_9.rst : run T12 and the side bus at global routing
.. ===========================================================================

=========================================================
Top flow 9: run T12 and the side bus at global routing
=========================================================

Run T12 is the top lane of ``make signoff`` on commit ``9f05042``
(``make signoff-lane-top``, 11 pinned threads), the first run through
make of the flow of commits ``8af64dc`` and ``dcba5a5``: the wire figures
fitted to T11's extraction, three sizing rounds after the closing route
with resistance-aware windows, and the ``desc_word`` register placed
first between ``u_channel_0`` and ``u_channel_7``. Placement ran again
because ``top_place.tcl`` had changed. This record gives its stages, the
reading of its global routing paths, and four trials made beside it.

1 Run T12
=========

The stages of T12 are listed below. Setup is at SS and hold at FF, both
from the stage summaries, and global routing is timed on the fitted wire
figures.

================= ========= =========== ======= ========= ========= ======
Stage             WNS (ps)  TNS (ps)    Hold    Skew,     Cells     Time
                                        (ps)    insertion           (min)
                                                (ps)
================= ========= =========== ======= ========= ========= ======
placement         -12.5     -12.8       --      --        34,649    3
clock tree        -46.3     -59.5       +6.5    58.9,     39,168    2
                                                568.4
global route      -142.0    -935.5      +5.0    73.1,     45,475    31
                                                619.1
detailed route    --        --          --      --        --        see 1.1
================= ========= =========== ======= ========= ========= ======

Placement and the tree gave exactly trial C2's figures (top flow 8), and
global routing the same cells, skew and insertion. The closing route
ended with no overflow (M6 at 65.8% of its resource over the whole die,
M4 at 25.6%). Insertion reads 619.1 ps on the fitted figures, which
overstate the trunk's double-width wire, so the tree's figure on
extraction is still to be read against the 575 ps target. Global routing
left 24 lines of slew misses, mostly scan inputs of the request hops
(up to 392.7 ps against 320 ps).

1.1 Detailed routing
--------------------

The route's log read 236 violations after pass 19, 3 h 25 min after the
stage began, against 130 min for all of T11's passes at 8 threads. The
work then stopped with the route stage still running, so its last count,
its antenna step and its database are not known. Its first passes went as T11's (40,318 violations after pass 0,
13,589 after pass 1, 1,125 after pass 9), but from pass 13 on each pass
ran on one or two threads (cpu time equal to elapsed time, 11 to 22 min a
pass) while the count fell slowly: 449, 385, 340, 337, 337 and 236 after
pass 19. Four cores were used by the trials below for most of this time.
T12 has no extraction and no sign-off figures.

2 The worst paths at global routing
===================================

The 20 worst endpoints of T12's global routing are listed below. Every
one but the ID table's own paths ends at a partition pin of the side bus,
or starts from the descriptor word's register chain.

=========================================== ========= ======= ============
Endpoint                                    Slack     Levels  Start
                                            (ps)
=========================================== ========= ======= ============
``u_channel_7/rd_valid``                    -142.0    15      ``route_id``
``u_channel_7/rd_slot[4]``                  -50.4     13      ``slot_id``
``u_channel_7/rd_meta``                     -48.8     14      ``route_id``
``u_channel_0/rd_valid``                    -48.7     18      ``route_id``
``u_dispatch.desc_word[13]_reg/D``          -39.2     20      queue
``u_channel_6/rd_valid``                    -38.6     17      ``route_id``
``u_channel_0/rd_err``                      -36.3     7       ``beat_resp``
``u_channel_7/rst_n``                       -32.4     9       core reset
``u_channel_0/rd_data[497]``                -27.9     7       ``rd_data``
=========================================== ========= ======= ============

Two kinds of path are short. ``rd_err`` and ``rd_data`` into
``u_channel_0`` are wire alone: the R port register sits near x = 770 um,
beside the R pins, and the hops to the partition's pins at x = 46 um
take 773 ps for 730 um (about 1.06 ps/um). ``rd_valid`` into
``u_channel_7`` carries logic as well: from ``route_id[2]`` the ID
copy's buffers, the 64-to-1 select of the channel bits and their decode
take 374 ps, and the hops from x = 547 to 1074 um take another 413 ps
(0.78 ps/um). The hops of the ``rd_err`` path are listed below (an
OpenROAD session on a copy of T12's ``5_1_grt.odb`` with a probe script
outside the repository).

============================== =========== =========== ==========
Hop                            Length (um) Load (fF)   Delay (ps)
============================== =========== =========== ==========
``place17119`` (BUFx10)        89          49.3        84.6
``place17118`` (BUFx10)        153         47.1        151.2
``place17117`` (BUFx8)         159         36.1        163.6
``place17116`` (BUFx4f)        145         40.3        124.9
``partition_stub`` (BUFx4)     148         1.8         143.6
============================== =========== =========== ==========

With every buffer of a long net on the violating paths set to BUFx16f in
place (no legalization, same routes), ``rd_err`` rose from -36.3 to
+27.6 ps, but the hops of about 150 um still took 110 to 150 ps, and the
worst path did not move (-143.4 ps): the select and decode in front of
``rd_valid`` are the larger part of it.

3 Trials
========

Each trial ran stages outside make at 2 or 4 threads, beside T12.

* B1 read trial C2's ``5_1_grt.odb`` and allowed new buffers in the first
  of the three sizing rounds. Setup went from -165.1 to -156.0 ps and did
  not move in the next two rounds: the resizer inserted 20 buffers and
  could not rebuild the hops of ``rd_valid``. Not taken.
* H1 ran T12's global routing stage from its tree with one step added in
  the first repair window: every driver-to-load hop over 100 um on a path
  under +30 ps was cut into even hops of 80 um by BUFx12f buffers on the
  straight line between its pins (1,295 buffers on 1,074 hops). It read
  -115.6 ps and TNS -7,711.1 ps, against -142.0 and -935.5 ps. The shorter
  hops took 37 to 73 ps each, so ``rd_valid`` into ``u_channel_0`` crossed
  its 436 um at 0.90 ps/um against T12's 0.77 ps/um: with hops this short
  the buffers' own delay dominates, and the added cells moved other paths
  (the ID table's next state, ``desc_word``) to -47 to -63 ps. Not taken.
* R2 ran synthesis to global routing on the RTL change of section 4
  (a side branch, at 2 threads). Synthesis gave 27,141 cells
  (25,365 before). Placement read 0.0 ps (T12: -12.5) and the tree 0.0 ps
  with hold +8.3 ps (T12: -46.3 ps), with no side-bus path among the ten
  worst endpoints of the tree stage. Its global routing read -742.1 ps and
  TNS -1,116,713 ps, for the cause in R2b.
* R2b repeated R2's global routing stage at 4 threads with a count, after
  each route, of the nets whose route guides exceed three times their pin
  box's half perimeter plus 100 um. The figures were the same as R2's,
  and the count grew with every incremental route: 7 after the first
  route, 14 after the closing route, then 17, 22 and 33 after the three
  sizing rounds, the worst 629 um of guides for a 92 um net. All of the
  long ones cross the strip between x = 393 and 583 um, beside the ID
  table, on M4, M5 and M7. The worst path (``route_id[48]`` to
  ``u_channel_0/rd_meta``) spends 786 ps on one such net. T12's own
  database has 10 such nets, none over 230 um of guides.

4 RTL change on trial: delivery target in the ID table
=======================================================

The ID table keeps, beside each head read's live flag and channel, an
eight-bit delivery target, registered from the same next state: the
channel in one-hot form while the read is live and zero otherwise. Each
channel's ``rd_valid`` is then bit c of the target selected by its own
ID copy, gated by the beat's valid and the delivery reset, with no decode
behind the select (Laberge-TDMA read path, section 2.2). The R port
register holds nine ID copies for the side buses (one for each channel
and one for the meta flag) and five for the counts. The bench runs give
the same cycle counts as before (13,946 cycles, 986 read beats per
kcycle), the top's coverage passes, and the mutant draw passes with the
survivors of the Mutants without a port test list. The table's new
assertion (target against flag and channel) fails every run when the
channel in the target's next state is planted off by one. The side
branch that R2 ran was not kept, and the change was made again on main
as commit ``0ea2428`` from the same design: its bench gives the same
13,946 cycles and 986 read beats per kcycle, a planted target whose
channel is off by one fails all 12 runs of the bench on the table's
assertion, the top's coverage passes, and the mutant draw passes with
survivors 0, 8, 13 and 110, the same as before the change. The top's
channel netlist does not change with it (the channel's synthesis output
is byte-identical), so the signed-off channel stands.

5 Open
======

* The incremental routes that close the global routing stage's sizing
  rounds leave nets detoured by hundreds of microns when the strip's
  centre is full (R2b). Commit ``b090791`` makes the stage find such nets
  after the closing route and after each sizing round and route them
  again as plain signal nets, which may take M2 and M3 across the crowded
  stretch; it is judged by the next top run (top flow 10).
* The last passes of the top's detailed routing run on one or two
  threads and converged slowly in T12; a top lane does not fit in six
  hours as it stands.
* T12's extraction, ECO round, final stage and sign-off were not reached.
