.. ===========================================================================
.. spec.rst : design specification of the block
.. ===========================================================================

===========================
Laberge-TDMA specification
===========================

Laberge-TDMA is an eight-channel tensor DMA with inline sparse decompression.
It sits in each compute tile between the network stop to the south and the
scratchpad to the north. It reads compressed tiles from HBM over one 512-bit
AXI4 read port, expands them in eight identical channels and writes 256-bit
lines into eight scratchpad banks. The block is built in ASAP7 at 1.0 GHz as
a top level that holds eight placements of one hardened channel partition.

Ports, registers and data formats are defined in the Laberge-TDMA interface.
The read tracker, the ``axi_rready`` rule and the cycle-by-cycle read data
pipeline are given in Laberge-TDMA read path.

The main figures of the block are listed below.

======================== ===================================================
Item                     Figure
======================== ===================================================
Process                  ASAP7, signal layers M1 to M7, power on M8 and M9
Core clock               1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, hold also at FF
Clock uncertainty        30 ps setup, 8 ps hold
Channels                 8, one partition master
Read port                AXI4, 512 bits, 64 IDs, up to 128 reads in flight
Write ports              8, one 256-bit line per cycle each
Cells                    about 322,000 placed (section 8.1)
Macros                   40 ``fakeregfile_128x64``
Partition                136.944 x 112.320 um (section 8.1)
Die                      1,172.016 x 152.820 um, outline 7.67:1, derived
                         (section 8.1)
======================== ===================================================

1 Overview
==========

Descriptors enter at the west edge. The dispatcher queues them and sends each
one to the channel that it names over a descriptor bus that runs east along
the top-level strip on the south side of the die. A channel walks its tile in
block groups, fetches the metadata of each group and sends block-group reads
to the request hop below it. The hops of each half of the row chain their
requests towards the center of the strip, where the read tracker gives each
read an AXI4 ID and issues it on the AR channel.

Read data enters at the south edge, in the center third, and is held in the R
port register. The tracker looks up the channel and staging slot of the beat,
and one of two side buses carries the beat west or east to the four channels
of that half. Inside a channel the data flows from south to north. It passes
the input buffer, the staging buffer, the aligner and the expander, and the
expanded lines leave at the north edge into the scratchpad bank directly above
the partition. Each channel sends its completions back to the top, where they
are arbitrated onto the completion port at the west edge. The AXI4-Lite
register file and the clock gate that makes ``lite_clk`` sit at the west end
of the strip.

2 Levels and names
==================

The design has two levels. Their names are fixed, because the sign-off
limits use them.

=========== ================ ============================== ======================================
Level       Module           Sign-off configuration         Instances
=========== ================ ============================== ======================================
Top         ``tdma``         ``signoff/tdma.toml``          one
Partition   ``tdma_channel`` ``signoff/tdma_channel.toml``  ``u_channel_0`` to ``u_channel_7``
=========== ================ ============================== ======================================

The partitions are numbered from west to east and share one master. The
partition is instantiated with no parameter override. Its one sizing
parameter, ``EXPANDER_LANES`` in the package ``tdma_pkg``, may be 32 or 16,
and is 32, so that a channel writes one line per cycle. At 32 lanes the
channel counts 34,251 cells at synthesis (run S2 of the channel size
record), well above the plan's estimate of 24,000, and the sizes of section
8.1 are derived from the content that the flow measured. A trial synthesis of the same RTL with
``EXPANDER_LANES`` set to 16 gives 32,943 cells (run L16). Halving the lanes
saves 4% of the cells, because the narrower expander holds the first half of each line
in extra flops, and it would halve the line rate, so 32 lanes are kept.
The ECO revision has its own sign-off configuration at each level.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has one clock input. The clocks that it defines are listed below.

============ ============================================== ========= ===========
Clock        Source                                         ``func``  ``shift``
============ ============================================== ========= ===========
``clk``      port ``clk``, south edge, center               1.000 ns  10.0 ns
``lite_clk`` clock gate on ``clk``, enable ``lite_clken``   2.000 ns  not defined
============ ============================================== ========= ===========

``lite_clk`` is a generated clock at the gate output with edges 1, 2 and 5 of
``clk``, so it is high for only 0.5 ns of its 2.0 ns period. ``lite_clken`` is
the only input that is not captured in a flop at its pin. It drives the enable
of the gate directly, and its 500 ps budget is met as a clock-gating setup
check, so the gate is placed next to the pin. Because the edges of
``lite_clk`` are edges of ``clk``, paths between the two clocks are timed as
synchronous and need no synchronizer. ``lite_clken`` may stop, which stalls
only the AXI4-Lite port. It must toggle during every reset.

3.2 Modes
---------

The two modes are listed below.

=========== =========== =================================================
Mode        ``scan_en`` Clocking
=========== =========== =================================================
``func``    0           ``clk`` at 1.0 GHz, ``lite_clk`` at 500 MHz
``shift``   1           ``clk`` at 100 MHz, clock gates forced on
=========== =========== =================================================

The clock gates take ``scan_en`` as their test enable. In ``shift`` the
``lite_clk`` gate is held open, so the AXI4-Lite registers shift on ``clk``
and ``lite_clk`` is not defined.

3.3 Resets
----------

``rst_n`` (on ``clk``) and ``lite_rst_n`` (on ``lite_clk``) are synchronous
and active low. No flop has an asynchronous reset, because no ASAP7 scan flop
has one. Each reset pin is captured in a reset flop next to the pin, and each
channel captures the top's core reset flop again at its own ``rst_n`` pin.
The ready and valid outputs of each level are cleared straight from the reset
pin of that level, on the first edge that samples the pin low, so that no
port takes a transfer while the logic behind it is in reset. At release the
logic of the top is held in reset one edge longer than its reset flop, so
that the top and the channels leave reset on the same edge.

The logic reset flop is copied for the read tracker, for the tracker's
beat delivery gate and for the request hops of partitions 4 to 7. A copy
samples the same inputs as its original, so it holds the same value on
every edge and the edges below apply to it unchanged. The original serves
the register file, the dispatcher, the completion logic and hops 0 to 3
from the west end. The three copies are fixed on the middle row of the
strip at a third of the core's width, where ``rst_n`` still meets its
500 ps budget, and their trees take the wide rule on M6 and M7. Copies
that sampled ``rst_n`` beside the far channels and request hops missed the
pin's budget by up to 189 ps at placement (top flow run 3), because
``rst_n`` then crossed about 1,100 um within one cycle, and copies placed
beside their loads missed it by up to 81.7 ps (top flow 14, trial TW6). The channels
capture the core reset flop, whose paths to them have the whole cycle.

Edges are counted on ``clk`` from E0, the first rising edge that samples the
``rst_n`` pin low, and from F0, the first rising edge that samples it high
again. L0 and M0 are the same edges of ``lite_clk`` for ``lite_rst_n``. P0
is the first ``clk`` edge by which both pins have been sampled low, and Q0
the first by which either has been sampled high again. The edges on which
each group of flops is held in reset are listed below.

===================================== ====================================== ==================
Flops                                 Reset from                             Reset on edges
===================================== ====================================== ==================
Top ready and valid outputs           ``rst_n`` pin, top logic reset         E0 to F1
Other top logic                       top logic reset                        E1 to F1
Channel valid outputs                 channel ``rst_n`` pin, channel         E1 to F1
                                      reset flop
Other channel logic                   channel reset flop                     E2 to F1
AXI4-Lite ready and valid outputs     ``lite_rst_n`` pin, lite reset flop    L0 to M0
Other register file bus side          lite reset flop                        L1 to M0
Power-on state                        power-on reset                         P0 + 2 to Q0 + 1
===================================== ====================================== ==================

