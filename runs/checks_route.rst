.. ===========================================================================
.. checks_route.rst : own checks on the routed levels
.. ===========================================================================

================================================
Own checks on the routed levels
================================================

1 Runs
======

The project's own checks had only been run on placed databases and
synthesized netlists. They were run with ``CHECK_STAGE=route`` and
``XPROP_STAGE=final`` for the first time on the routed channel of run F5
(``runs/channel_flow_5.rst``), copied to ``build/f5`` because the flow's own
folder was being rebuilt. The folders of each level are now make variables,
so the same targets read a copy::

    make checks CHECK_STAGE=route XPROP_STAGE=final CHECK_CHANNEL_DIR=build/f5 \
      CHECK_TOP_DIR=build/ht/tdma CHECK_ABSTRACTS=build/ht/abstract \
      CHECKS_OUT=build/hc/checks CHECK_THREADS=3

The top was built at the same time in ``build/ht/tdma`` on the abstracts in
``build/ht/abstract``, which were written from the same F5 database. The
partition netlist, its parasitics and the top's view of it therefore agree.
The top checks were run on its placed database and on its clock tree while
its routing went on, with the same scripts called directly. All checks ran
at 2 or 3 threads on the tree of commit ``e4cef8f`` and later.

2 Channel results
=================

The checks of the routed channel are listed below.

======================= ============== ================================================
Check                   Result         Figures (run F5, ``6_final.odb``)
======================= ============== ================================================
Floorplan and scan      37 of 37 pass  utilization 48.6% of 14,266 um2, 1.27:1,
targets                                halos 1.080 um, 8 chains of 718 to 719 flops
Scan flush              8 of 8 pass    975 shift cycles, 256 or 257 bits compared per
                                       chain, 176 s in Verilator
Four-state simulation   6 of 6 pass    ``busy``, ``cpl_valid``, ``desc_take``,
                                       ``req_valid``, ``spw_valid`` known from cycle 4,
                                       ``scan_out`` after the flush, 49 s in Icarus
SLVT share              1 of 1 pass    127 of 40,726 cells, 0.3%
======================= ============== ================================================

Once channel run F6 (``runs/channel_flow_6.rst``) had finished in
``build/tdma_channel``, the same three checks were run on it with the
default folders (``CHECKS_OUT=build/hc/checks_f6``). They pass alike:
37 of 37 targets at 48.4% utilization, 6 of 6 outputs known after reset,
and 8 of 8 chains flushed. Its SLVT share is 73 of 40,289 cells (0.2%).

The clock arrival at the channel's flops, read on its extracted parasitics
without derates, is 202.8 to 235.3 ps at SS and 125.6 to 148.2 ps at FF.
That is the partition's part of the insertion delay, and the skew and
insertion limits are judged with the top.

3 Top results before routing
============================

The top checks were run on the top's placed database (``3_3_place.odb`` of
00:47) and clock tree (``4_cts.odb`` of 01:25), each with the routed F5
channel below it. They are trials of the hierarchy, not results of the
routed top.

======================= ============== ================================================
Check                   Result         Figures
======================= ============== ================================================
Floorplan and scan      48 of 48 pass  die 1,172.016 x 147.960 um, 7.92:1, channels
targets (placed)                       9.936 um, 8 chains of 6,434 to 6,443 flops in all
Scan flush (placed)     8 of 8 pass    6,699 shift cycles, 687 s in Verilator
Four-state simulation   18 of 18 pass  every valid and ready known from cycle 4,
(placed)                               ``scan_out`` after the flush, 2,286 s in Icarus
SLVT share              3 of 3 pass    top 1,244 of 37,798 cells (3.3%), hierarchy
(clock tree)                           2,260 of 363,606 cells (0.6%)
Skew and insertion      4 of 4 pass    skew 56.2 ps and insertion 566.9 ps at SS,
(clock tree)                           45.6 ps and 389.8 ps at FF
Flat timing             see below      top wires estimated, partition extracted
(clock tree)
======================= ============== ================================================

The clock check reads the top's tree on wires estimated as the flow
estimates them, and the partition on its SPEF. The top's own balance report
of the same tree reads 48.7 ps of skew and 553.7 ps of insertion at SS.

