.. ===========================================================================
.. top_grid_2.rst : power sources of sign-off taken from the grid stage
.. ===========================================================================

===============================================
Top grid 2: power sources of sign-off as built
===============================================

The ``[power]`` sources of both top-level sign-off configurations were the
table that the grid stage wrote for the 147.960 um die (commit
``3294cf6``). The north band and the 112.320 um partition have since made
the die 152.820 um tall, which moves the bump array's first row from
y = 33.98 um to 36.41 um, and the table was never written again. Every
listed point therefore lay 2.43 um south of a crossing of the grid as built,
each VDD point over a VSS M8 strap and each VSS point over a VDD one, with
only the M9 strap below it on its own rail. Sign-off accepted the points for
that reason, and T14's static drop (1.83% VDD, 1.95% VSS) was solved on
them.

Fix
===

Commit ``23d8755`` moved the table into ``signoff/tdma_power.toml``, which
both ``signoff/tdma.toml`` and ``signoff/tdma_eco.toml`` include, and made
the grid stage write that file whole, banner included, as
``reports/power_sources.toml``. ``scripts/check_power_sources.py``
(``make check-power-sources``, an item of ``make signoff``) compares the
committed table with the stage's report and fails on any difference, on a
missing report and on a configuration that does not include the table.
``scripts/faults/catch_faults.sh`` plants a moved point and a configuration
without the include.

The check was run on the grid stage of the lane started from an empty
build folder on ``23d8755``, first with the stale table of that commit,
then with the stage's own table copied in. The bump report of the same
stage puts the first VDD bump at (26.008, 36.410) um.

.. code-block:: text

   stale table (23d8755)
   FAIL VDD sources differ: 396 of the grid's points are not listed, 396 listed points are not the grid's
   FAIL VSS sources differ: 387 of the grid's points are not listed, 387 listed points are not the grid's
   check_power_sources: FAILED, 2 items

   grid stage's table
   check_power_sources: PASS, signoff/tdma_power.toml is the grid stage's table

   planted, by hand: first VDD point moved to y = 1.000, and a configuration without the include
   FAIL VDD sources differ: 1 of the grid's points are not listed, 1 listed points are not the grid's
   FAIL /tmp/pf/tdma.toml does not include signoff/tdma_power.toml

The first points of each rail before and after are listed below.

========= ======================== ========================
Rail      Stale table (um)         Grid stage (um)
========= ======================== ========================
VDD       29.758, 27.730 to 37.730 29.758, 30.160 to 40.160
VSS       72.258, 30.230 to 40.230 72.258, 32.660 to 42.660
========= ======================== ========================

Not run
=======

Sign-off's ``ir`` check has not been run on the new sources at either
revision. It needs the final top of a run, and the lane that made this
grid had not reached its final stage. The planted faults were run by hand
with the commands of ``catch_faults.sh``, not by ``make checks-faults``.
