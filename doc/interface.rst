.. ===========================================================================
.. interface.rst : ports, registers and data formats
.. ===========================================================================

==============================
Laberge-TDMA interface
==============================

Laberge-TDMA reads compressed tensor tiles over one 512-bit AXI4 read port,
expands them in eight channels and writes 256-bit lines into eight
scratchpad banks. Every port and register that a user of the block sees is
defined here. Bit fields are little-endian: bit 0 of a byte field is the
least significant bit, and byte 0 of a 512-bit beat is bits 7:0.

1 Clocks and resets
===================

All ports are synchronous to ``clk`` except the AXI4-Lite port, which is
synchronous to ``lite_clk``. ``lite_clk`` is made inside the block by a
clock gate on ``clk`` that is enabled by ``lite_clken``. The master of the
AXI4-Lite port runs on a 500 MHz clock divided synchronously from the same
source, and raises ``lite_clken`` in each ``clk`` cycle that ends on a rising
edge of that clock. ``lite_clken`` may stop, which stalls only the AXI4-Lite
port. It must toggle during every reset.

The clock and control ports are listed in the table below.

=============== ===== ===== =====================================================
Port            Dir   Width Description
=============== ===== ===== =====================================================
``clk``         in    1     Core clock, 1.0 GHz
``rst_n``       in    1     Core reset, synchronous to ``clk``, active low
``lite_rst_n``  in    1     AXI4-Lite reset, sampled on ``lite_clk``, active low
``lite_clken``  in    1     ``lite_clk`` enable
``scan_en``     in    1     Scan shift enable; held low in functional mode
``scan_in``     in    8     Scan chain inputs
``scan_out``    out   8     Scan chain outputs
=============== ===== ===== =====================================================

Both resets are synchronous, and no flop has an asynchronous reset. The
ready and valid outputs of every port are flops, cleared by the first edge
that samples the reset of the logic behind them low, so that no port takes
a transfer while that logic is in reset. Section 7 gives the reset latency
of each port in cycles and what becomes of a transfer on the reset edge.

2 Descriptor port
=================

Descriptors arrive on a 128-bit valid/ready port. A descriptor is accepted
on a rising edge of ``clk`` with ``desc_valid`` and ``desc_ready`` both
high. ``desc_valid`` may fall before the descriptor is taken.

=============== ===== ===== =====================================================
Port            Dir   Width Description
=============== ===== ===== =====================================================
``desc_valid``  in    1     Descriptor valid
``desc_ready``  out   1     Descriptor queue has space
``desc_data``   in    128   Descriptor, fields below
=============== ===== ===== =====================================================

The descriptor fields are listed below.

========= ========== ======================================================
Bits      Field      Description
========= ========== ======================================================
2:0       channel    Channel that runs the descriptor, 0 to 7
10:3      tag        Returned unchanged in the completion
47:11     meta_addr  Byte address bits 39:3 of the tile's first metadata entry
53:48     extent0    Extent of dimension 0 in block groups, minus one (1 to 64)
57:54     extent1    Extent of dimension 1, minus one (1 to 16)
61:58     extent2    Extent of dimension 2, minus one (1 to 16)
65:62     extent3    Extent of dimension 3, minus one (1 to 16)
81:66     stride1    Stride of dimension 1 in metadata entries (8 bytes)
97:82     stride2    Stride of dimension 2 in metadata entries
113:98    stride3    Stride of dimension 3 in metadata entries
127:114   sp_addr    Scratchpad line address of the tile's first line
========= ========== ======================================================

The channel walks the tile with dimension 0 innermost. Block group
``(i0, i1, i2, i3)`` has its metadata entry at byte address
``8 * (meta_addr + i0 + i1 * stride1 + i2 * stride2 + i3 * stride3)``,
modulo 2^40, and the stride of dimension 0 is one entry. A channel reads the
metadata beat of each group unless the group before it in the walk has its
entry in the same beat. The n-th block group of the walk (counting from 0)
expands into eight scratchpad lines at addresses ``sp_addr + 8 * n + k`` for
block ``k`` of the group, modulo 2^14.

Descriptors are dispatched from a four-entry queue in the order of arrival,
each to the channel that it names. Each channel holds one descriptor that
waits and up to four that it has started and whose completions have not left
it. It starts the waiting descriptor once it has requested the last metadata
beat of the descriptor before it. What happens to a descriptor for a busy
or disabled channel, and to the descriptors behind it, is given in section 9.