The top logic reset is the AND of the pin and the top's reset flop,
registered once more, so it rises one edge after the reset flop. The
power-on reset is formed on ``clk`` from the core and lite reset flops. The
top and the channels therefore run from F2, and the register file's bus
side from M1. The latency of each port in cycles, the least length of each
reset and the fate of a transfer on E0 or L0 follow from this table and are
specified in Laberge-TDMA interface, section 7.

What each reset does alone is listed below. A power-on reset is both pins
low together.

============================================ ============= ============== =============
State                                        ``rst_n``     ``lite_rst_n`` Both
============================================ ============= ============== =============
Channels                                     cleared       runs on        cleared
Dispatcher, request chains, completion       cleared       runs on        cleared
Tracker pacing, input buffer model           cleared       runs on        cleared
Tracker in-flight state, reads in flight     kept          runs on        cleared
AR output register, both entries             kept          runs on        cleared
R port register, its ID copies, ready copy   kept          runs on        cleared
``axi_rready``                               kept          runs on        cleared
Register file bus side                       runs on       cleared        cleared
Register fields and core-domain shadows      kept          kept           reset values
``STATUS`` copies of busy and occupancy      cleared       runs on        cleared
``CPL_COUNT``, ``ERR_COUNT``                 kept          kept           zero
Staging and metadata SRAM contents           not cleared   runs on        not cleared
============================================ ============= ============== =============

A core reset alone keeps the tracker's record of each ID's reads and beats
still owed, because the network stop is not reset with the block. A pending
AR stays valid until it is accepted. Every read that is in flight or pending
when the top's logic enters reset is marked stale on E1, and no read is
issued from E1 to F1. Beats of stale reads, and every beat taken from E0 to
F0, are accepted, counted against their read and dropped. An ID returns to
the free list after its last beat.

The R port register keeps its valid bit and ID through a core reset. A beat
taken on E0 is therefore still in the register in the cycle after E0, when
the top's logic is already in reset. The tracker counts it against its read,
so that the read's last beat still frees the ID, and only its delivery to
the channel is suppressed. If the register's valid bit were cleared with the
core, that beat would be lost, its ID would never be freed, and a later read
on that ID would take the stale beat in its place.

A power-on reset forgets all reads in flight, so the network stop must be
reset together with the block. The register fields and their core-domain
shadows are reset only by a power-on reset. Shadows load only on a completed
AXI4-Lite write, so a lite reset alone does not disturb traffic, and a write
that completes during a core reset still loads its shadow.

4 Function
==========

4.1 Dispatch
------------

``tdma_dispatch`` holds a four-entry descriptor queue, a capture register at
the pins and three entries behind it. It sends the head descriptor to the
channel in its channel field once that channel's waiting place is free and
its ``CTRL`` bit is set, as four 32-bit words on consecutive cycles, word 0
first. The top marks a waiting place full when it sends the fourth word and
free on the channel's ``desc_take`` pulse. The head blocks the queue
otherwise, as in Laberge-TDMA interface, section 9.

A channel holds one descriptor that waits and up to four that it has started
and whose completions have not left it. The walker starts the waiting
descriptor once it has requested the last metadata beat of the descriptor
before it, so consecutive descriptors overlap in the staging buffer, aligner
and expander. A channel whose ``enable`` input is low starts no new
descriptor.

4.2 Walk and metadata prefetch
------------------------------

``tdma_walker`` walks the tile in block groups with dimension 0 innermost.
For each group it needs the metadata entry, which it fetches ahead
of the data. Metadata is read as aligned 64-byte beats of eight entries,
with at most one metadata read in flight per channel. The beat lands in a
one-beat landing register and is written into the metadata SRAM over eight
cycles. The metadata SRAM holds 16 beats of eight entries and is filled and
read in walk order.

The walker reads each entry back in walk order. A group whose length lies
outside 40 to 296 is failed at block 0 and none of its data is read. For any
other group the walker splits the byte range from ``data_addr`` to
``data_addr + length - 1`` into 128-byte-aligned bursts of one or two
64-byte beats, takes a staging slot for each beat and sends the requests. It
passes the start, end and format of each group to the aligner and eight line
addresses to the write-out.

4.3 Reads
---------

Each channel sends its requests to the hop of ``tdma_req_chain`` below it and
holds ``REQ_CREDITS`` (4) credits, one for each place in the hop's own queue.
The hop returns a credit when it passes the request on. The chain of each
half runs towards the center. Each hop holds the requests from upstream in a
two-entry skid buffer behind a registered ready, so that every link carries
one request per cycle. It writes the request that it chooses straight into
the next hop's skid buffer, whose ready already promises room, so a hop has
no output register. It lets up to n upstream requests pass for each of its
own, where n is the number of channels upstream, so that the channels of a
half get equal shares under full load.

``tdma_read_tracker`` ends each chain in another two-entry skid buffer and
takes from the two halves in turn when both have a request. It paces the
data reads of each channel with a bucket of tokens. The bucket gains one
token per cycle up to six, and a data read is issued only when its channel
holds two tokens for each beat while at most two channels are owed beats,
or three for each beat otherwise. A channel's reads are then issued at about
the rate at which it takes beats (section 4.9), so that memory returns the
channels interleaved and ``axi_rready`` seldom falls. Metadata reads are not
paced. When the older entry of a skid buffer waits for tokens, the newer one
may pass it if it belongs to another channel.

The tracker gives each read the lowest-numbered ID with no read in flight,
or else the lowest with one, and records the channel, staging slot and beat
count of the read. An ID carries up to two reads, which AXI4 returns in
order. A read is written into the free entry of the two-entry AR output
register when it is issued, and raises ``axi_arvalid`` on that edge when
both entries were empty. The choice rests on registered state only, and
``axi_arready`` moves only the register's read pointer, its full bits and
``axi_arvalid``. The tracker issues no read while both entries are full,
while no ID has room, or while the reads in flight reach ``READ_LIMIT``.

The latency of a read request with empty hops, a full bucket and an idle AR
register is listed below. It runs from the edge that raises the channel's
``req_valid`` to the edge that raises ``axi_arvalid``, and each hop on the
way adds one cycle.

================= ============================ ==========
Channels          Hops to the tracker          Cycles
================= ============================ ==========
3 and 4           1                            3
2 and 5           2                            4
1 and 6           3                            5
0 and 7           4                            6
================= ============================ ==========

4.4 Read data and spine
-----------------------

A beat at the ``axi_r*`` pins in cycle 0 is captured in the R port register at
the end of that cycle. Every ``axi_r*`` input goes straight into a flop. The
tracker keeps, for each ID, the channel, the metadata flag, the live state
and the staging slot of the ID's next beat. In cycle 1 it selects them by the
registered ID, and the beat crosses its half's side bus with a one-hot
channel valid into the input buffer of the channel, or into its metadata
landing register. The ID register has a copy for each selected bit and one
for the ID table, so that each copy drives a single select tree.

The channel writes a data beat into staging as two 256-bit lines on
consecutive cycles, low half first. The path has no stall and no register
between the port register and the partitions, and the last staging write of
each beat falls within 7 cycles of its arrival at the pins. The input buffer
holds three beats. ``axi_rready`` is a flop computed from the R port
register, the tracker's counts and its own value. It drops for one cycle
when the next two beats could both be for one channel and the second would
pass the 7-cycle bound, and it is never low in two cycles in a row. The rule
and its cycle-by-cycle proof are in Laberge-TDMA read path.

The rule counts every issued read, including a read issued on the last
edge (``owed`` plus ``owed_added`` in the tracker), because the network may
return a beat in the cycle after its AR handshake. The ID table takes a
read one edge after its issue (Laberge-TDMA read path, section 1), which
the counts do not depend on. A count that
took such a read one edge late let an input buffer overflow in the read
pipeline model (counterexample P5), and commit ``8d9a4d3`` corrects it in
the tracker.

