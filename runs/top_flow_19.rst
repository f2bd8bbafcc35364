.. ===========================================================================
.. top_flow_19.rst : run T21 from an empty folder, scan enable nets rerouted
.. ===========================================================================

=====================================================================
Top flow 19: run T21, from an empty folder through the ECO stage
=====================================================================

The build folder of run T20 was gone, so ``make signoff`` started again
from an empty folder (run T21) on commit ``5fe6a39``: the ECO stage
routes every scan enable net again (``8684a9d``), and detailed routing
and the ECO stage run at 14 threads (``5fe6a39``), since nothing runs
beside them. The top's other stages ran at 11 threads beside the
channel's sign-off at 4.

1 Channel
=========

The channel's stages repeated run F9's figures (``channel-final`` 2,845 s,
``channel-abstract`` 71 s): setup 0.0 ps at SS and hold +7.8 ps at FF on
the final stage's estimate, 48.9% utilization. Its sign-off passed in
1,221 s, ``SIGNOFF PASS`` with 29 checks (setup +21.3 ps, hold +3.8 ps;
not applicable: frozen, antenna, rebuilt, levels, faults).

2 Top to detailed routing
=========================

Every figure up to global routing equals TW15's and T20's
(``runs/top_flow_17.rst``, section 4).

================= ========== ========== ========= ============ =========
Stage             Setup SS   TNS        Hold FF   Other        Time
================= ========== ========== ========= ============ =========
Placement         0.0 ps     0          -9.6 ps   36,888 cells 244 s
Clock tree        -13.2 ps   -26.0 ps   +7.5 ps   skew 54.9,   133 s
                                                  insertion
                                                  564.1 ps
Global route      -8.9 ps    -10.5 ps   -3.3 ps   0 overflow,  2,153 s
                                                  48,199 cells
================= ========== ========== ========= ============ =========

Detailed routing at 14 threads ended with no routing and no antenna
violation in 6,449 s, against T20's 9,430 s at 11 threads. The
violations after each pass were those of T20 (46,894, 7,980, 6,199,
619, 231, 78, 49, 48, 48, then 1, 1, 1, 1, 0), and the wire length
(1,099,783 um) and via count (736,205) are T20's too, so the router's
result did not change with the thread count here.

3 ECO stage
===========

The stage's extraction and repair repeated T20's figures: -39.5 ps at
SS and -21.4 ps of hold at FF first, 253 cells swapped to SLVT (-31.0
ps), the delay buffers of ``u_channel_4``, ``_5`` and ``_6`` taken out,
928 cells new, resized or moved. It then took the wires off the 410
scan enable nets as well, so 2,317 nets were routed again (T20: 1,907).

The routing ran in one attempt and stopped on no DRT-1231: no scan
enable pin lost its access in any of the twelve passes, where T20 had
stopped in pass 0 and, in its second attempt, in pass 2. The violations
after each pass were 12,090, 1,484, 848, 125, 48, 48, 25, 22, 22, 17,
17 and 17, and the stage ended with 0 antenna violations and 17 router
markers, in 8,164 s::

    5 Metal Spacing, 2 Min Width, 9 Rect Only, 1 Short
    net15652 (5), net15712 (3), beat_deliver[4] (3), net15645 (4, with
    net20861, net20115 and net15634), clk_trunk_eew_net (2, with net15375
    and VSS)

Sign-off's routing check has not judged them yet.

4 Final stage
=============

``flow/top_final.tcl`` extracted the routed top at -82.4 ps of setup at
SS (TNS -205.5 ps) and +3.4 ps of hold at FF, with 2 slew misses, 49,062
cells and 9.8% SLVT. The worst paths::

    -82.4   8  u_spine.rd_data[307]_reg/QN   u_channel_0/rd_data[307]
    -40.9  16  u_spine.slot_id[14]_reg/QN    u_channel_7/rd_slot[2]
    -26.8  16  u_spine.slot_id[14]_reg/QN    u_channel_6/rd_slot[2]
    -23.2  16  u_spine.slot_id[20]_reg/QN    u_channel_7/rd_slot[3]
    -11.9   7  u_spine.rd_data[484]_reg/QN   u_channel_0/rd_data[484]

On the worst path the ECO repair's ``wire35026`` (``BUFx2``) drives
43.3 fF at 244.3 ps of slew into ``place16309`` (``BUFx2``, 236.1 ps,
and the worst slew miss, 438.2 ps at its input against 320 ps). The
repair times the nets it changes without wires (EST-0027), so it sized
these buffers on pin loads alone; the ECO stage's estimate had read
+6.0 ps after the repair. A sizing pass on the extracted database after
the repair's routing, or a wire estimate for the changed nets during
the repair, was not tried.

The final stage took 417 s and the GDS 18 s. Its picture
(``flow/top_image.tcl``, routing density, reduced to 64 colours):

.. image:: top_flow_19_final.png
   :width: 100%

5 Sign-off and what did not run
===============================

``make signoff`` went on into the top's whole sign-off run at 8 jobs,
and the static IR check was run beside it alone (``signoff run
signoff/tdma.toml --only ir -j 4``) on the grid stage's own source table
(``signoff/tdma_power.toml``)::

    PASS  ir           2 of 2 items passed, 787 s
            note: static, with ideal supplies: VDD at the 396 points of
            power.sources; VSS at the 387 points of power.sources
    VDD  Worstcase IR drop: 1.14e-02 V  Percentage drop: 1.63 %  (total power 0.531 W)
    VSS  Worstcase IR drop: 1.15e-02 V  Percentage drop: 1.65 %

The work stopped before the whole run ended, so the top has no sign-off
verdict from T21, and the own checks (flat timing against the abstract,
the clock check) did not run. The ECO revision did not run on T21, so
its static IR check on the same sources has not run either.