3 Completion port
=================

Each descriptor gives exactly one completion after its last scratchpad write
and after every read beat that it requested has arrived, unless a core reset
drops it first (section 7.3).


================ ===== ===== ===================================================
Port             Dir   Width Description
================ ===== ===== ===================================================
``cpl_valid``    out   1     Completion valid
``cpl_ready``    in    1     Completion accepted
``cpl_channel``  out   3     Channel that ran the descriptor
``cpl_tag``      out   8     Tag of the descriptor
``cpl_status``   out   2     Bit 0: a block group failed; bit 1: a read error
================ ===== ===== ===================================================

Once ``cpl_valid`` is high, it and the other ``cpl_*`` outputs hold until
``cpl_ready`` takes them. Completions of one channel leave in the order of
its descriptors. Completions of different channels that are ready in the
same cycle leave in round-robin order, starting after the channel that was
granted last. After a reset the round robin starts at channel 0. The
order between channels is otherwise free, and the testbench must accept any
order that keeps each channel's own order.

4 AXI4 read port
================

The read port is an AXI4 master with read channels only. ``axi_arsize`` is
always 6 (64 bytes), ``axi_arburst`` is always INCR, and ``axi_arlen`` is 0
or 1. A burst never crosses a 128-byte boundary.

================ ===== ===== ===================================================
Port             Dir   Width Description
================ ===== ===== ===================================================
``axi_arvalid``  out   1     Read address valid
``axi_arready``  in    1     Read address ready
``axi_arid``     out   6     Read ID
``axi_araddr``   out   40    Byte address, 64-byte aligned
``axi_arlen``    out   8     Beats minus one, 0 or 1
``axi_arsize``   out   3     Always 6
``axi_arburst``  out   2     Always 1 (INCR)
``axi_arcache``  out   4     From register ``AXI_ATTR``
``axi_arprot``   out   3     From register ``AXI_ATTR``
``axi_rvalid``   in    1     Read data valid
``axi_rready``   out   1     Read data ready
``axi_rid``      in    6     Read ID
``axi_rdata``    in    512   Read data
``axi_rresp``    in    2     Read response; any value but OKAY is an error
``axi_rlast``    in    1     Last beat of a burst, not used by the logic
================ ===== ===== ===================================================

The block keeps up to 128 reads in flight, at most two on one ID. Beats of
different IDs may arrive in any order. Beats of one ID arrive in the order
of the reads, as AXI4 requires. A beat with an error response still lands,
and the descriptor's completion reports bit 1 of ``cpl_status``.

``axi_rready`` is a flop computed from registered state only. It falls for
one cycle when the next two beats could both be data beats for one channel
and the second would then make its last staging write more than 6 cycles
after the cycle in which it was taken, counting reads whose AR is not yet
accepted. It is never low in two cycles in a row, so a refused beat is taken
in the next cycle. It may also fall for one cycle after the first edge of a
core reset, because the rule still sees the counts from before the reset.
Laberge-TDMA read path, section 8.1, works the rule out cycle by cycle.

The ID and the beat count of a read decide its end, so the value of
``axi_rlast`` has no effect on the block. Only a simulation assertion reads
it, and that assertion fails when it does not mark the last beat of a read.

Inputs are captured in a flop at their pin and outputs come from a flop,
with the exceptions listed below.

======================================= ===================================================
Ports                                   Path at the pin
======================================= ===================================================
``lite_clken``                          enable of the clock gate that makes ``lite_clk``
``axi_arready``                         up to three gates into 10 flops of the AR output
                                        register (the read pointer and its six copies, the
                                        two full bits and ``axi_arvalid``)
``axi_arid``, ``axi_araddr`` bits 39:6, 2-to-1 select of the two AR entries by six copies of
``axi_arlen`` bit 0, ``axi_arcache``    the read pointer, so these outputs settle later
and ``axi_arprot``                      after the clock edge than a flop output
``axi_arsize``, ``axi_arburst`` and the constant
other bits of ``axi_araddr`` and
``axi_arlen``
======================================= ===================================================

5 Scratchpad write ports
========================

Each channel k has its own write port ``spwk_*`` (k = 0 to 7) to scratchpad
bank k. The ports have no ready. A line is written in each cycle in which
``spwk_valid`` is high.

