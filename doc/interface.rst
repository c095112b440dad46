Interface
=========

This chapter defines what is seen at the ports and software-visible registers of both
levels, ``clb_tile`` and ``clb_fabric``. The testbench and the reference model are written
from it. Numbers are given for N = 12 modules per cluster, with the general expression
where N appears. The fabric clock is ``fab_clk`` and the APB clock is ``pclk``. An edge
is a rising edge of ``fab_clk`` unless stated otherwise.

Logic tile
----------

Ports
~~~~~

=================  =====  ======  ====================================================
Port               Dir    Width   Function
=================  =====  ======  ====================================================
fab_clk            in     1       fabric clock
rst_n              in     1       synchronous reset, active low
byp_en             in     1       output bypass enable, registered in each module;
                                  after an edge that samples it low, every module
                                  output is its register's Q
test_mode          in     1       held high through scan shift and capture; while high
                                  every module output is its register's Q
scan_en            in     1       scan shift enable, also the clock gates' test enable
scan_in            in     4       scan chain inputs
scan_out           out    4       scan chain outputs (0 in the RTL)
frm_sel            in     1       frame request addresses this tile
frm_we             in     1       frame write
frm_re             in     1       frame read
frm_addr           in     6       frame number
frm_wdata          in     72      frame write data, {check[7:0], data[63:0]}
frm_rdata          out    72      frame read data, zero when not read
carry_in           in     2       carry into module 0 of cluster 0 and cluster 1
carry_out          out    2       carry out of module N-1 of cluster 0 and cluster 1
rt_w_in            in     48      routing inputs of cluster 0
rt_w_out           out    4N      routing outputs of cluster 0
rt_e_in            in     48      routing inputs of cluster 1
rt_e_out           out    4N      routing outputs of cluster 1
=================  =====  ======  ====================================================

Every input except ``test_mode`` and ``scan_en`` is sampled on an edge, and every output
except the routing outputs and ``carry_out`` comes from a register. Routing outputs and ``carry_out`` are combinational
from the module registers (and, through a bypass or the carry chain, from the routing
inputs).

Modules
~~~~~~~

Cluster 0 lies on the west, cluster 1 on the east. Each holds N modules in slots 0
(south) to N-1 (north). Module m = c * N + s is slot s of cluster c. A module has eight
inputs ``in[7:0]`` from its cluster's crossbar, a 64-bit LUT mask ``A`` (frame A) and a
64-bit configuration word ``B`` (frame B).

LUT::

    o5a = A[in[4:0]]
    o5b = A[32 + in[4:0]]
    o6  = in[5] ? o5b : o5a

Adders::

    sum0 = o5a ^ in[6] ^ cin
    c0   = majority(o5a, in[6], cin)
    sum1 = o5b ^ in[7] ^ c0
    cout = majority(o5b, in[7], c0)

``cout`` is the module's carry out. The carry chain input of slot s is the ``cout`` of
slot s-1, and of slot 0 it is ``carry_in[c]``. ``carry_out[c]`` is the ``cout`` of slot
N-1.

Frame B fields:

=========  =============  ===================================================
Bits       Field          Meaning
=========  =============  ===================================================
5k+4:5k    sel[k]         crossbar select of input k, k = 0 to 7
42:40      src[0]         D source of register 0
45:43      src[1]         D source of register 1
48:46      src[2]         D source of register 2
51:49      src[3]         D source of register 3
55:52      bypass[3:0]    output r is D(r) instead of Q(r)
58:56      ce_sel         clock enable: 0 always enabled, v = 1 to 7 is in[v]
61:59      clr_sel        synchronous clear: 0 none, v = 1 to 7 is in[v]
63:62      cin_sel        carry in: 0 chain, 1 constant 0, 2 constant 1, 3 in[5]
=========  =============  ===================================================

D source codes: 0 o6, 1 o5a, 2 o5b, 3 sum0, 4 sum1, 5 cout, 6 in[6], 7 in[7].

Registers. Let ``D(r)`` be the value selected by ``src[r]``, ``ce`` the selected enable
and ``clr`` the selected clear. On each edge, for r = 0 to 3::

    if (!rst_n)         Q(r) <= 0
    else if (clr)       Q(r) <= 0
    else if (ce)        Q(r) <= D(r)

