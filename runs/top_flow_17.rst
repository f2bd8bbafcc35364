.. ===========================================================================
.. top_flow_17.rst : derated abstract and run T19 from an empty folder
.. ===========================================================================

==============================================================
Top flow 17: the abstract's check arcs and run T19
==============================================================

The build folder of the runs before was gone, so ``make signoff`` started
from an empty folder (run T19). The channel was built again to GDS and
its abstract written, and the top lane was stopped twice to take in the
two changes below.

1 The abstract's check arcs leave the derates out
=================================================

Probe S1 (``runs/top_flow_16.rst``, section 5) read the flat timing of
T18's routed database 19.4 ps below the abstract on the ``rd_data``
paths into ``u_channel_0``. The channel's SS view was written twice on
the routed channel, once with the channel's SDC as the stage reads it and
once with its ``set_timing_derate`` lines dropped, and the two files are
identical: ``write_timing_model`` leaves the derates out. The top derates
the model's delay arcs as cell delays, which covers the outputs, but not
its setup and hold arcs, so each input check missed the partition's 5%
on its own data path and on the tree behind the clock pin.

The path of ``rd_data[480]`` in the channel, with the derates, shows the
parts::

    816.4 data arrival time           (650.0 input delay, 166.4 to the D pin)
   1224.5 u_input_buffer.data_q[1][480]_reg/CLK   (224.5 of tree)
    -17.7 library setup time
    360.4 slack (MET)

Commit ``a23a43d`` moves each check arc by its pin's slack difference
with and without the derates, taken in the same session after the model
is written (``flow/derated_checks.tcl`` since ``6935f46``, which the
top's hand-off model uses too). The arcs of the routed channel move as
listed below.

======== ================= ======================== ======================
Corner   Arcs              Setup arcs (ps)          Hold arcs (ps)
======== ================= ======================== ======================
SS       2,264             +14.1 to +20.5, median   +14.3 to +18.3, median
                           16.3                     16.1
FF       2,264             +8.6 to +12.0, median    +8.6 to +11.3, median
                           9.7                      9.6
======== ================= ======================== ======================

``rd_data[480]``'s setup arc at SS went from -54.1 to -35.3 ps (falling
data), 18.8 ps, which is the gap that probe S1 read flat.

2 Stages kept on an earlier abstract
====================================

The first restart on the new abstract redid the floorplan stage alone.
Its stamp holds the views, but its database does not change with the
timing arcs, so the stamps of placement and the tree, which hold only the
database before them, matched the run on the earlier abstract, and global
routing started on that tree. Commit ``889f55e`` puts the LEF and the SS
and FF views into the stamp of every stage that sources ``common.tcl``,
and the lane was started again from placement. The ECO revision's
stages in ``eco/eco.mk`` depend on file dates, not stamps, and were not
changed.

3 Run T19
=========

The channel's stages repeated run F9's figures, and its sign-off passed
again at each start of the lane. The top's stages on the derated
abstract gave the figures below.

=============================== ============== ==============
Figure                          T18            T19
                                ``bb14ec4``    ``889f55e``
=============================== ============== ==============
placement setup (ps), TNS       0.0, 0         0.0, 0
placement hold at FF (ps)       -9.6           -9.6
tree stage setup (ps), TNS      -10.2, -10.2   -27.8, -44.1
tree stage skew, insertion (ps) 54.8, 564.0    54.7, 564.1
cells after the tree stage      41,783         41,953
=============================== ============== ==============

The tree stage's worst paths are now the partitions' inputs, as the
abstract asks 14 to 20 ps more of them::

    -27.8  14  u_spine.route_id[50]_reg/QN   u_channel_7/rd_meta
    -12.3  13  u_spine.route_id[42]_reg/QN   u_channel_7/rd_valid
     -3.9   8  core_rst_n_reg/QN             u_channel_7/rst_n

The first global route stopped in the router's maze three times::

    grt: route attempt 1 stopped on GRT-0183 at net16674, which keeps the signal layers from now on
    grt: route attempt 2 stopped on GRT-0171 or GRT-0172 at grid cell (963, 47), 189 marked nets over it keep the signal layers from now on
    [ERROR GRT-0172] Invalid index for position (964, 47).