A beat with an error response lands like any other. Its channel sets bit 1
of the completion status of the descriptor.

4.5 Staging
-----------

The staging buffer is four 1R1W 128x64 SRAMs side by side. It takes one
256-bit line per cycle in and gives one out. Its 128 lines hold 64 beat
slots. The walker allocates slots in walk order, and a two-beat read takes
two consecutive slots. Slots are freed in order, once the aligner has left
their group and all beats of the group have been written. A failed group
therefore keeps its slots until its last beat lands, so that a late beat
never overwrites a slot that a later read has taken.

4.6 Aligner
-----------

``tdma_aligner`` reads staging lines in walk order into a 96-byte window of
three lines, with the start of the current block always in the first line. The
first byte of every block header is its total byte count, so the header at
each of the 32 positions of the first line is decoded in parallel from the
unshifted window. The next-block pointer is then a 32-to-1 select of a 6-bit
size and an add, closed in one cycle. When the pointer passes a line boundary
the window advances by one line, or by two for a block over 32 bytes. The
selected block is funnel-shifted to byte 0 and handed to the expander with its
count. The shift selects are driven from duplicated offset registers, one per
group of byte lanes, to cut the fanout of the pointer.

At the end of a group the aligner moves to the next group's start, which it
has from the metadata, and the group boundary costs no cycle.

A block fails its group when its count is outside 5 to 37, or when it would
end past the group's end (``data_addr + length``). The aligner never waits for
or consumes a byte past the group's end, because those bytes were not
requested for the group. Lines of the failed group from the failing block
onward are not written, the aligner moves to the next group, and the
completion of the descriptor reports bit 0 of its status. Bytes after the
eighth block and before the end of the group are skipped.

4.7 Expander and write-out
--------------------------

``tdma_expander`` turns the block into a 32-byte line as defined in
Laberge-TDMA interface, section 6. A run-length block is first turned into a
32-bit mask. Prefix sums of the mask give each line
byte's source position, and the scatter places up to ``EXPANDER_LANES``
nonzero bytes per cycle. At 32 lanes a line leaves each cycle, and at 16
lanes every second cycle. Each line is written with the next address of the
walker's line stream through the write-port registers at the north pins.

4.8 Completion
--------------

A channel sends one completion pulse for each descriptor after its last
line is written or skipped and after all beats that it requested have
arrived. The pulse carries the tag and the status. The top holds one
completion slot per channel and returns ``cpl_credit`` when the slot is
free again. ``tdma_complete`` arbitrates the slots onto ``cpl_*`` in
round-robin order, as in Laberge-TDMA interface, section 3.

4.9 Throughput
--------------

The rates that the design must sustain are listed below. A channel's rates
hold while its input lasts, that is while the metadata and the data of its
next groups are in the channel.

========================= ====================================================
Resource                  Rate
========================= ====================================================
R port, whole block       one beat per cycle
R input, one channel      one beat every second cycle, after up to four
                          beats in consecutive cycles
Output, 32 lanes          one line per cycle for blocks of at most 32 bytes,
                          32/s lines per cycle for blocks of s bytes over 32
Output, 16 lanes          half a line per cycle
Descriptor dispatch       one descriptor every four cycles
AR issue                  one read per cycle
========================= ====================================================

A channel writes at the least of the rates that apply to it. The 32/s rule
follows from the staging read port, which gives 32 bytes per cycle. A group
read in b beats takes 2b cycles at one beat every second cycle and gives
eight lines, so a lone channel also cannot exceed 4/b lines per cycle. A
group of eight 37-byte blocks holds 296 bytes. It is read in five beats when
it starts within the first 24 bytes of a beat, which gives 0.8 lines per
cycle, below the 0.865 of the staging port, and in six beats otherwise,
which gives 0.67. Eight blocks of 32 bytes fill 256 bytes, which is four
beats when the group starts on a beat, so such a group keeps one line per
cycle, and five beats with 0.8 lines per cycle otherwise.

A lone channel has one metadata read in flight at a time, so it can run at
one line per cycle only while its metadata round trip, from the request to
the eighth entry written, stays under 64 cycles (eight groups of eight
lines). Its 64 staging slots cover a beat every second cycle up to a data
round trip of 128 cycles. The whole block takes one beat per cycle at the R
port, which the workload run measures with all eight channels busy
(section 14).

5 Units and pipelines
=====================

The top contains the units listed below. Cell counts are the plan's
estimates, and the counted totals of both levels are given in section 8.1.

======================== ============================================================ =======
Unit                     Job                                                          Cells
======================== ============================================================ =======
``tdma_dispatch``        descriptor queue, routing, word serializer                   1,500
``tdma_complete``        completion slots, round-robin arbiter                        500
``tdma_req_chain``       request hops, one chain per half                             1,500
``tdma_read_tracker``    ID free list, reads in flight, two-entry AR output           5,000
                         register, beat lookup, ``axi_rready``
``tdma_spine``           R port register with copies of the ID, two side buses        2,500
``tdma_regs``            AXI4-Lite register file, core-domain shadows, status         1,500
======================== ============================================================ =======

Each channel contains the units listed below, with estimates at 32 lanes.

============================== ======================================================= =======
Unit                           Job                                                     Cells
============================== ======================================================= =======
``tdma_walker``                walk, burst split, slot credits, line addresses         3,000
metadata SRAM and control      landing register, eight-cycle write, 16 beat slots      1,500
input buffer                   three beats of 512 bits, two staging writes per beat    2,500
staging buffer                 four SRAMs, one line per cycle in and out               800
``tdma_aligner``               96-byte window, 32 header decoders, funnel shift        6,000
``tdma_expander``              prefix sums, scatter of up to 32 bytes                  7,000
output stage and control       write-port registers, completion, descriptor words,     3,000
                               clock gates
============================== ======================================================= =======

Inputs of either level are captured in flops next to their pins and outputs
come from flops next to their pins, with the exceptions listed below.

=============================== ===========================================================
Ports                           Logic at the pin
=============================== ===========================================================
``lite_clken``                  enable of the clock gate of ``lite_clk``
``axi_arready``                 at most three gates into the 10 flops that it moves in the
                                AR output register: the read pointer, its six copies, the
                                two full bits and ``axi_arvalid``
``axi_ar*`` outputs             2-to-1 select of the two AR entries, each copy of the read
                                pointer driving eight of the 48 bits (Laberge-TDMA read
                                path, section 8.6, gives its delay). ``axi_arsize``,
                                ``axi_arburst`` and the low address bits are constants.
=============================== ===========================================================

The six copies of the AR read pointer and the 18 copies of the beat ID in
the R port register carry ``keep``, so synthesis keeps each copy as a
register of its own under its own name. The pipelines of
the top are listed below, in the order of their registers.

=============== ===========================================================
Pipeline        Registers
=============== ===========================================================
Descriptor      pin registers, queue, word serializer, partition pins
Request         partition pins, one hop per channel towards the center,
                tracker, AR output register
Read data       R port register, then lookup and side bus into the
                partition pins (Laberge-TDMA read path)
Completion      partition pins, completion slot, arbiter, output register
=============== ===========================================================

The data pipeline of a channel runs from the input buffer through the staging
write and read, the line registers of the aligner, the header decode and
next-block pointer, the funnel shift, the prefix sums and the scatter to the
write-port registers. Its latency is fixed and is not part of the interface.

6 Memories
==========

All 40 macros are ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits,
8.36 x 33.6 um). Each channel holds one for metadata and four for staging.
Each instance sits behind the wrapper ``tdma_sram_1r1w``. The behavioural
model in the kit has the wrong ports, so the project writes its own with
the LEF's pins. Both clock pins (``rclk`` and ``wclk``) are on ``clk``.