The clear acts whether or not the enable is high. Each module registers ``byp_en`` on
every edge, without reset, as ``bypass_enable``. Output r of the module is
``(bypass[r] && bypass_enable && !test_mode) ? D(r) : Q(r)``. Outputs are numbered 4s + r within a cluster,
so ``rt_w_out[4s + r]`` is output r of slot s in cluster 0 and ``rt_e_out[4s + r]`` that of
cluster 1. The same outputs are the cluster's feedbacks.

Crossbar
~~~~~~~~

A cluster has 48 + 4N sources. Source i is routing input i (``rt_w_in`` for cluster 0,
``rt_e_in`` for cluster 1) for i < 48, and feedback i - 48 (output (i - 48) mod 4 of slot
(i - 48) div 4) otherwise. Input k of slot s selects among 12 + N taps. Select value t
(0 to 11 + N) picks source::

    i = 4 * t + ((k + s) mod 4)

A select value of 12 + N or more gives 0. Inputs k and k + 4 therefore reach the same
quarter of the sources, and inputs 0 to 3 together reach every source.

Frames
~~~~~~

The tile holds 4N frames, numbered 0 to 4N-1. Frame 2m is frame A of module m and frame
2m + 1 is frame B. A frame is 72 bits, ``{check[7:0], data[63:0]}``. Only the data bits
configure the module. Frames have no reset.

Frame port timing. The frame port registers ``frm_sel``, ``frm_we``, ``frm_re``,
``frm_addr`` and ``frm_wdata`` on edge 1. With ``frm_sel`` and ``frm_we`` high, frame
``frm_addr`` loads ``frm_wdata`` on edge 2. With ``frm_sel`` and ``frm_re`` high,
``frm_rdata`` holds the frame's contents after edge 2 and for one cycle; in every other
cycle it is zero. A frame number of 4N or more is written nowhere and reads as zero. A
request with both ``frm_we`` and ``frm_re`` high writes the frame and returns its old
contents. While ``rst_n`` is low no request is registered and ``frm_rdata`` is zero.

Fabric
------

Ports
~~~~~

=============  =====  ======  ========  ================================================
Port           Dir    Width   Clock     Function
=============  =====  ======  ========  ================================================
fab_clk        in     1                 fabric clock, 1.176 ns
fab_rst_n      in     1                 fabric reset, active low, asynchronous assertion
pclk           in     1                 APB clock, 5.0 ns
presetn        in     1                 APB reset, active low, asynchronous assertion
apb_psel       in     1       pclk      APB3 select
apb_penable    in     1       pclk      APB3 enable
apb_pwrite     in     1       pclk      APB3 write
apb_paddr      in     12      pclk      byte address
apb_pwdata     in     32      pclk      write data
apb_prdata     out    32      pclk      read data
apb_pready     out    1       pclk      ready
apb_pslverr    out    1       pclk      error response
cfg_irq        out    1       pclk      interrupt, active high, level
rx_valid       in     1       fab_clk   SoC to fabric stream
rx_data        in     256     fab_clk
rx_ready       out    1       fab_clk
tx_valid       out    1       fab_clk   fabric to SoC stream
tx_data        out    256     fab_clk
tx_ready       in     1       fab_clk
scan_en        in     1                 scan shift enable
test_mode      in     1                 held high through scan shift and capture
scan_in        in     9                 scan chain inputs (8 on pclk)
scan_out       out    9                 scan chain outputs (0 in the RTL)
=============  =====  ======  ========  ================================================

Every stream and APB input is registered at the port and every such output comes from a
register, except ``tx_ready``, which drives the load enable of the ``tx_valid`` and
``tx_data`` registers directly. ``test_mode`` must be low in functional operation.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a three-flop synchroniser in
its own clock. Each is also synchronised into the other clock. The halves of the APB
crossing are held in reset while either reset is asserted.

==========  =====================================================================
Reset       Effect
==========  =====================================================================
fab_rst_n   Resets the frame engine, scrubber, streams, switches' control, the mode
            (to LOAD), the fabric-side registers and every tile's ``rst_n`` (through one
            register per tile). Configuration frames keep their contents. After release,
            the clear pass writes every frame to zero.
presetn     Resets the APB slave and its registers (IRQ_ENABLE). The fabric side, the mode,
            the streams and the frames are not affected.
either      Resets both halves of the APB crossing. An APB command that the fabric side
            has already launched completes there, and its result is discarded. One not yet
            launched is dropped.