Flat timing with the top's tree and estimated wires gives the lines below.
The worst setup paths leave ``u_channel_7`` on its scan output and cross
the die to the last top flop of the chain at the west end
(``u_dispatch.capture_data[36]_reg`` on chain 0), and the hold misses are
``scan_in`` ports at their zero minimum input delay into ``u_regs``. Both
end on scan inputs and are timed in the functional mode, because the scan
flops' checks at ``SI`` are not disabled by ``scan_en`` held at 0. They may
change with the top's routing and repair, and they are not a result of the
routed top::

    FAIL  slack        setup func SS                  worst -242.0 ps, total -9638.5 ps, 140 failing endpoints
    FAIL  slack        hold func SS                   worst -84.0 ps, total -328.7 ps, 4 failing endpoints
    PASS  parasitics   SS                             0 loaded drivers without parasitics, 0 with partial ones
    PASS  slack        setup shift SS                 worst 6421.7 ps, total 0.0 ps, 0 failing endpoints
    PASS  slack        hold shift SS                  worst 6.1 ps, total 0.0 ps, 0 failing endpoints
    FAIL  slack        setup func FF                  worst -14.1 ps, total -14.1 ps, 1 failing endpoints
    FAIL  slack        hold func FF                   worst -63.3 ps, total -2280.9 ps, 388 failing endpoints
    PASS  parasitics   FF                             0 loaded drivers without parasitics, 0 with partial ones
    PASS  slack        setup shift FF                 worst 6559.5 ps, total 0.0 ps, 0 failing endpoints
    FAIL  slack        hold shift FF                  worst -22.3 ps, total -3271.4 ps, 479 failing endpoints

The hold misses at FF lie between top registers in the strip (for example
``u_read_tracker`` to ``u_spine`` and ``u_req_hop_4``) and are left to the
top's hold repair after routing. Each of the four sessions read the eight
partition SPEFs under their paths and took about five minutes at 2
threads.

4 What broke on a routed database
=================================

The checks themselves ran on the routed channel as written. Their inputs
and faults needed the following changes.

* The clock check estimated wires from placement. On a routed level it now
  reads the extracted SPEF of each corner, and it stops if any net of the
  clock network lacks parasitics.
* Flat timing read sign-off's output folders. It now reads each level's
  final netlist and SPEF from the flow, so that it runs without a sign-off
  run of the top. It also reports the loaded drivers of the flat design
  that have no or partial parasitics, because a partition SPEF whose names
  do not fit under ``read_spef -path`` would leave its nets without wire
  and the slack optimistic.
* Hold buffers sit in the routed chains, so the fault that takes a flop
  off chain 3 now follows buffers to the next scan input.
* The final netlist holds scan flops (``SDFH``), which the fault that
  leaves a flop out of reset did not match.
* Fillers and decaps are left out of the keep-out check, because a routed
  level places them on every free site, including the channels between
  partitions that hold only taps and repair buffers.
* Icarus runs the flattened top at one to two cycles a second, so the
  four-state flush of the top's 6,443-flop chains takes about 40 minutes.
  Its time limit is now four hours.

Reading the channel's SPEF into the database shows where the 16 nets
without full parasitics of channel sign-off run 1 come from::

    [WARNING STA-1648] build/f5/6_final_ss.spef line 380650, instance scan_out_buffer_scan_out\[0\]:A not found.
    Found 16 partially unannotated drivers.
     scan_out_buffer_scan_out[0]/Y
      scan_out[0]
     u_walker.req_valid_q_reg/QN
      scan_out_buffer_scan_out[0]/A

They are the input and output nets of the eight scan output buffers, whose
names carry brackets that the SPEF escapes and the database does not match
back. Read from the Verilog netlist, as flat timing reads it, the same SPEF
annotates every net. The buffers are named ``scan_out_buffer_<k>`` in the
flow since commit ``f031a50``, which the next channel run carries.

5 Planted faults
================

``make checks-faults CHECK_STAGE=route`` plants each fault in a copy of
the routed input and requires the check to fail on it with the line named
below, and that line must not show for the input as built. A fault that
must stop a check requires its exit status 2 and its error line. The run
below used the routed F5 channel and, for the top, the top's clock tree
database with the netlist and the parasitics estimated from it
(``scripts/estimate_views.tcl``), because the routed top did not exist
yet. The script was called directly with those inputs in place of the
top's final files.

======================== ====================================================== ==========
Fault                    Line that must show                                    Result
======================== ====================================================== ==========
turned_macro             ``FAIL orientation staging 0 and 1``                   caught
moved_pin                ``FAIL pins spw_*``                                    caught
unchained_flop           ``FAIL chains every flop on one chain``                caught
crowded_core             ``FAIL utilization core at route`` (57.2%)             caught
cell_in_halo             ``FAIL keep-outs halo u_staging.g_bank[0]``            caught
high_layer               ``FAIL layers signal layers in database``              caught
long_partition           ``FAIL outline partition near square`` (1.90:1)        caught
flow_layer               ``FAIL layers flow top layer``                         caught
flow_chains              ``FAIL chains flow chain count``                       caught
wide_channel             ``FAIL outline channels`` (11.016 um)                  caught
wide_die                 ``FAIL outline die aspect`` (8.71:1)                   caught
scan_flush_short_chain   ``FAIL flush chain 3`` (out after 718 cycles)          caught
slvt_swap                ``FAIL slvt tdma_channel`` (40.2%)                     caught
unreset_valid            ``FAIL reset spw_valid`` (unknown from cycle 4)        caught
slow_clock_wire          ``FAIL SS skew`` (8,571.8 ps)                          caught
bare_clock_net           ``clock nets lack parasitics``, exit 2                 caught
tight_clock              ``FAIL slack setup func FF``, 100 ps or more short     caught
bare_partition_net       ``FAIL parasitics SS``                                 caught
                                                                                on rerun