The macro has one typical Liberty view (0.7 V, 25 C), which is taken at all
corners with a 10% derate. Power analysis takes 3 mW for each instance, and
the static IR analysis takes the same at full load. Timing, power and IR
figures that rest on these views are estimates. The kit has no layout for
the macro, so the GDS holds an empty cell in its place and DRC and LVS check
only its abstract.

7 Timing budgets
================

7.1 Top ports
-------------

The budgets at the top-level ports are the specification's. Each is the
external delay at the port, counted from the mean clock arrival at the
registers. They are listed below with the time that remains inside the
block after the 30 ps setup uncertainty.

========================================== ============ ======== ======== ========
Ports                                      Clock        Input    Output   Inside
========================================== ============ ======== ======== ========
``axi_r*`` inputs, ``axi_arready``         ``clk``      450 ps            520 ps
``axi_ar*`` outputs, ``axi_rready``        ``clk``               450 ps   520 ps
``spwk_*``                                 ``clk``               400 ps   570 ps
``desc_*``, ``cpl_*``                      ``clk``      500 ps   500 ps   470 ps
``axil_*``                                 ``lite_clk`` 1.0 ns   1.0 ns   970 ps
``rst_n``, ``lite_clken``, ``scan_*``      ``clk``      500 ps   500 ps   470 ps
``lite_rst_n``                             ``lite_clk`` 500 ps            1.47 ns
All ports in ``shift``                     ``clk``      3.0 ns   3.0 ns   6.97 ns
========================================== ============ ======== ======== ========

7.2 Partition ports
-------------------

Each partition input is captured in a flop at its pin (the ``rd_*`` pins in
the input buffer entries and the metadata landing register), and each output
comes from a flop at its pin. Every path between the levels is therefore a
flop in one level, logic and wire in the top, and a flop in the other. The
budget of a partition port is the top's share of the cycle on that path,
counted like the top's own budgets from the mean clock arrival. For an input
it is the time from the top's clock edge to the partition pin, and for an
output the time from the partition pin to the top's capturing edge. The
budgets are listed below. They are the figures in the partition's
constraints and its sign-off configuration.

=================================================== =========== ===========
Ports                                               Input       Output
=================================================== =========== ===========
``rd_*``                                            650 ps
``spw_*``                                                       450 ps
every other port in ``func``                        600 ps      600 ps
every port in ``shift``                             3.0 ns      3.0 ns
=================================================== =========== ===========

The budgets are derived below from the longest top path of each group, with
80 ps from clock to output of a flop, 30 ps of setup and 0.39 ps/um of
repeated wire. The distances come from the floorplan of section 8.1 and the
pin order of the partition. The side bus of the read data runs from the
center of the strip to the far end of ``u_channel_0`` or ``u_channel_7``,
and the other ports run between the west end of the strip and the control
pins at the west end of ``u_channel_7``. These distances were taken on the
earlier partition pitch of 156.096 um. At the current pitch of 146.880 um
the side bus shortens to about 580 um and the longest control path to about
1,060 um, so the budgets below keep at least their stated margin.

=================== ============================================== =========== ========
Ports               Longest top path                               Top share   Budget
=================== ============================================== =========== ========
``rd_*``            R port register 80, slot select by ID about    565 ps      650 ps
                    250, side bus of about 600 um 235
``spw_*``           3.2 um from the partition's north pin to the   405 ps      450 ps
                    top's ``spwk_*`` pin, 400 budget at that pin
other inputs        top flop 80, about 1,130 um of wire 440        520 ps      600 ps
other outputs       about 1,130 um of wire 440, setup 30           470 ps      600 ps
=================== ============================================== =========== ========

Each budget is rounded up from the top's share by 45 to 130 ps, which covers
the spread of the top's placement and of the clock arrival at its port
registers. The partition keeps the rest of the cycle less the 30 ps
uncertainty for its own pin, wire and flop: 320 ps from the ``rd_*`` pins to
the input buffer, 520 ps from a write-port register to the ``spw_*`` pins,
and 370 ps on every other port. The select figure is the plan's estimate
(six levels of select over 64 IDs, and the fanout of the ID). A trial
placement of the tracker alone needed more, which would leave ``rd_slot``
about 175 ps short. Top placement 5 does not list ``rd_slot`` among its 20
worst endpoints, the last of which stands at -19.9 ps, so the budget stays
an open risk (review item W1) until routed timing of the top measures it.

7.3 Slack reserves for the ECO
------------------------------

The ECO revision takes 100 ps from the read port and write budgets and moves
the read bus pins up to 340 um further from their registers. The cost of the
ECO on a read bus path is derived below.

=============================================== ========
Item                                            Delay
=============================================== ========
Budget taken by the ECO                         100 ps
Added wire, 340 um at 0.39 ps/um                133 ps
Total                                           233 ps
=============================================== ========

The base revision keeps the slack listed below on these paths, at all
corners after routing. The last column is what a path at its reserve keeps
after the ECO.

=================================================== =========== =========== =============
Paths                                               Base slack  ECO budget  ECO slack
=================================================== =========== =========== =============
Paths from ``axi_arready`` and the ``axi_r*``       250 ps      550 ps      17 ps
inputs
Paths to the ``axi_ar*`` outputs and                250 ps      550 ps      17 ps
``axi_rready``
``spwk_*`` outputs                                  130 ps      500 ps      30 ps
=================================================== =========== =========== =============

Every path from an ``axi_r*`` input or ``axi_arready``, and every path to
an ``axi_ar*`` output or ``axi_rready``, keeps 250 ps in the base revision,
which covers the 233 ps of the ECO with 17 ps to spare. The ECO is made on
the routed database and must stay equivalent to the frozen netlist, so it
cannot move logic off a read bus path. The write outputs do not move and lose only the 100 ps, so their
130 ps leaves 30 ps, which the resizing of the partition's write outputs in
the ECO may use.

``axi_arready`` reaches 10 flops of the AR output register through logic at
most three gates deep. Every ``axi_r*`` input is captured in a flop at its
pin with no logic in front of it, and ``axi_rready`` is a flop computed from
registered state (Laberge-TDMA read path, section 8). Before wire, an R
input has about 490 ps, the 1,000 ps cycle less its 450 ps budget, 30 ps of
uncertainty and 30 ps of setup, and ``axi_rready`` about 440 ps, with 80 ps
of clock to output in place of the setup. The AR outputs are a 2-to-1
select of the two entries by six copies of the read pointer, and have about
310 ps before wire in a synthesis of the tracker alone (Laberge-TDMA read
path, section 8.6). The wire from the pin to the register and the lateness
of the register's clock must fit in the remaining 60 ps, which makes the AR
outputs the tightest of these paths. An AR output below 250 ps at the
routed top needs a change of structure before the base revision is frozen.

The reserve is checked in the routed timing of the top. That check has not
yet been run on the RTL of the read-path revision.

The placed top does not yet show these reserves. Top placement 5 (RTL of
commit ``5cff032``) gave the slack listed below at SS on the paths that the
RTL of the freeze had behind the pins.

=================================================== ============
Path                                                Slack
=================================================== ============
``axi_rid`` to ``axi_rready``                       +76.9 ps
Worst select from ``axi_rid`` into the port         +37.9 ps
register
Worst path from ``axi_arready``                     +172.1 ps
=================================================== ============

The registered ``axi_rready`` rule and the moved selects remove the first
two paths, and the AR output register cuts the flops behind ``axi_arready``
from 53 to 10. In the probe of Laberge-TDMA read path, section 8.6, the
paths from ``axi_arready`` end 278 ps sooner. The constraints hold these
paths to zero slack only, so placement repair does not work towards the
reserve, and a placement of the top on this RTL must measure them again.
The third entry of the input buffer adds about 268 um2 of synthesized area
to each channel (read path, section 8.5). Review items S1 and W2 stay open
until that placement.

8 Floorplan
===========

8.1 Die
-------