================= ===== ===== ==================================================
Port              Dir   Width Description
================= ===== ===== ==================================================
``spwk_valid``    out   1     Write valid
``spwk_addr``     out   14    Line address in bank k
``spwk_data``     out   256   Expanded line; byte j is bits 8j+7:8j
================= ===== ===== ==================================================

Lines of one channel are written in walk order, descriptor after descriptor.
A line of a failed block group is not written (section 6).

6 Compressed format
===================

A tile is a set of block groups. Each block group expands to eight 32-byte
lines, one for each of its eight blocks, and is described by one 64-bit
metadata entry. Entry j of an aligned 64-byte metadata beat is bits
64j+63:64j.

========= =========== ====================================================
Bits      Field       Description
========= =========== ====================================================
39:0      data_addr   Byte address of the group's first block
48:40     length      Byte length of the group, 40 to 296
49        format      0: mask blocks; 1: run-length blocks
63:50     (ignored)
========= =========== ====================================================

The blocks of a group lie back to back from ``data_addr``. A block starts
with its count byte, the block's total length in bytes. Data addresses are
taken modulo 2^40, as metadata addresses are.

A mask block holds the count byte, a 32-bit mask in bytes 1 to 4 (bit i set
when line byte i is nonzero) and then the nonzero bytes in order of
increasing i. Line byte i takes block byte 5 + j, where j is the number of
mask bits set below bit i, provided that 5 + j is less than the count;
otherwise, and wherever the mask bit is clear, the line byte is zero.

A run-length block holds the count byte, four run bytes in bytes 1 to 4 and
then literal bytes. Run byte r (r = 0 to 3) holds a run of zero bytes in
bits 7:4 and a run of literal bytes in bits 3:0. The line is built from
byte 0 upwards as zeros of run 0, literals of run 0, zeros of run 1, and so
on; line bytes past the four runs are zero, and positions past byte 31 are
dropped. Literal j (counting from 0 over all runs) is block byte 5 + j when
5 + j is less than the count, else zero.

The count of either form must lie between 5 and 37. A block group is failed
at the first block whose count is outside that range, or whose start offset
plus count passes the group's end (``data_addr + length``), and a group
whose length is outside 40 to 296 is failed at block 0 without any data
read. The group-end rule holds for a count in range too, such as one
corrupted under an error response, and a group with fewer than eight blocks
fails at the first block that would start at or past its end. No byte
beyond the group's end is waited for or consumed, because the channel reads
only the group's own bytes. The lines of a failed group from the failing
block onward are not written, the channel moves on to the next group, and
the descriptor's completion reports bit 0 of ``cpl_status``. Bytes after the
eighth block and before the group's end are ignored.

7 Resets
========

Both resets are synchronous and active low. Edges are counted on ``clk``
from E0, the first rising edge that samples ``rst_n`` low, and from F0, the
first rising edge that samples it high again. L0 and M0 are the same edges of
``lite_clk`` for ``lite_rst_n``. P0 is the first ``clk`` edge by which both
pins have been sampled low, and Q0 the first by which either has been
sampled high again. An output that is low after an edge is low in the cycle
that follows that edge.

7.1 Reset lengths
-----------------

The least length of each reset is listed below. ``clk`` must run and
``lite_clken`` must toggle during every reset. Two resets that overlap are a
power-on reset and must overlap for four ``clk`` cycles.

=================== ===================================================
Reset               Least length
=================== ===================================================
``rst_n`` alone     sampled low on one ``clk`` edge
``lite_rst_n``      sampled low on one ``lite_clk`` edge
Power-on            both pins low together for four ``clk`` cycles
=================== ===================================================

A lite reset sampled low on one edge has M0 on the edge after L0, and the
latencies and outcomes below hold for it as for a longer one. A write whose
address and data have both been taken, but whose ``axil_bvalid`` has not
risen before L0, is therefore not performed. The power-on reset must be seen
on a ``lite_clk`` edge to reset the register
fields, which four ``clk`` cycles of overlap ensure at either phase of
``lite_clk``. The testbench runs ``test=core_reset``, ``test=lite_reset`` and
``test=power_on`` with resets at these least lengths, at either phase of
``lite_clk`` for the power-on reset.

7.2 Reset latency of the ports
------------------------------