==========  =====================================================================

Minimum length. Each reset must be held low for at least 64 ns: 13 ``pclk`` cycles and
55 ``fab_clk`` cycles. This covers its own synchroniser, the other domain's synchroniser
and one complete APB handshake in flight. The resets may be asserted in any order and
may overlap.

Clear pass. Leaving fabric reset, the frame engine writes zero data and zero check bits to
frame f of every region at once, for f = 0 to 48, one frame number per cycle. Counting the
first edge that samples ``fab_rst_n`` high as edge 1, the reset synchroniser releases the
fabric side after edge 3 and the writes of frames 0 to 48 are launched on edges 4 to 52.
The pass ends with the last launch, and ``rx_ready`` is first high after edge 53, one edge
before the write of frame 48 loads. Until the pass ends, ``rx_ready`` and ``tx_valid`` are
low in both modes, every tile's ``byp_en`` is low, the scrubber is idle, and
IRQ_STATUS.READY is 0. An APB access to a fabric-side register during fabric reset or the
clear pass completes at once with PSLVERR and has no effect.

Frame address map
~~~~~~~~~~~~~~~~~

A frame address is 10 bits, ``{region[3:0], frame[5:0]}``.

========  ======================================  ============
Region    Contents                                Frames
========  ======================================  ============
0 to 7    tile at column c, row r, region 4c + r  0 to 4N-1
8         switch selects (top frames)             0 to 48
9 to 15   none                                    none
========  ======================================  ============

Column 0 is the west column, row 0 the southern row. An address that names no frame is
outside the map. A write to it changes nothing, and a read returns zero data and zero
check bits with the address error flag, and sets no ERR_STATUS bit.

Every frame holds 64 data bits and 8 check bits of a (72, 64) SEC-DED code. The column
of data bit i, ``H[i]``, is an 8-bit value. The 56 values with three bits set, in
ascending numerical order, are the columns of bits 0 to 55, and the first 8 values with
five bits set, in ascending order, are the columns of bits 56 to 63. Check bit j is the
XOR of the data bits whose column has bit j set. On a read the syndrome is the stored
check bits XOR the check bits computed from the stored data:

==============================  ==================================================
Syndrome                        Result
==============================  ==================================================
0                               clean
equal to H[i]                   single error in data bit i, corrected (SEC)
one bit set                     single error in a check bit, data clean (SEC)
any other value                 uncorrectable (DED), data returned as stored
==============================  ==================================================

Frame engine
~~~~~~~~~~~~

The engine works in slots of 4 cycles. Cycle 0 of a slot launches a host operation (APB
or rx stream), cycle 1 a scrub write-back and cycle 2 a scrub read. Cycle 3 launches
nothing. A read launched on edge 0 returns corrected data and flags on edge 4. A write
launched on edge 0 loads the frame on edge 2.

Host operations complete in launch order. When an APB command and an rx command are both
waiting for the same slot, the APB command goes first. Apart from that rule, the order
between the two sources is free and follows their arrival.

Host operations: read (corrected data, stored check bits, SEC, DED, address error), write
(check bits computed by the engine) and raw write (check bits as given, to inject errors).
A host read never writes back.

Scrubber
~~~~~~~~

With CONTROL.SCRUB_EN set, the scrubber reads one frame in every slot, in the order
region 0 frames 0 to 4N-1, regions 1 to 7 alike, then region 8 frames 0 to 48, and then
starts again. A pass is 8 * 4N + 49 = 433 reads and takes 4 * 433 = 1,732 cycles at N =
12 (1,988 at N = 14), whatever the host does. A read launched at edge 0 has its result
at edge 4. On SEC, the scrubber launches a write-back of the corrected data with freshly
computed check bits at edge 7 (cycle 1 of the second slot after the read). It also sets
ERR_STATUS.SEC and records the address in ERR_ADDRESS[25:16], whether or not the
write-back is cancelled later. On DED it writes nothing back, sets ERR_STATUS.DED and
records the address in ERR_ADDRESS[9:0]. Host reads set neither register. They report SEC
and DED only in their own result.