The die is a row of eight partitions along the north edge with the top-level
strip along the south edge and a band of port buffer rows above the
partitions. The partition is sized from the content that the flow measured
after global routing, and the strip, the band and the die follow from the
partition.

The cell counts come from channel flow run 4 (tree of commit ``98fd706``,
with the floorplan that commit ``5837431`` then put in the flow) and from top
placement 5 (RTL of commit ``5cff032``). The channel counts 34,345 cells at
synthesis, five macros and 5,749 flops among them, 36,063 standard cells
after placement and 40,697 after the clock tree and global routing, where
repair has added buffers. The top counts 25,983 cells at synthesis and
33,507 after placement. Both levels are well above the plan's estimates of
24,000 and 14,000 cells. Eight placed channels and the placed top come to
about 322,000 cells, against the planned 206,000 placed cells. Nothing was
added to reach a size or removed to meet one.

The partition was sized on the content of channel flow run 3 after global
routing, 5,443.2 um2 of standard cells and 1,404.5 um2 of macros, which asks
for a core of 6,848 / 0.48 = 14,266 um2. The derivation is listed below.

=============================== ============================================= ======================
Item                            Derivation                                    Figure
=============================== ============================================= ======================
Core area for 48% at routing    (5,443.2 + 1,404.5) / 0.48                    14,266 um2
Partition core                  134.784 x 105.840 um                          14,265.5 um2
Core margin                     20 sites and 4 rows on every side             1.08 um
Partition                       core and margins, a whole number of 0.432 um  136.944 x 108.000 um
                                in x and 2.16 um in y
Aspect                          136.944 / 108.000                             1.27
=============================== ============================================= ======================

The read-path revision (RTL of commit ``85546ed``) adds a third entry to
each channel's input buffer. On the outline above it placed at 48.3%
(channel placement 8), which projects to about 50.9% at routing, and a
partition at 48% would take about 16,005 um2, over the outline's goal of
15,600 um2. The partition therefore grows by two steps of 2.16 um in y to
136.944 x 112.320 um (15,382 um2, aspect 1.22), and channel flow run 8
routes it at 48.9%, within the target's tolerance of 2% (Laberge-TDMA design
review, Q3). The derivations below follow the abstract of that partition.

Channel flow run 4 measured the content listed below after global routing on
that core. The tap cells, which the sizing left out, add 0.5%.

===================================== ===================== ============
Item                                  Basis                 Area
===================================== ===================== ============
Standard cells                        40,697 cells          5,450.6 um2
Tap cells                             2,573 x 0.0292 um2    75.0 um2
Macros                                5 x 280.9 um2         1,404.5 um2
Content after global routing                                6,930.1 um2
Utilization                           6,930.1 / 14,265.5    48.6%
===================================== ===================== ============

The same run reads 45.7% after placement and 48.5% after the clock tree,
with setup met at SS (0.0 ps after the clock tree and after global
routing), hold at +8.0 ps at FF and no overflow. Detailed routing has not
been run on this floorplan, so the routed figure is still to come.

The strip and the die are derived from the partition's abstract by the top
floorplan script of the flow, as listed below.

=============================== ============================================= ======================
Item                            Derivation                                    Figure
=============================== ============================================= ======================
Partition pitch                 (136.944 + 10) rounded down to 0.576 um       146.880 um
Channels between partitions     146.880 - 136.944                             9.936 um
Horizontal tracks in the strip  M2 27.8, M4 20.8, M6 15.6 per um              64.2 per um
Worst cut, ECO revision         read bus 585, east side bus 525, other 150    1,260 wires
Strip height                    1,260 / (64.2 x 60%) = 32.7, on a 2.16 um     33.48 um
                                grid with the 3.24 um margin
Write port buffers              one for each ``spw_*`` pin of the partition   271 a partition
Buffer rows                     271 x 0.270 um of ``BUFx2_ASAP7_75t_L`` over  2 rows
                                136.944 um at 50%, 1.07 rounded up
Halo rows                       2.0 um halo of the tap cell step over 0.27 um 8 rows
                                rows, rounded up
North band                      (8 + 2) x 0.270 um                            2.70 um
Core width                      7 x 146.880 + 136.944, whole sites            1,165.104 um
Core height                     33.48 + 112.320 + 2.70                        148.50 um
Die                             core and margins of 3.456 um west and east,   1,172.016 x 152.820 um
                                3.240 um south and 1.080 um north
Die area                        1,172.016 x 152.820                           179,107 um2
Outline                         1,172.016 / 152.820                           7.67:1
=============================== ============================================= ======================

The die area stays within the specification's goal of 183,000 um2, with
3,893 um2 to spare, which is about 3.3 um of strip height. A partition
grown in x instead would have widened the die by eight pitches and passed
the goal.

The partition's aspect brings the die near the 8:1 outline while keeping each
partition near square. The read bus at the worst cut of the ECO counts the R
inputs in use (522) and the AR outputs that are not constant (63). In the
base revision the worst cut is about 675 wires (east side bus and the other
150), so the strip's east third keeps the ECO's tracks free. At the
channel's average of 0.14 um2 per placed cell, the top's 33,507 placed cells
take about 4,700 um2, about 12% of the strip's 39,000 um2, so the strip is
sized by its wires.