The ready and valid outputs of each port are low over the edges listed below.
An output that is low until after F1 may rise after F2.

=================== ====================================== ========= =========== ==============
Port                Outputs                                Low after Low until   First
                                                                     after       handshake
=================== ====================================== ========= =========== ==============
``desc_*``          ``desc_ready``                         E0        F1          F3
``cpl_*``           ``cpl_valid``                          E0        F1          new work only
``spwk_*``          ``spwk_valid``                         E1        F1          new work only
``axil_*``          ``axil_awready``, ``axil_wready``,     L0        M0          M2
                    ``axil_arready``
``axil_*``          ``axil_bvalid``, ``axil_rvalid``       L0        M0          new access only
``axi_ar*``         ``axi_arvalid``                        P0 + 2    a new read  new reads only
``axi_r*``          ``axi_rready``                         P0 + 2    Q0 + 1      Q0 + 3
=================== ====================================== ========= =========== ==============

``axi_arvalid`` and ``axi_rready`` are cleared only by a power-on reset.
Through a reset of either domain alone a pending AR stays valid until it is
accepted, and ``axi_rready`` follows its usual rule (section 4). A transfer
offered in the first cycle after a reset ends is taken on the handshake edge
in the table or later, and is then served as usual.

7.3 Transfers on the reset edge
-------------------------------

A descriptor taken on E0 is dropped together with every descriptor whose
completion has not been taken by E0. Dropped work gives no completion. A
completion taken on E0 has left the block and is counted in ``CPL_COUNT``.
Lines written with ``spwk_valid`` high in the cycle after E0 belong to
dropped work and carry its correct data. Lines are written in walk order, so
the lines that reach the scratchpad for a dropped descriptor are a leading
part of its lines.

Read beats are accepted through a core reset under the usual ``axi_rready``
rule. A beat taken on E0 is counted against its read by the read tracker,
and only its delivery to the channel is suppressed. Every beat of a read
issued before E1, and every beat taken from E0 to F0, is counted and
dropped. The ID of such a read returns to the free list after its last beat,
so the network stop must keep returning the beats of reads issued before a
core reset.

Every AXI4-Lite handshake on L0 is void, and a response not taken before L0
is withdrawn. A register write takes effect on the edge that raises
``axil_bvalid``. A write is therefore performed if its ``axil_bvalid`` rose
before L0, whether or not the response was taken, and is not performed
otherwise.

7.4 A reset of one domain alone
-------------------------------

A core reset alone clears the channels, the dispatcher, the request chains
and the completion arbiter, and drops the work in flight as in section 7.3.
The AXI4-Lite port runs on, and an access started before or during the core
reset completes as usual. A write performed during a core reset reaches the
core's copy of its register. ``STATUS`` reads zero in bits 10:0 after E1,
until new work arrives. The register fields, ``CPL_COUNT`` and
``ERR_COUNT`` keep their values.

An AXI4-Lite reset alone resets the bus side of the register file and
abandons the access in progress as in section 7.3. The register fields and
their core-domain copies keep their values, so traffic does not change.

A power-on reset resets everything above, sets every register field to its
reset value and clears ``CPL_COUNT`` and ``ERR_COUNT``. It also forgets
every read in flight, so the network stop must be reset together with the
block.

8 AXI4-Lite register port
=========================

The register port is an AXI4-Lite slave on ``lite_clk`` with 8-bit
addresses and 32-bit data. Address bits 1:0 are ignored. Writes with any
strobe bit low write only the enabled bytes. Unmapped addresses read as zero
and respond OKAY.

================ ===== ===== ===================================================
Port             Dir   Width Description
================ ===== ===== ===================================================
``axil_awvalid`` in    1     Write address valid
``axil_awready`` out   1     Write address ready
``axil_awaddr``  in    8     Write byte address
``axil_wvalid``  in    1     Write data valid
``axil_wready``  out   1     Write data ready
``axil_wdata``   in    32    Write data
``axil_wstrb``   in    4     Write byte strobes
``axil_bvalid``  out   1     Write response valid
``axil_bready``  in    1     Write response ready
``axil_bresp``   out   2     Always OKAY
``axil_arvalid`` in    1     Read address valid
``axil_arready`` out   1     Read address ready
``axil_araddr``  in    8     Read byte address
``axil_rvalid``  out   1     Read data valid
``axil_rready``  in    1     Read data ready
``axil_rdata``   out   32    Read data
``axil_rresp``   out   2     Always OKAY
================ ===== ===== ===================================================