The grid cells are 0.57 um, so the stops lie in the strip's centre at
about (549, 27) um, 2.7 um below the routing band. The third stop lay
one cell east of the second, over no net that was still marked, and the
stage failed. Commit ``b9cbadf`` then widened the window to the nearest
marked nets and allowed six attempts. The route stopped again each time,
within four cells of the same place::

    grt: route attempt 3 stopped on GRT-0171 or GRT-0172 at grid cell (964, 47), 549 marked nets within 10 cells of it keep the signal layers from now on
    grt: route attempt 4 stopped on GRT-0171 or GRT-0172 at grid cell (964, 47), 393 marked nets within 40 cells of it keep the signal layers from now on
    grt: route attempt 5 stopped on GRT-0171 or GRT-0172 at grid cell (964, 48), 929 marked nets within 160 cells of it keep the signal layers from now on
    grt: route attempt 6 stopped on GRT-0171 or GRT-0172 at grid cell (967, 50), 12 marked nets within 160 cells of it keep the signal layers from now on

So the nets on the clock layers are not the cause there, and the change
was reverted (``825dcab``). The tree stage's database holds 110 cells in
the 6 x 5 um around the stop, 50 of them buffers: 19 ``BUFx10`` that
drive ``rd_data`` bits 345 to 442 into ``u_channel_3`` (the net of
attempt 1's GRT-0183, ``net16674``, is one of them), and ``BUFx3``
repeaters of the low ``rd_data`` and ``desc_word`` bits on their way to
``u_channel_4``. The ``BUFx10`` cells are already in the global placement
database (545 of them in all), so the placer's long-wire repair chose
them, not the later setup repair. The earlier abstract's T18 placed the
same bus without a stop, so where such a cluster falls changes with the
placement's timing weights.

4 Trial TW15: no large buffers in the placer's repair
=====================================================

Trial TW15 ran placement, the tree and global routing again in a copy of
T19's build folder, at 11 threads, with buffers of x10 and up kept out of
the placer's long-wire repair while ``global_placement -timing_driven``
runs. The change went into ``flow/top_place.tcl`` unchanged as
``8f30ed9``, so that commit's stamps match the trial's databases.

=============================== ============== ============== ==============
Figure                          T18            T19            TW15
                                ``bb14ec4``    ``889f55e``    ``8f30ed9``
=============================== ============== ============== ==============
placement setup (ps), TNS       0.0, 0         0.0, 0         0.0, 0
placement hold at FF (ps)       -9.6           -9.6           -9.6
tree stage setup (ps), TNS      -10.2, -10.2   -27.8, -44.1   -13.2, -26.0
tree stage skew, insertion (ps) 54.8, 564.0    54.7, 564.1    54.9, 564.1
global route                    0 overflow     stopped        0 overflow
global routing setup (ps), TNS  0.0, 0         --             -8.9, -10.5
global routing hold at FF (ps)  -8.8           --             -3.3
skew, insertion (ps), fitted    90.1, 617.7    --             81.6, 609.8
cells after global routing      48,271         --             48,199
SLVT share (%)                  --             --             9.3
=============================== ============== ============== ==============

TW15's placement is drawn below (``flow/top_image.tcl``): the strip's
cells lie under the partitions' south edge and in the read tracker's
middle, and the east third stays nearly empty for the ECO revision.

.. image:: top_flow_17_place.png
   :width: 100%

The route needed no attempt beyond the first, and the stage took
2,150 s. Its worst paths are again the partitions' inputs on the side
bus::

    -8.9  16  u_spine.slot_id[20]_reg/QN     u_channel_7/rd_slot[3]
    -1.6  16  u_spine.slot_id[14]_reg/QN     u_channel_7/rd_slot[2]
     5.4   7  u_spine.rd_data[474]_reg/QN    u_channel_0/rd_data[474]

The floorplan and scan targets pass on TW15's placement
(``make check-targets-top CHECK_STAGE=place``)::

    check_targets: tdma 49 passed, 0 failed, 0 open in tb/pending

The balance on the fitted figures delays ``u_channel_4``, ``_5`` and
``_6`` by one buffer each (about 42 ps), which the ECO stage takes out
where the extraction shows them late (``TOP_ECO_UNDELAY``).

5 Not run
=========

No detailed routing, ECO stage, final stage or sign-off ran on the
derated abstract, because the time left could not hold the 2 h 20 min of
detailed routing and the ECO stage after TW15. The static IR check on the
grid stage's sources (``runs/top_grid_2.rst``) waits for that sign-off.