The partitions' north edges lie 2.70 um below the core's north edge. The
tap cell step cuts the band's lowest eight rows, which fall inside the
partitions' 2 um halo, so the band holds two rows of cells. Every
``spwk_*`` output is driven by its own ``BUFx2_ASAP7_75t_L`` in one of these
rows, directly above the partition pin that feeds it, and the two rows are
taken by turns along the edge. The buffer and its net to the port are
dont_touch, so that repair never resizes or removes them. Each write port's
top pins sit at the die edge directly above its partition's north pins.
Placed on this floorplan, every buffer stands within 0.2 um in x of its
partition pin, and the band holds no other cell but taps.
The strip keeps a routing band of 7 um under the partitions' south edge,
where the grid step removes the rows and their taps. Each partition takes
its 512 ``rd_data`` bits and the side bus at that edge, and with rows up
to the 2 um halo the bus repeaters settled right under the pins, where one
row of cells offers 29 horizontal tracks and the read data bus alone asked
for about 60. The global router's maze then stopped in every attempt
(top flow 15). With the band, the buses run below it and the
band's tracks stay free for them. The strip keeps 26.5 um of rows, of which
the cells of its centre third fill 31% (run T18's placement).

``u_channel_k`` has its lower-left corner at x = 3.456 + 146.880k um,
y = 36.72 um. The partition origins lie on a grid of 0.576 um in x (the M3,
M5 and M7 pitches) and 2.16 um in y (the M4 pitch and the row), so that
every partition pin lands on a top-level track. The channels therefore come
out slightly under 10 um.

The contents of the strip are listed below from west to east.

=================== =========================================================
Place               Contents
=================== =========================================================
West end            scan ports, ``lite_clk`` gate, ``tdma_regs``,
                    ``tdma_dispatch``, ``tdma_complete``
Below each channel  that channel's request hop
Center third        R port register, AR output register,
                    ``tdma_read_tracker``, under the AXI4 pins
Each half           side bus from the R port register to its four channels
=================== =========================================================

8.2 Inside a partition
----------------------

Data flows from south to north. The five macros stand in one row above a
14.04 um band along the south core edge, which holds the input buffer beside
the south pins, with M5 and M6 routing over the macros. The four staging
macros form two pairs, and the two macros of a pair face their pin edges
across a shared 8.0 um logic channel, which holds the hold buffers and the
logic at the SRAM pins. The metadata macro stands flush with the west core
edge with its pin edge facing east, towards the walker and the channel
control. The macros are placed as listed below, from the core's lower-left
corner.

=================== =========== =========== ==============
Macro               x           y           Pin edge faces
=================== =========== =========== ==============
Metadata            0.000 um    14.04 um    east
Staging bank 0      52.272 um   14.04 um    east
Staging bank 1      68.632 um   14.04 um    west
Staging bank 2      95.472 um   14.04 um    east
Staging bank 3      111.832 um  14.04 um    west
=================== =========== =========== ==============

Each staging macro lies under the read data pins of the 64-bit slice of the
line that it stores, and bank 3 keeps 14.6 um of rows beside the east core
edge. The aligner sits above the staging macros. The expander and the
write-port registers take the north third, away from the macro pin channels,
because the byte scatter of the expander is the densest routing in the
partition.

8.3 Pins and layers
-------------------

The pin edges are listed below. The span of a group is given as a fraction
of its edge, from the west or south end, and the pins of a group are spread
evenly over it.

============ ============================================ ============ ============
Level        Pins                                         Edge, layer  Span
============ ============================================ ============ ============
Partition    ``scan_en``, ``rst_n``, ``enable``,          south, M5    0.02 to 0.27
             ``busy``, ``desc_*``, ``cpl_*``, ``req_*``
Partition    ``clk``                                      south, M5    0.29
Partition    ``rd_*``, the two halves of ``rd_data``      south, M5    0.31 to 0.98
             interleaved bit by bit
Partition    ``spw_*``                                    north, M5    0.04 to 0.96
Partition    ``scan_in``                                  west, M4     0.10 to 0.30
Partition    ``scan_out``                                 east, M4     0.10 to 0.30
Top          ``spwk_*``, each above ``u_channel_k``       north, M5
Top          ``axi_ar*``, ``axi_r*``                      south, M5    center third
Top          ``clk``                                      south, M5    0.50
Top          ``desc_*``, ``cpl_*``, ``axil_*``,           west, M4     within the
             resets, ``lite_clken``, ``scan_*``           and M6 by    strip
                                                          turns
============ ============================================ ============ ============

The partition's scan pins lie between 10.8 um and 32.4 um above its south
edge. Chain k leaves a partition on its east edge and enters the next one
on its west edge at the same height, so it crosses the channel between them
straight. The west pins of the top are all on M4.

The partitions route on M1 to M6 and the top on M1 to M7. Only M7 crosses
the partitions. M8 and M9 carry power only.

The partition's global routing takes the layer adjustments listed below. They
leave less room on the lower layers, so that the longer nets move up. With
the kit's flat 0.25, channel flow run 3 left M2 at 36% of its global routing
resources and M5 and M6 under 6%, and its detailed routing spent its passes
on M2 end-of-line spacing (14,001, 2,041 and 1,227 violations in its first
three passes).

=========== ==========
Layer       Adjustment
=========== ==========
M2          0.45
M3          0.35
M4          0.20
M5, M6      0.10
=========== ==========

With these adjustments, channel flow run 6 put M2 at 46.9% of its global
routing resources, M5 at 9.2% and M6 at 7.3%, and its detailed routing
converged to no violation in seven passes.

9 Clock tree
============

``clk`` enters at the south center. A balanced trunk in the strip feeds the
eight partition clock pins and the top's registers. The tree is balanced to
the arrival at the flops, not to wire length. Each tap that feeds top
registers therefore carries a delay equal to the partition's latency from
its clock pin to its flops (about 165 ps), read from the timing model of the
partition at each corner. The resulting figures are listed below.

========================== ========== ============================== ================================
Figure                     Limit      Plan                           Top flow run 4, SS, tree stage
========================== ========== ============================== ================================
Skew across both levels    100 ps     balanced to flop arrival       71.6 ps
Partition latency          --         165 ps                         218.1 ps (views of run F6)
Insertion delay            595 ps     trunk 175 + 165 = 340 ps       574.2 ps
========================== ========== ============================== ================================

The routed partition's latency from its clock pin to its flops is 196.6 to
235.3 ps at SS, 122.2 to 148.2 ps at FF and 149.4 to 179.8 ps at TT (views
of run F5, top flow run 3), against the 165 ps planned. The trunk reaches
the partition pins in about 314 ps, against the 175 ps planned. Insertion
therefore keeps about 20 ps to its limit, and skew was measured on
estimated clock wires only. On global routing parasitics the top's
registers arrived about 100 ps after the partition flops (top flow run 3),
so the balance still has to be read on routed clock wires.

The SRAM clock pins are taken off the macro tree and hung on the register
tree, so that the macros are not clocked ahead of their flops. Each channel
has its own clock gates for the input buffer, the aligner, the expander and
the walker. Port registers sit on leaves whose arrival lies within the port
skew limit of sign-off from the mean.

10 Power grid
=============

The partition grid has M1 and M2 rails along the rows, M5 and M6 straps, and
supply pins on M6. The top has M7 straps that land on the partitions' M6 pins
and an M8 and M9 mesh fed at the bumps. The grid stage writes the crossings
under each pad as the power sources of sign-off. The static drop of 3% per
rail is shared between the levels, because their drops add.

============ ============ ======================================
Level        Drop         Load
============ ============ ======================================
Partition    1.0%         workload activity, 5 SRAMs at 3 mW
Top          2.0%         workload activity, 40 SRAMs at 3 mW
============ ============ ======================================

10.1 Load and bumps
-------------------

The workload draws 511.5 mW at TT (top sign-off run 1), which is 731 mA in
each rail at 0.7 V over the die of 1,172.016 x 152.820 um, or 2.86 W/mm2. A
partition draws 59.4 mW (85 mA, 4.0 W/mm2) and the strip 36.3 mW. The top's
2.0% is 14.0 mV on each rail. The bumps are listed below.

=================== ====================================================
Item                Figure
=================== ====================================================
Pad                 16 um square, VDD and VSS in a checkerboard
Array               29 columns by 3 rows at 40 um pitch, centred on the die
Bump centres        x = 26.008 + 40 i um (i = 0 to 28), y = 36.410 + 40 j um
                    (j = 0 to 2), from the die's south-west corner
Rails               VDD where i + j is even, VSS where it is odd
VDD                 44 bumps, 16.6 mA each
VSS                 43 bumps, 17.0 mA each
Area fed by a bump  3,200 um2 of its own rail
=================== ====================================================

Sign-off solves the grid with its own sheet resistances, listed below,
whatever the flow set with ``set_layer_rc``. The platform gives M8 and M9
none, and sign-off takes them as thin as M7. The flow's own figures for M8
and M9 serve only its supply check.

=========== ================
Layer       Sign-off figure
=========== ================
M6          0.380 ohm/sq
M7, M8, M9  0.401 ohm/sq
V6, V7      8.2 ohm a cut
V8          6.3 ohm a cut
=========== ================

Sign-off draws the current of a partition at the middle of each of its M6
supply pins, not over its area. Each partition therefore loads each rail at
20 points on its centre line, 4.25 mA each.

10.2 Top grid
-------------

The straps of the top grid are listed below. The sheet resistance of a rail
is that of its layer divided by the share of the layer that the rail
covers.

======= ============ ========= ============================== ======= ============
Layer   Direction    Width     Straps of one rail             Share   Sheet
======= ============ ========= ============================== ======= ============
M1, M2  horizontal   0.018 um  every row                      --      --
M5      vertical     0.120 um  every 5.4 um, strip            2.2%    21 ohm/sq
M6      horizontal   0.288 um  every 5.4 um, strip            5.3%    7.1 ohm/sq
M7      vertical     0.544 um  every 5.44 um, in pairs        10.0%   4.0 ohm/sq
M8      horizontal   1.5 um    every 5.0 um                   30%     1.34 ohm/sq
M9      vertical     1.5 um    every 5.0 um                   30%     1.34 ohm/sq
======= ============ ========= ============================== ======= ============

The mesh sets most of the drop. Around a bump that feeds a disc of radius
R from radius r0, the drop in a sheet of Rs is I Rs / 2 pi (ln(R / r0) -
1/2), with R = 31.9 um for the 3,200 um2 of a bump. The mesh of run TM had
one 1.6 um strap of each rail every 20 um on M8 and M9 (5.0 ohm/sq), fed at
three points of the one M9 strap under a bump (r0 of about 3 um), which
gives 25 mV for 16.6 mA. The deck allows M8 and M9 straps up to 2 um wide
and wants 1 um between wide wires, so one rail covers at most a third of
either layer. Straps of 1.5 um at 1.0 um spacing, eight pairs in each bump
pitch, cover 30%. The VDD and VSS straps of each pair lie 1.25 um either
side of every bump column and row, so each pad covers exactly three M9
straps of its rail and three crossings with M8 straps of its rail on each.
These nine points are its sources (r0 of about 9 um for the 16 um pad), and
the same term falls to 2.7 mV.

The M7 pairs (VDD and VSS 0.096 um apart) repeat at 5.44 um, a 27th of the
partition pitch, so that one pair straddles the centre line of every
partition. A pin whose middle lies between straps carries its 4.25 mA along
the 0.288 um pin (1.32 ohm/um) to the next strap. At 2.1 um, as for VDD on
partition 2 with run TM's straps, that cost 5.5 mV in the estimate below. Each crossing of an M7 strap with a partition pin has
a V6 array of 4 x 7 cuts at 0.078 um pitch (0.29 ohm), each M7 and M8
crossing 7 x 19 V7 cuts (0.06 ohm) and each M8 and M9 crossing 13 x 13 V8
cuts at 0.114 um pitch (0.04 ohm). The pairs block about 21 of the 85 M7
tracks in each 5.44 um, as the two straps of run TM did in 5.4 um. M7
carries no horizontal wire, so the strip's worst cut of 1,260 wires on M2,
M4 and M6 keeps its tracks.

The buffer clusters of the side buses in the strip's top rows, under
partitions 2 and 5, draw about 4 W/mm2, as much as a partition. The strip's
M5 straps therefore repeat every 5.4 um, as in the partition, and its M6
pairs are counted down from the partitions' south edge, so that the last
pair lies 0.2 um below it. Where that pair met the edge, pdngen dropped it.
With M5 every 10.8 um those rows read 33 mV on VDD in the estimate below
(placed top), and 16 mV with M5 every 5.4 um.

The pdn stage writes the ``[power]`` table of the top's sign-off
configuration from the grid that it built. Every bump contributes the
crossings of its rail's M8 and M9 straps that lie wholly under its pad.

10.3 Estimated drop
-------------------

The drop of this grid is an estimate. OpenROAD's ``analyze_power_grid`` was
run with sign-off's sheet resistances, its way of placing sources on the
straps, and the instance powers of top sign-off run 1. The grid was built by
the pdn stage on copies of the placed and the routed top of run TM. On the
routed top with its own grid, the estimate gives sign-off's 6.18% and 5.75%
exactly. On the placed top, where the cells that the tree and the repairs
add are missing and the rest are scaled up by 1.30 to the top's 36.3 mW, it
reads 7.09% and 5.96%, so the placed figures are high in the strip. The
worst places are listed below.

====================== ====== ========================================= ==========================
Grid and copy          Rail   Worst place                               Partitions
====================== ====== ========================================= ==========================
Run TM, sign-off       VDD    6.18%, 43.3 mV at (365.8, 33.8), strip    30.8 to 41.6 mV
Run TM, sign-off       VSS    5.75%, 40.2 mV at ``u_channel_5``         29.3 to 40.2 mV
New, placed top        VDD    2.25%, 15.8 mV at (368.4, 33.8), strip    7.3 to 11.9 mV
New, placed top        VSS    2.53%, 17.7 mV at (294.9, 36.2), strip    6.4 to 11.7 mV
New, routed top        VDD    1.95%, 13.6 mV at (368.4, 33.8), strip    7.3 to 11.9 mV
New, routed top        VSS    1.72%, 12.0 mV at (362.3, 34.0), strip    6.4 to 11.7 mV
====================== ====== ========================================= ==========================

The worst places lie in the strip's top rows under partitions 2 and 5,
whose centre lines lie about 20 um from the nearest bump column of either
rail. The
final figure comes from sign-off on a top routed with this grid.

11 Vt mix
=========

SLVT cells may make up at most 32% of the cells at each level. LVT is
unrestricted. The share is counted on the final netlist of each level.

12 Scan
=======

All flops are ``SDFH`` scan flops. Each partition holds eight chains,
stitched by location. Top chain k runs from ``scan_in[k]`` through the top's
own segment k, then through chain k of each partition from west to east,
and returns to ``scan_out[k]`` on the west edge. The ASAP7 scan flop has only
an inverted output, so a chain inverts at each flop, and the flush
simulation predicts each chain's output from its length.

13 ECO readiness
================

In the ECO revision the R input and AR output budgets rise to 550 ps and
the write outputs to 500 ps, and the read bus pins move to the east third of
the south edge. Function and the 7-cycle bound do not change. The rules of
the ECO are listed below.

================================== ===============================================
Rule                               Figure
================================== ===============================================
Clock tree                         frozen, no clock buffer or gate added, moved or
                                   resized, skew and insertion limits still hold
Data flops                         may move on their existing leaves
Top instances added or moved       at most 12%
Partition instances added or moved at most 2%, one master for all eight placements
Method                             a script on the routed database, proved
                                   equivalent to the frozen netlist
================================== ===============================================

The port registers stay on their leaves in the center third. The new
pin-to-register wires (about 585 nets, up to 340 um) are buffered, and the
partition's write outputs are resized or buffered in its one master. The base
revision keeps the slack reserves of section 7.3 and the strip tracks of
section 8.1, of which it uses about 675 of 1,260 at its worst cut. It also
keeps room in the strip's east third for about 1,200 buffers, which is within
12% of the top-level instances.

The ECO revision is done when it signs off at the new budgets with a clock
tree identical to that of the base.

13.1 Room for the ECO in the strip
----------------------------------

``scripts/eco_room.py`` (``make eco-room``) measures the base's global
routing in the strip east of the die centre and the free sites in the east
third. Its figures at the worst vertical cut are listed below for the global
routing of top flow run T10 (RTL of commit ``fb42468``, die 1,172.016 x
152.820 um, global routing stage of commit ``925c6d3``, with the long nets
on the upper layers), beside those of run TM (RTL of commit ``7c170ea``)
and of the ECO rehearsal on run TM's routed database. Run T9 (stage of
commit ``1763787``) read 821 wires of the base and 1,406 with the read
bus (74.4%) at x = 753.0 um, and run T11 (global routing stage of commit
``f047807``, with the repaired netlist's long nets routed again on M4 to
M7) 835 and 1,420 (75.2%) at x = 607.1 um, with 417 of the 441 signal
tracks of M6 taken there. On the delivery-target RTL, run T13 (global
routing stage of commit ``ddb7413``) read 846 and 1,431 (75.8%), and
trial TT14 (RTL of commit ``0d8a844``) 866 and 1,451 (76.8%), with 7.6%
of the east third's sites taken (top flow 10). Run T18 (global routing stage of commit
``bb14ec4``, with the routing band under the partitions) read 1,127 of
1,907 signal tracks (59.1%) for the base at x = 587.7 um and 1,425
(74.7%) with the read bus in pin order, with 9.1% of the east third's
sites taken and 10.3% after the ECO's 1,200 buffers (top flow 15).