======================== ====================================================== ==========

The clock faults spoil the partition's clock root net (``clk``) in its SPEF
at both corners: its resistance raised a thousand times, or its
parasitics removed. The tight clock runs the functional mode at 400 ps
(worst -614.1 ps at FF), and its line requires at least 100 ps, because
the top's estimated wires already miss by 14.1 ps at FF as built. The top
fault ``wide_channel`` moves ``u_channel_7`` 1.08 um east, and
``wide_die`` widens the die by 10%. The placement gate of the flow is
shown to fail only on placed databases (``CHECK_STAGE=place``), where it
runs.

The first run of ``bare_partition_net`` expected a driver without any
parasitics and was reported missed, although the check failed on it::

    FAIL  parasitics   SS                             0 loaded drivers without parasitics, 8 with partial ones, first clk_trunk_eee/Y

The partition's ``clk`` net is the inner part of a top net driven by the
top's trunk buffer, so its loss shows as eight partly annotated top
drivers. The line now required is any parasitics miss. The fault was run
again alone with the same command, and flat timing exited 1 with the same
line, which the run as built does not show. Note that this fault passes
setup at FF (+2.0 ps against -14.1 ps as built), because the net lost its
wire, and only the parasitics item catches it.

6 Sign-off target
=================

``make signoff`` builds the channel to GDS, its abstracts and the top to
GDS, runs ``signoff run`` on both levels into ``build/signoff/tdma_channel``
and ``build/signoff/tdma``, and then runs the own checks on the routed
databases with ``CHECK_STAGE=route XPROP_STAGE=final``. Each item writes
its log to ``build/signoff/logs`` and one line to
``build/signoff/summary.txt``. An item never stops the next one, and a
build that depends on a failed one is listed as not run. The target fails
at the end if any item failed or could not run. ``SIGNOFF OPEN``, in which
every miss is on the pending list, is sign-off's own verdict and is listed
as open. The build and sign-off items were not run here, because they
rebuild the layouts. ``make -n signoff`` lists them as follows::

    rm -rf build/signoff/logs build/signoff/summary.txt
    bash scripts/signoff_item.sh build/signoff/summary.txt build/signoff/logs channel-final         build   -                make --no-print-directory channel-final
    bash scripts/signoff_item.sh build/signoff/summary.txt build/signoff/logs channel-abstract      build   channel-final    make --no-print-directory channel-abstract
    bash scripts/signoff_item.sh build/signoff/summary.txt build/signoff/logs top-final             build   channel-abstract make --no-print-directory top-final
    bash scripts/signoff_item.sh build/signoff/summary.txt build/signoff/logs signoff-tdma_channel  signoff channel-final    signoff run signoff/tdma_channel.toml -j 8 --out build/signoff/tdma_channel
    bash scripts/signoff_item.sh build/signoff/summary.txt build/signoff/logs signoff-tdma          signoff top-final        signoff run signoff/tdma.toml -j 8 --out build/signoff/tdma
    bash scripts/signoff_item.sh build/signoff/summary.txt build/signoff/logs check-targets-channel check   -  make --no-print-directory check-targets-channel CHECK_STAGE=route XPROP_STAGE=final CHECKS_OUT=build/signoff/checks
    ... (one line for each of the nine checks)

The check part ran alone as ``make signoff-checks`` on the F5 copy before
the top was routed::

    check-targets-channel    passed in 25 s
    check-targets-top        could not run (exit 2) in 1 s
    scan-flush-channel       passed in 189 s
    scan-flush-top           could not run (exit 2) in 1 s
    xprop-sim-channel        passed in 45 s
    xprop-sim-top            could not run (exit 2) in 0 s
    check-slvt               could not run (exit 2) in 6 s
    check-clock              could not run (exit 2) in 40 s
    flat-timing              could not run (exit 2) in 0 s
    signoff: 6 items failed or could not run

Each outcome of the item script was also shown once on commands that pass,
fail, stop or give each sign-off verdict, and the final count found the 10
of 15 lines that were neither passed nor open.

7 Open
======

The following were not run or did not pass, and are listed here rather
than on the pending list because none is a key of sign-off.

* The top checks on the routed top did not run. Its global routing was
  stopped at 02:20 and started again, so no ``6_final.odb``, final netlist
  or SPEF of the top existed in this work. The top's targets, scan flush,
  four-state simulation, SLVT share of the hierarchy, skew and insertion,
  and flat timing were run only as the trials of section 3.