A host write or raw write to frame F launched after the scrub read of F cancels that
frame's write-back. With the slot schedule these are the host launches at edges 2 and 6
after the read launch. A host write launched before the scrub read is seen by the read.
Clearing SCRUB_EN takes effect at the next slot boundary. A scrub read already launched
completes, and its write-back is launched or cancelled by the same rule as when SCRUB_EN
is set. Setting it while it is clear starts a new pass at region 0 frame 0. Writing 1
while it is set changes nothing.

Routing switches
~~~~~~~~~~~~~~~~

Every tile routing input comes from a switch register in the top, which selects one of 8
candidates under a 3-bit select held in a top frame. The stream sinks (tx data, tx valid
and the fabric's rx ready) are switch registers too. Let OUT(c, r, W) be ``rt_w_out`` and
OUT(c, r, E) ``rt_e_out`` of the tile at column c and row r, indexed modulo 4N, and zero
for a row outside 0 to 3. The stream sources are SRC[b] = rx fabric data bit b (b < 256),
SRC[256] = rx fabric valid and SRC[257] = tx fabric ready.

The facing bus FACE(c, r, e) of a tile edge is the output bus across its channel:
FACE(0, r, E) = OUT(1, r, W), FACE(1, r, W) = OUT(0, r, E), and on the die's east edge
FACE(1, r, E) = OUT(1, r, W). FACE of a row outside 0 to 3 is zero.

Candidates of input j of edge e of tile (c, r), except the west edges of column 0:

======  =========================
Select  Source
======  =========================
0       FACE(c, r, e)[j]
1       FACE(c, r, e)[j + 24]
2       OUT(c, r, e)[j]
3       OUT(c, r, other side)[j]
4       OUT(c, r - 1, e)[j]
5       OUT(c, r + 1, e)[j]
6       FACE(c, r - 1, e)[j]
7       FACE(c, r + 1, e)[j]
======  =========================

West edges of column 0 take the streams in place of a facing bus:

======  =====================================================
Select  Source
======  =====================================================
0       SRC[48r + j]
1       SRC[192 + ((48r + j) mod 66)]
2 to 5  as in the table above
6       SRC[48(r - 1) + j], or 0 in row 0
7       SRC[48(r + 1) + j], or 0 in row 3
======  =====================================================

Sink q (tx fabric data bit q for q < 256, tx fabric valid for q = 256, rx fabric ready
for q = 257) with select k takes OUT(0, k mod 4, W)[q + 24 * (k div 4)].

The 1,026 selects are packed into top frames by location, 21 to a frame in data bits
[3u + 2 : 3u] for u = 0 to 20. Entry n of the list below is held in frame n div 21 at u =
n mod 21:

===========  ============================================
Entries      Selects
===========  ============================================
0 to 191     tile (0, r) west input j at 48r + j
192 to 449   sink q at 192 + q
450 to 833   tile (0, r) east input j at 450 + 96r + j, tile (1, r) west input j at
             498 + 96r + j
834 to 1025  tile (1, r) east input j at 834 + 48r + j
===========  ============================================

Frame 48 holds 18 selects. The remaining data bits of the top frames are stored and read
back and drive nothing.

The carry chains run north through each column without a switch. ``carry_in`` of each
cluster of tile (c, r) is ``carry_out`` of the same cluster of tile (c, r - 1), and 0 in
row 0. ``carry_out`` of row 3 drives nothing.

Streams
~~~~~~~

Both streams transfer on an edge where valid and ready are both high. The mode in force,
LOAD or RUN, is a ``fab_clk`` register reset to LOAD by the fabric reset alone.

Rx holds up to three beats: the port register and a two-entry skid buffer. A beat moves
from the port register into the skid buffer on the next edge at which the skid buffer has
room, counting an entry taken on that edge, and both modes take only the oldest
skid-buffer entry, so a beat taken on edge e is popped, or taken by the engine, on edge
e + 2 at the earliest. ``rx_ready`` is high after an edge only if the beats held after
that edge, not counting one that may enter the port register on that edge, are at most
one, and no mode request is pending, and the clear pass has ended. Tx holds up to seven
beats: a six-entry buffer and the output register. ``tx_valid`` and ``tx_data`` change
only on an edge where ``tx_valid`` is low or ``tx_ready`` is high.

LOAD mode. Each rx beat is one frame command, at most one per slot:

==========  ===============  ===============================================
Bits        rx command       tx response (reads only)
==========  ===============  ===============================================
63:0        data             corrected data
71:64       check bits       stored check bits
89:80       frame address    frame address
97:96       operation        1
98                           SEC
99                           DED
100                          address error
127:112     tag              tag
others      ignored          0
==========  ===============  ===============================================

Operations: 0 none, 1 read, 2 write, 3 raw write. Only reads are answered, in order. A
read is launched only when its response has room in the tx buffer. A write or raw write
outside the map changes nothing and sets ERR_STATUS.STREAM_ADDRESS.

RUN mode. The rx data, valid and ready and the tx data, valid and ready become fabric
sources and sinks (see Routing switches). The rx unit pops a beat on an edge only if the
rx fabric ready sink register was high before that edge. The popped beat is on SRC[255:0]
with SRC[256] high for exactly one cycle after the edge. SRC[255:0] holds the last popped
beat between pops. It is not reset. It holds its power-up value until the first pop, and
the last popped beat across LOAD mode and resets, so a configuration qualifies it by
SRC[256]. The tx unit takes every beat whose tx fabric valid sink register is high into
its buffer on the next edge. The output register takes the oldest buffer entry on every
edge where ``tx_valid`` is low or ``tx_ready`` is high, so a beat that enters the buffer
on edge e is on ``tx_valid`` after edge e + 1 at the earliest. The tx fabric ready source
is high after an edge only while at least 4 buffer entries would be free after that edge,
counting a beat in the sink registers as one.

Ready latency. Through one switch register in each direction, a fabric consumer whose
ready register falls on edge e can still receive beats at its input registers on edges
e + 1 to e + 3, and a fabric producer may still present beats to the sink registers on
the 3 edges after the tx fabric ready source falls. A configuration must accept those
beats on rx and must stop presenting beats on tx within those 3 edges. A tx beat that
arrives while the buffer holds six entries is dropped, even when the output register takes
an entry on that edge, and sets ERR_STATUS.TX_OVERFLOW.

Mode switch. A write to MODE_REQUEST with a mode other than the one in force sets
STATUS.PENDING. The stream units then:

1. hold ``rx_ready`` low,
2. wait until the rx port register and skid buffer are empty (in LOAD mode the engine
   takes the commands, in RUN mode the fabric takes the beats),
3. in LOAD mode, wait until the engine holds no stream command and every response is in
   the tx buffer; in RUN mode, hold the tx fabric ready source low, take beats from the
   sink registers for 3 more edges, and then ignore tx fabric valid,
4. wait until the tx buffer and the tx output register are empty,
5. switch the mode, clear PENDING, and let ``rx_ready`` rise again.

No beat is lost, repeated or taken as a command. The switch waits for as long as the SoC
holds ``tx_ready`` low or, in RUN mode, the fabric holds its rx ready low.

APB registers
~~~~~~~~~~~~~

APB3, 32-bit, byte addresses. An access to an address not listed, or with ``paddr[1:0]``
not zero, completes with PSLVERR. A write to a read-only register completes with PSLVERR.
Registers at 0x010 and above are on the fabric side and reached through the crossing.

=======  ===============  ====  ======================================================
Offset   Register         Type  Fields
=======  ===============  ====  ======================================================
0x000    ID               RO    0x434C_4231
0x004    IRQ_ENABLE       RW    [0] DED, [1] SEC; reset 0
0x008    IRQ_STATUS       RO    [0] ERR_STATUS.DED, [1] ERR_STATUS.SEC, [2] READY
                                (each synchronised into pclk)
0x010    STATUS           RO    [0] mode in force (1 RUN), [1] PENDING, [2] requested
                                mode, [3] SCRUB_EN
0x014    CONTROL          RW    [0] SCRUB_EN; reset 1
0x018    MODE_REQUEST     WO    [0] requested mode; reads 0
0x01C    ERR_STATUS       W1C   [0] DED, [1] SEC, [2] TX_OVERFLOW, [3] STREAM_ADDRESS
0x020    ERR_ADDRESS      RO    [9:0] last DED address, [25:16] last SEC address
0x024    SCRUB_PASSES     RO    [15:0] completed scrub passes, wrapping
0x028    PASS_CYCLES      RO    [15:0] length in cycles of the last completed pass
0x030    FRAME_ADDRESS    RW    [9:0] frame address
0x034    FRAME_COMMAND    WO    [1:0] 1 read, 2 write, 3 raw write; reads 0
0x038    FRAME_RESULT     RO    [0] SEC, [1] DED, [2] address error of the last command
0x040    FRAME_DATA_LO    RW    data[31:0]
0x044    FRAME_DATA_HI    RW    data[63:32]
0x048    FRAME_CHECK      RW    [7:0] check bits
=======  ===============  ====  ======================================================

Fabric-side registers without a reset value in the table reset to 0 with ``fab_rst_n``.
Bits outside the listed fields read as 0 and ignore writes.

cfg_irq = (IRQ_STATUS[0] and IRQ_ENABLE[0]) or (IRQ_STATUS[1] and IRQ_ENABLE[1]), from a
register.

A write to FRAME_COMMAND launches the command with FRAME_ADDRESS, FRAME_DATA and, for a
raw write, FRAME_CHECK, and completes once the command has launched (write) or its result
is in FRAME_DATA, FRAME_CHECK and FRAME_RESULT (read). A read loads the corrected data and
the stored check bits. A write or raw write leaves FRAME_RESULT[1:0] at 0. A command
outside the map sets FRAME_RESULT[2] and completes with PSLVERR. A read command outside
the map also loads zero into FRAME_DATA and FRAME_CHECK. A FRAME_COMMAND of 0 does
nothing. A MODE_REQUEST while PENDING is set completes with PSLVERR and changes nothing;
one for the mode in force changes nothing.

An access to a fabric-side register whose setup phase begins on or after the third
``pclk`` edge and the third ``fab_clk`` edge after ``presetn`` rises completes at most 6
``pclk`` cycles and 12 ``fab_clk`` cycles after its setup phase begins. Its request toggles
on the second ``pclk`` edge. Up to one ``fab_clk`` cycle later the first synchroniser stage
samples it, and the second stage, the command register, up to 4 edges to a host slot and 5
edges from a read's launch to the acknowledge toggle follow. Up to one ``pclk`` cycle later
the first stage of the other synchroniser samples the toggle, and the second stage, the
PREADY register and the edge that samples PREADY follow.

An access that begins earlier takes longer. Counting for each clock the first edge that
samples ``presetn`` high as edge 1, the slave leaves reset after ``pclk`` edge 3 and the
``fab_clk`` half of the crossing after ``fab_clk`` edge 3. An access whose setup phase is
sampled by ``pclk`` edge 1, 2 or 3 is taken by the port registers on edge 4, in its access
phase, and its request toggles on edge 5, at most 5 ``pclk`` cycles after its setup phase
begins. The request synchroniser first samples on ``fab_clk`` edge 4, at most one ``pclk``
cycle and 4 ``fab_clk`` cycles after the setup phase begins. Its first stage takes the
toggle on that edge or on the first ``fab_clk`` edge after the toggle, whichever is later,
and the acknowledge toggles at most 11 ``fab_clk`` cycles after that. An access whose setup
phase is sampled by ``pclk`` edge 1 or later therefore completes at most 9 ``pclk`` cycles
and 12 ``fab_clk`` cycles, or 5 ``pclk`` cycles and 15 ``fab_clk`` cycles, whichever is
longer, after its setup phase begins.

Every APB access whose setup phase is sampled by ``pclk`` edge 1 or later completes in at
most 64 ``pclk`` cycles from its setup phase while the ``fab_clk`` period is less than 4
times the ``pclk`` period, that is with ``fab_clk`` above 50 MHz when ``pclk`` runs at 200
MHz. An access whose setup phase begins on or after the third edge of both clocks does so
while the ratio is less than 59/12 (4.92), with ``fab_clk`` above 40.7 MHz. Register
updates made by one access are seen by every later access, including the IRQ_STATUS copy
of an ERR_STATUS write.

Scan
----

Every flip-flop except the reset synchronisers' is a scan flop. The tile has 4 chains,
``scan_in[k]`` to ``scan_out[k]``. The fabric has 9: chain t (0 to 7) on ``fab_clk`` runs
from ``scan_in[t]`` through top registers near tile t and then through that tile's chains
0 to 3 in order to ``scan_out[t]``; chain 8 holds the ``pclk`` registers. ``scan_en`` high
shifts. The scan flop inverts (Q is the complement of the stored bit), so a chain passes
an odd or even number of inversions. The fabric passes ``test_mode`` to every tile, where
it holds every module output at its register's Q while high, so no combinational loop
forms through the module outputs however the chains are loaded.