=========================================== ============== ============== ================
Figure                                      T10, base with TM, base with  ECO rehearsal
                                            the read bus   the read bus   on TM
=========================================== ============== ============== ================
Signal tracks (M2, M4, M6, less supply)     1,889          1,893          1,893
Worst cut                                   x = 607.1 um   x = 769.0 um   x = 769.0 um
Wires of the base at the cut                834 (44.2%)    881            --
Wires with the read bus                     1,419 (75.1%)  1,428 (75.4%)  1,348 (71.2%)
Limit of the sizing, 60% of the tracks      1,133          1,136          1,136
Free sites in the east third                797,837 of     794,561 of     --
                                            833,448        833,448
Sites taken after 1,200 BUFx4               5.3%           5.7%           7.7%
=========================================== ============== ============== ================

The base uses about 820 tracks at its worst cut east of the centre, not the
675 assumed above, so the read bus raises the cut to about 1,410 wires, 75%
of the tracks, over the 60% that the strip was sized for. On M4 and M6
alone the cut is nearly full, and the rehearsal's global routing put part
of the moved bus on M2. There, on estimated wire, ``axi_rdata`` missed the
550 ps budget by 106.9 ps and ``axi_araddr`` by 167.6 ps after one repair
round, against +222.1 and +319.5 ps at 450 ps in the base. The sites of the
east third are ample. The strip's tracks are the ECO's binding limit, and
they are an open item of the base revision. The die goal leaves room for
about 3.3 um more strip (212 tracks), while the read bus needs 286 tracks
more than 60% allows (run T10), so the base's own use of the cut (the read data and
descriptor buses to the east partitions) must fall as well.