* Flat timing with the top's tree on estimated wires fails setup at SS
  (-242.0 ps) and FF (-14.1 ps) on the chain from ``u_channel_7`` back to
  the west end, and hold at SS on ``scan_in`` into ``u_regs``. These are
  scan input checks timed in the functional mode at 1 GHz. They need a
  decision in the top's constraints or chain order, and they are not yet
  known for the routed top.
* ``make checks-faults`` at the place stage was not run again after the
  fault script took its inputs by stage, because the channel's placed
  database exists only in the flow folder that was being rebuilt.
* The typical corner is not timed flat, because the top writes SS and FF
  parasitics only. Sign-off times it at each level.
* The build and sign-off items of ``make signoff`` were not run, because
  they rebuild both layouts.

7 Routed top
============

Once the top's main run TM had reached its final stage
(``runs/top_flow_4.rst``), ``make signoff-checks CHECK_THREADS=2`` ran the
own checks on the routed levels in their flow folders: channel run F6 in
``build/tdma_channel`` and the top in ``build/tdma``, into
``build/signoff/checks`` with the summary in ``build/signoff/summary.txt``.
The results are listed below.

======================= ============== ================================================
Check                   Result         Figures
======================= ============== ================================================
Targets, channel        37 of 37 pass  routed F6
Targets, top            46 of 46 pass  routed top, die 7.92:1, channels 9.936 um
Scan flush, channel     8 of 8 pass    310 s
Scan flush, top         8 of 8 pass    chains of 6,432 to 6,441 flops through the
                                       partitions, 717 s
Four-state, channel     6 of 6 pass    final netlist, 42 s
Four-state, top         18 of 18 pass  final netlists of both levels, 2,835 s
SLVT share              3 of 3 pass    0.2% channel, 3.2% top, 0.5% of 361,192 cells
Clock                   2 of 4 pass    SS: skew 113.0 ps (at most 100), insertion
                                       641.9 ps (at most 595); FF: 96.0 ps, 453.3 ps
======================= ============== ================================================

The clock check reads both levels' extracted parasitics. Its SS misses
confirm what the top's own reports show: the tree, balanced on estimated
wires, clocks the top's registers late once routed. The proof of the scan
exceptions passes (3 of 3). Flat timing on both levels' final netlists
and SPEF, with each partition's parasitics under its path, took 1,486 s
and fails as the top's sign-off run does::

    FAIL  slack        setup func SS                  worst -370.8 ps, total -349586.6 ps, 3024 failing endpoints
    FAIL  slack        hold func SS                   worst -48.0 ps, total -238.8 ps, 9 failing endpoints
    PASS  parasitics   SS                             0 loaded drivers without parasitics, 0 with partial ones
    PASS  slack        setup shift SS                 worst 6337.7 ps, total 0.0 ps, 0 failing endpoints
    FAIL  slack        setup func FF                  worst -38.0 ps, total -116.6 ps, 6 failing endpoints
    FAIL  slack        hold func FF                   worst -62.3 ps, total -5992.6 ps, 349 failing endpoints

Flat, the worst setup path is 83.5 ps worse than the top's sign-off run
reads through the partition's views (-287.3 ps), since it also times the
paths inside the partitions against the late top clock. The summary of
``make signoff-checks`` reads 8 checks passed and 2 failed (clock, flat
timing).

8 Channel of run F9
===================

The channel's own checks were run on the routed channel of run F9 (the
signed-off channel in ``build/tdma_channel``, its ``6_final.odb`` and
``scan_chains.json``) with ``make check-targets-channel
scan-flush-channel xprop-sim-channel check-scan-false-path
CHECK_STAGE=route XPROP_STAGE=final``, at 2 threads, on the tree of
commit ``f047807``:

======================= ============== ================================================
Check                   Result         Figures (run F9, ``6_final.odb``)
======================= ============== ================================================
Floorplan and scan      37 of 37 pass  utilization 48.9% of 14,848 um2, halos
targets                                1.080 um, scan pins west and east on M4, 8
                                       chains of 783 to 784 flops (6,271 SDFH)
Scan flush              8 of 8 pass    1,040 shift cycles, 256 or 257 bits through
                                       each chain, 91 s in Verilator
Four-state simulation   6 of 6 pass    ``busy``, ``cpl_valid``, ``desc_take``,
                                       ``req_valid``, ``spw_valid`` known from cycle
                                       4, ``scan_out`` after the flush, 18 s
Scan exception proof    3 of 3 pass    the functional mode's two scan exceptions
======================= ============== ================================================

The SLVT share, clock, and flat timing checks read both levels and were
not run, since the top has no final stage on the revised RTL.