The registers are listed below. Bits outside the fields read as zero and
ignore writes.

======= ============= ==== ====================================================
Offset  Name          Type Fields (reset value)
======= ============= ==== ====================================================
0x00    ID            RO   31:0 constant 0x54444D41
0x04    CTRL          RW   7:0 channel enable mask (0xFF)
0x08    AXI_ATTR      RW   3:0 arcache (0x3), 6:4 arprot (0x0)
0x0C    READ_LIMIT    RW   7:0 most reads in flight, 1 to 128 (128); 0 reads as 0 and is taken as 1;
                           129 to 255 read as written and are taken as 128
0x10    STATUS        RO   7:0 channel busy, 10:8 descriptor queue occupancy. Bit c is set
                           while channel c holds a waiting descriptor, or a started one
                           whose completion has not left the channel, even when its
                           ``CTRL`` bit is clear
0x14    CPL_COUNT     RO   31:0 completions sent since power-on reset, wraps
0x18    ERR_COUNT     RO   31:0 completions with nonzero status since power-on reset, wraps
======= ============= ==== ====================================================

A channel whose ``CTRL`` enable bit is clear starts no new descriptor
(section 9). The core uses a new value of ``CTRL``, ``AXI_ATTR`` or
``READ_LIMIT`` from the third ``clk`` edge after the ``lite_clk`` edge that
raises ``axil_bvalid`` for the write. On the two edges before it, either
value may act. A read that is already in the AR output register keeps the
``axi_arcache`` and ``axi_arprot`` that it was loaded with. Lowering
``READ_LIMIT`` below the reads in flight cancels none of them, and no read is
issued until the count falls below the limit. A completion taken on a
``clk`` edge is counted in ``CPL_COUNT`` and ``ERR_COUNT`` on the next
``clk`` edge.

9 Requests that meet
====================

The outcome wherever two requests meet on one port, register or channel is
listed below. Where the order is free, the testbench must accept every order
that the rest of this interface allows.

============================= ==============================================================
Requests                      Outcome
============================= ==============================================================
R beats of two IDs for one    Order free. Beats of different IDs may arrive in any order,
channel                       and each is written into the staging slot of its own read,
                              so the lines written do not depend on the order.
                              ``axi_rready`` may fall for one cycle when two more beats
                              for one channel could pass its 7-cycle bound (section 4).
Two reads on one ID           Returned in the order of the reads, as AXI4 requires. The
                              block never has more than two reads on one ID.
Read requests of several      Order free between channels. Under full load each channel
channels                      of a half gets an equal share of the reads, and the two
                              halves take turns.
Completions of several        One leaves per handshake, in round-robin order starting
channels in one cycle         after the channel granted last (section 3). Each channel's
                              own completions leave in the order of its descriptors.
Descriptor for a busy         The channel holds one waiting descriptor and up to four
channel                       started ones (section 2). A
                              further descriptor for it stays at the head of the queue
                              and holds back every descriptor behind it, whatever its
                              channel, until the waiting place is free. ``desc_ready``
                              is low while the queue holds four.
Descriptor for a disabled     It is not sent while the channel's ``CTRL`` bit is clear. It
channel                       waits at the head of the queue as for a busy channel, and
                              every later descriptor waits behind it until the bit is set
                              again, so ``desc_ready`` falls once the queue holds four. A
                              descriptor that already waits in the channel is not started
                              until the bit is set, and the started ones finish.
AXI4-Lite read and write of   A write takes effect on the edge that raises ``axil_bvalid``,
one register together         and a read returns the register as it stands before the edge
                              that raises ``axil_rvalid``. When both rise on one edge the
                              read returns the old value. With the write's address and
                              data and the read's address all taken on one edge and no
                              response waiting, both responses rise on the next
                              ``lite_clk`` edge, so the read returns the old value.
AXI4-Lite access and a reset  As in section 7. A lite reset voids the access in progress
                              and performs a write only if its ``axil_bvalid`` rose
                              before L0. A core reset alone does not disturb the access.
Descriptor or completion      As in section 7.3. A descriptor taken on E0 is dropped, and
handshake on E0               a completion taken on E0 is counted.
============================= ==============================================================