The read port's setup reserve of section 7.3 was measured on run T9's tree
stage, on estimated wire, with ``scripts/read_port_reserve.tcl``: the
``axi_rdata``, ``axi_rresp``, ``axi_rvalid``, ``axi_arvalid`` and
``axi_rready`` paths keep 252.6 to 363.7 ps, and ``axi_arready`` (177.8
ps), ``axi_rid`` (211.7 ps) and the AR address and attribute outputs
(174.4 to 228.2 ps) are short of 250 ps. On trial TT14's global
routing database, on the placement estimate, ``axi_arready`` kept 150.8 ps,
``axi_rid`` 211.0 ps and the AR outputs 207.3 to 238.5 ps, because the
resizer repairs only negative slack. From commit ``29faeda`` every setup
repair of the top adds the 250 ps reserve to the read port's budgets while
it runs; a probe of such a repair on TT14's database left at least 261.2
ps on every read port group (top flow 10, section 5), and trial TT15, with
the reserve in every stage, kept at least 257.2 ps on every group but
``axi_arready`` (234.6 ps) at global routing (section 6 there). The hold buffers on
the read inputs (about 3,300 in run T9) come from the port budgets' reference to the
mean clock arrival, and the AR outputs leave through the AR output
register's select in the middle of the strip. The routed figures are open.

14 Verification plan
====================

The reference model is written in Python. From the descriptors and a memory
image it predicts each scratchpad write and each completion with its
status. The self-checking testbench drives descriptors, models the HBM
behind the AXI4 port and checks all scratchpad writes and completions
against the model. For the workload it returns reads after a fixed latency
of 100 cycles, in order. For the stress runs it uses random latency and
reorders beats across IDs.

The rules listed below are checked in each cycle of all runs. The first
three are assertions in the RTL, and the others are checked by the testbench
at the ports.

=================== ========================================================
Rule                Check
=================== ========================================================
Spine bound         last staging write of each beat within 7 cycles of its
                    arrival at the pins
Input buffer        at most three beats in each channel, and the last
                    staging write of each beat by its own cycle 6 (the
                    testbench also follows each buffer from the pins)
Landing register    free whenever a metadata beat arrives
AR channel          ``axi_arlen`` 0 or 1, no 128-byte crossing, at most 128
                    reads in flight and two on one ID
Resets              no port takes a transfer while the logic behind it is
                    in reset
=================== ========================================================

The runs of the testbench are listed below.

========================= ===================================================================
Run                       Content
========================= ===================================================================
``test=workload``         all eight channels busy at 50% nonzero density, 100-cycle latency,
                          prints ``FIGURE read_beats_per_kcycle N`` over its steady window
``test=random``           random descriptors, formats and densities, random latency and order
``test=offsets``          dense blocks at every start offset from 0 to 31
``test=errors``           counts of 0, 4, 38 and 255, blocks past the group's end, lengths
                          outside 40 to 296, error responses, and new work for each channel
                          after 16 groups whose first has an illegal length
``test=single``           one channel alone with 32-byte and 37-byte blocks, line rate, with
                          a metadata round trip under 64 cycles
``test=core_reset``       core reset in mid-traffic with reads in flight and beats on E0 and
                          E1, then new work checked against the model
``test=lite_reset``       lite reset in mid-traffic, fields read back
``test=power_on``         both resets together, every field read back at its reset value
``test=first_cycle``      an access on every port in the first cycle after each reset ends
``test=regs``             every register, byte strobes, unmapped addresses, ``READ_LIMIT``,
                          ``CTRL``, a read and a write of one register on one edge (old value),
                          and ``lite_clken`` stopped twice under traffic
``test=contention``       completions of several channels in one cycle, a blocked queue head,
                          all channels requesting at once, two reads on one ID, and seven
                          descriptors per channel behind a long ``cpl_ready`` stall, whose
                          tags come back in order
``test=buffer_fill``      scripted runs of 4 to 8 beats to one channel checked cycle by cycle
                          against the registered ``axi_rready`` rule, the worked example of
                          Laberge-TDMA read path, section 8.3, reads answered one cycle after
                          their AR handshake, every AR under ``axi_arready`` held low in
                          stretches and toggling, and eight one-beat reads of one channel
                          under a ``READ_LIMIT`` of 4 whose fifth beat is answered one cycle
                          after its AR handshake behind four beats in a row
========================= ===================================================================

``test=workload`` must give ``bench_read_beats_per_kcycle`` of at least 950
over its steady window, in which every channel has work. It gave 981 in the
bench run of the top's first sign-off (pin rule) and gives 986 with the
registered rule (RTL of commit ``85546ed``, bench of commit ``bd35ca9``). Its activity gives the power figures.
``test=single`` must give at least 98% of the rate derived in section 4.9
for each of its block sizes. In the same bench run it gives 1,000 lines per
1,000 cycles for 32-byte blocks and 800 against the 784 required for
37-byte blocks. The reset runs use the least lengths of Laberge-TDMA
interface, section 7.1, a lite reset of one ``lite_clk`` edge among them.

The read tracker, its credits and the occupancy rule are model-checked in
Murphi ahead of their RTL. The tracker message model checks
ownership of IDs, data, per-ID order and deadlock, core reset included. The
read pipeline model checks the input buffer limit and the 7-cycle bound cycle
by cycle. ``make model`` runs both outside CI. Their results, and what each
leaves out, are given in Laberge-TDMA read path.

``signoff run`` on ``signoff/tdma_channel.toml`` and then on
``signoff/tdma.toml`` is the sign-off of each level. It runs the testbench on
the RTL and the netlists, coverage and mutants, equivalence, clock-domain
crossings, timing in both modes at the slow and fast corners with extracted
parasitics and 5% OCV, port budgets and skew, electrical rules, layout, the
power grid and static IR drop, DRC and LVS. CI runs the lock, design and
bench checks, the early check of each level and the flow through global
placement of the partition on every landing. The checks that the project
runs with its own scripts are listed below.

============================================ =============================================
Check                                        Target
============================================ =============================================
Scan flush through each chain at the top     all bits arrive at ``scan_out[k]``
Four-state simulation (Icarus)               no control output unknown after reset
Flat timing across the hierarchy             setup and hold at both corners, both revisions
Skew and insertion across the levels         100 ps and 595 ps
Floorplan and scan targets (in CI)           utilization, keep-outs, pin sides, macro
                                             orientation, chains, routing layers
Routed partition utilization                 48%
Vt mix                                       SLVT at most 32%
Outline and channels                         about 8:1, channels at most 10 um
============================================ =============================================
