.. ===========================================================================
.. top_flow_18.rst : run T20, the derated abstract routed in detail
.. ===========================================================================

==============================================================
Top flow 18: run T20 through detailed routing and the ECO stage
==============================================================

``make signoff`` ran on commit ``0cc891d`` in a checkout whose build
folder held the databases of trial TW15 up to global routing
(``runs/top_flow_17.rst``, section 4). Every stamp up to
``5_1_grt.odb`` matched, so T20 is TW15's placement, tree and global
route, taken on by make through detailed routing and the ECO stage. The
top's threads were pinned at 11 beside the channel's sign-off at 4.

1 Channel
=========

``channel-final`` and ``channel-abstract`` passed in 1 s each: nothing
was rebuilt. The channel's sign-off passed in 1,267 s, ``SIGNOFF PASS``
with 29 checks (not applicable: frozen, antenna, rebuilt, levels,
faults).

2 Stages kept from TW15
=======================

================= ========== ========== ========= ====================
Stage             Setup SS   TNS        Hold FF   Other
================= ========== ========== ========= ====================
Placement         0.0 ps     0          -9.6 ps   36,888 cells
Clock tree        -13.2 ps   -26.0 ps   +7.5 ps   skew 54.9 ps,
                                                  insertion 564.1 ps
Global route      -8.9 ps    -10.5 ps   -3.3 ps   0 overflow, 48,199
                                                  cells
================= ========== ========== ========= ====================

3 Detailed routing
==================

``flow/top_detail_route.tcl`` ended with no routing violation and no
antenna violation in 9,430 s (T18: 8,391 s). The violations after each
pass were 46,894, 7,980, 6,199, 619, 231, 78, 49, 48 and 48, and the
router's stubborn-tile passes then took them to 1, 1, 1, 1 and 0. Of the
47 markers of pass 5, 27 lay within 5 um of (510, 15) um, in the read
tracker's ID table. Wire length is 1,099,783 um with 736,205 vias.

.. image:: top_flow_18_route.png
   :width: 100%

The picture is ``5_2_route.odb`` drawn by ``flow/top_image.tcl``
(layout view, reduced to 64 colours): the eight partitions along the
north edge and the strip along the south edge, densest in the middle,
where the ID table and the read bus hops sit.

4 ECO stage
===========

The stage (``flow/top_eco_route.tcl``, ``TOP_ECO_UNDELAY=1``) logged the
following.

* First extraction: setup -39.5 ps at SS (``u_spine.rd_data[467]`` into
  ``u_channel_0``), hold -21.4 ps at FF, 4 slew and capacitance misses.
  Probe S1 read -41.2 ps on the same class on T18 with the abstract
  before its derates.
* 253 cells swapped to SLVT, no wire changed: setup -31.0 ps.
* ``u_channel_4``, ``_5`` and ``_6`` were clocked after the top's latest
  flop (570.3 ps); with their delay buffers out, their latest flops
  moved from 596.3 to 599.3 ps to 553.0 to 556.4 ps.
* The stage's round report, taken after that, lists
  ``power_on_rst_n_reg`` into ``u_regs.ctrl_field[2]`` at -69.4 ps (16
  levels) and hold at -126.8 ps at FF. The setup repair itself started
  at -31.0 ps on ``u_channel_7/rd_slot[3]`` and ended at +6.0 ps on its
  estimate (175 cells resized, 26 pin swaps); hold repair went from
  -23.9 to +2.0 ps with 863 buffers. Nets that the repair changed are
  timed without wires until the final stage's extraction.
* 1,907 nets to route again (T18's stage: 917), 928 cells new, resized
  or moved, 60 swapped in place.
* Routing attempt 1 stopped at the start of its first pass on DRT-1231
  at ``u_req_hop_1.own_entry[1][26]_reg/SE``. Attempt 2 read 8,378
  violations after pass 0 and 747 after pass 1 (28 minutes), and then
  stopped in pass 2 on DRT-1231 at
  ``u_read_tracker.u_id_table.head_slot[284]_reg/SE``, 65 minutes in.
  Attempt 3 started from its database in pass 0 again, since the
  router's wires of a stopped run are not written.

Every DRT-1231 of the top's ECO routing so far has named the scan enable
pin of a flop that the repair did not touch (T14, T18, rehearsal 4 and
T20). On T20 it came in pass 2, the first pass in which the router may
rip up nets that it kept routed, which fits a pin whose access points
were never computed in the new session because its net was routed. The
cause was not confirmed.

5 Not run in this record
========================

When this record was written, attempt 3 was in its first pass. The final
stage, the top's sign-off (with the static IR check on the grid stage's
own sources), the own checks (flat timing, clock) and the ECO revision
had not run on T20.
