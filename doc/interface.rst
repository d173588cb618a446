=======================================
Headsail-IMP interface specification
=======================================

1. Design
=========

Headsail-IMP (``impairment_engine``) is the per-flow loss, reordering and
jitter engine of an eight-port 200GbE network emulator. Each port takes packet
descriptors and returns one verdict per descriptor, saying whether the packet
is dropped and when it is to be released. Loss follows a two-state
Gilbert-Elliott model per flow, delay is drawn from an inverse cumulative
distribution table, and every packet updates its flow's packet, byte, drop and
reorder counters. Software loads the tables and seeds and reads the counters
over AXI4-Lite. The packet buffer's 1,088-bit write bus passes through the
block with a fixed latency.

The design is sized by the parameter ``FLOWS_PER_PORT`` of the top level.
The partitions are hardened at one value of it and are instantiated with no
parameter override, so each partition's own ``FLOWS_PER_PORT`` must equal
the top's. The parameters are listed in the following table.

=================== ============================ ===============================
Parameter           Value                        Meaning
=================== ============================ ===============================
``FLOWS_PER_PORT``  256 or 512 (128 allowed)     flows per port
``FLOW_BITS``       ``$clog2(FLOWS_PER_PORT)``   width of a flow index
=================== ============================ ===============================

Two products are built from this specification. Release 1.3.2 has 256 flows
per port, and the derivative ``impairment_engine_f512`` (release 1.4.1) has
512. Software
tells them apart by the ``FLOWS_PER_PORT`` register. Everything else in this
specification holds for both, and their differences are given in the
following table.

=========================================== ================= =================
Item                                        Release 1.3.2     Derivative
=========================================== ================= =================
``FLOWS_PER_PORT`` (register 0x00008)       256               512
``FLOW_BITS``                               8                 9
``desc_flow``                               ``[63:0]``        ``[71:0]``
ID register (0x00000)                       0x494D5002        0x494D5002
Flow-state initialization (section 5.5)     at most 264 slots at most 520 slots
Aging walk with every free cycle            512 slots         1,024 slots
Flow-state memories per port                one 256x34        two 256x34
Counter memories per port                   one 256x128       two 256x128
SRAM macros in the block                    28                44
=========================================== ================= =================

The derivative's testbench keeps every check of the release's. Its
``arrival`` and ``aging`` runs wait 16 cycles a flow for the aging walk
(8,192 cycles, against 4,000 in the release's testbench), because a walk of
512 entries takes twice as long as one of 256. The aging run's burst on one
flow sends twice as many descriptors (8,800) at half the arrival step
(2^19 ns), so that one walk still spans less than 2^30 ns of arrivals and
the burst still advances them by more than 2^32 ns. The stimulus of these
two runs therefore differs from the release's.

Times in this document are in nanoseconds unless a unit is given. Arithmetic
on arrival and release times is modulo 2^48, and ``x[n:0]`` is the low n+1
bits of x.

2. Ports
========

The ports are listed in the following table, in the order in which
``impairment_engine`` declares them. Vectors of the descriptor and verdict
interfaces are packed, and port p (0 to 7) occupies slice p of each field,
for example ``desc_arrival[48*p+47:48*p]``.

====================== ====== ======================== ======== =============================================
Port                   Dir    Width                    Clock    Description
====================== ====== ======================== ======== =============================================
``clk``                in     1                        clock    core clock, 1.0 GHz
``axi_clk``            in     1                        clock    AXI4-Lite clock, 500 MHz
``rst_n``              in     1                        async    core reset, active low
``axi_rst_n``          in     1                        async    AXI reset, active low
``desc_valid``         in     ``[7:0]``                clk      descriptor valid, one bit per port
``desc_ready``         out    ``[7:0]``                clk      descriptor ready, one bit per port
``desc_flow``          in     ``[8*FLOW_BITS-1:0]``    clk      flow index
``desc_length``        in     ``[8*14-1:0]``           clk      packet length in bytes
``desc_arrival``       in     ``[8*48-1:0]``           clk      arrival time in ns
``desc_handle``        in     ``[8*20-1:0]``           clk      buffer handle, returned in the verdict
``desc_loss_profile``  in     ``[8*7-1:0]``            clk      loss-profile row
``desc_delay_profile`` in     ``[8*3-1:0]``            clk      delay distribution
``desc_reorder``       in     ``[7:0]``                clk      1 when the flow may be reordered
``verdict_valid``      out    ``[7:0]``                clk      verdict valid
``verdict_ready``      in     ``[7:0]``                clk      verdict ready
``verdict_handle``     out    ``[8*20-1:0]``           clk      handle of the descriptor
``verdict_drop``       out    ``[7:0]``                clk      1 when the packet is dropped
``verdict_release``    out    ``[8*48-1:0]``           clk      release time in ns
``axi_awaddr``         in     ``[17:0]``               axi_clk  write address (byte address)
``axi_awvalid``        in     1                        axi_clk  write address valid
``axi_awready``        out    1                        axi_clk  write address ready
``axi_wdata``          in     ``[31:0]``               axi_clk  write data
``axi_wstrb``          in     ``[3:0]``                axi_clk  write strobes
``axi_wvalid``         in     1                        axi_clk  write data valid
``axi_wready``         out    1                        axi_clk  write data ready
``axi_bresp``          out    ``[1:0]``                axi_clk  write response
``axi_bvalid``         out    1                        axi_clk  write response valid
``axi_bready``         in     1                        axi_clk  write response ready
``axi_araddr``         in     ``[17:0]``               axi_clk  read address (byte address)
``axi_arvalid``        in     1                        axi_clk  read address valid
``axi_arready``        out    1                        axi_clk  read address ready
``axi_rdata``          out    ``[31:0]``               axi_clk  read data
``axi_rresp``          out    ``[1:0]``                axi_clk  read response
``axi_rvalid``         out    1                        axi_clk  read data valid
``axi_rready``         in     1                        axi_clk  read data ready
``bus_in``             in     ``[1087:0]``             clk      packet-buffer write bus, north edge
``bus_out``            out    ``[1087:0]``             clk      the same bus four cycles later, south edge
``scan_en``            in     1                        clk      scan shift enable
``scan_in``            in     ``[23:0]``               clk      scan chain inputs
``scan_out``           out    ``[23:0]``               clk      scan chain outputs
====================== ====== ======================== ======== =============================================

Every output is driven straight from a flop, except ``bus_out``, which comes
from the last bus register, and ``scan_out``. The AXI write and read channels
have no protection inputs (AWPROT and ARPROT), because the block does not use
them.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The block has two clocks, listed in the following table.

=========== ========== ============= ==========================================
Clock       Function   Shift         Drives
=========== ========== ============= ==========================================
``clk``     1.000 ns   10.000 ns     descriptors, verdicts, tables, counters, bus
``axi_clk`` 2.000 ns   10.000 ns     AXI4-Lite slave
=========== ========== ============= ==========================================

``axi_clk`` is divided from the same source as ``clk`` outside the block, and
every rising edge of ``axi_clk`` must coincide with a rising edge of ``clk``
(every second one) at the pins. The skew between the two pins must not exceed
25 ps at any corner. Paths between the two domains are timed synchronously
and have no synchronizer, so this alignment is an integration requirement.
Both clocks must run whenever either reset is asserted.

3.2 Resets
----------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and asynchronous at the pins, and either can be asserted alone.
Each enters a two-stage synchronizer in its own clock domain, so both its
assertion and its release take effect some cycles after the pin changes. The
edges of a reset are counted in its own domain's clock, and edge 1 is the
first edge at which the pin is low (for the assertion) or high (for the
release).

The outputs reach their reset values at the edges given in the following
table. Before that edge, and from power-up until the first reset reaches
them, they may hold any value.

============= =================================== ======= ======================
Reset         Outputs                             Value   From edge
============= =================================== ======= ======================
``rst_n``     ``desc_ready``, ``verdict_valid``   0       5 (``clk``)
``axi_rst_n`` every AXI output                    0       3 (``axi_clk``)
============= =================================== ======= ======================

The minimum reset lengths are given in the following table. They cover the
synchronizer, the reset distribution, and every pipeline and handshake that
the reset must clear.

============= =========================== ===================
Reset         Minimum length              Clocks
============= =========================== ===================
``rst_n``     16 ``clk`` cycles           both running
``axi_rst_n`` 8 ``axi_clk`` cycles        both running
============= =========================== ===================

Both resets must be applied after power-up. The effect of each reset is given
in the following table.

=============================== ============================================= ============================================
State                           ``rst_n`` alone                               ``axi_rst_n`` alone
=============================== ============================================= ============================================
descriptors and verdicts        pipelines, verdict FIFOs and accepted         unaffected
                                descriptors are discarded without a verdict,
                                ``desc_ready`` and ``verdict_valid`` are 0
flow state                      every port is uninitialized (section 5.5)     unaffected
generators                      default seeds are loaded (section 5.1)        unaffected
counters                        every counter is cleared                      unaffected
counter snapshots               0                                             unaffected
loss-profile and delay tables   kept, except a commit in progress (section 7) kept, except a commit in progress (section 7)
AXI slave                       closed until the core is ready again,         every AXI output is 0, the request in
                                requests in progress as section 7 gives       progress is abandoned (section 7)
staging register                unaffected                                    0
bus pass-through                unaffected                                    unaffected
=============================== ============================================= ============================================

After the core reset ends, the block loads the default seeds and clears every
counter, one row of every counter memory per cycle, so in 256 cycles for
every value of ``FLOWS_PER_PORT``. It is then ready (STATUS bit 8), and the AXI
slave opens at most 280 ``clk`` edges after edge 1 of the release of
``rst_n``, for every value of ``FLOWS_PER_PORT``, provided that ``axi_rst_n``
is high. From then on the slave takes AW, W and AR transfers as section 6.1
gives. When ``axi_rst_n`` is released with the core ready, the ready outputs
rise at edge 4 of that release. A port's flow state is initialized when its
first descriptor is valid (section 5.5), and ``desc_ready`` of that port stays
low until then. No port accepts a transfer while the logic behind it is in
reset or initializing.

3.3 Modes
---------

The block has two modes. In ``func`` mode ``scan_en`` is 0 and the clocks run
at the rates above. In ``shift`` mode ``scan_en`` is 1, both clock pins carry
the 100 MHz shift clock, and the scan chains of section 9 shift. The function
is defined in ``func`` mode only.

4. Descriptor and verdict interfaces
====================================

4.1 Descriptor
--------------

A descriptor carries the fields of the following table.

================ ============= ===================================================
Field            Bits          Meaning
================ ============= ===================================================
flow             ``FLOW_BITS`` flow index within the port
length           14            packet length in bytes, added to the byte counter
arrival          48            arrival time in ns
handle           20            buffer handle, returned unchanged in the verdict
loss_profile     7             row of the loss-profile table
delay_profile    3             delay distribution, 0 to 7
reorder          1             1 allows the flow's packets to be reordered
================ ============= ===================================================

4.2 Descriptor handshake and slot rule
--------------------------------------

A descriptor is transferred at a rising ``clk`` edge at which ``desc_valid[p]``
and ``desc_ready[p]`` are both 1. The source must hold ``desc_valid[p]`` and
every field of port p unchanged from the cycle in which it raises
``desc_valid[p]`` until that edge.

Time is divided into slots of three ``clk`` cycles, and each port has one
accept edge per slot. The even ports (0, 2, 4, 6) share one accept edge, and
the odd ports accept one cycle after them. The third cycle of the slot is kept
for table writes. ``desc_ready[p]`` is a register output and is 1 for at most
the one cycle that ends at an accept edge of port p. It is 1 exactly when all
of the following hold:

* ``desc_valid[p]`` was 1 at the edge two edges before the accept edge,
* the core is ready and port p's flow state is initialized,
* no initialization or rebuild of port p is running or pending,
* the gap rule of section 5.5 does not hold the descriptor,
* port p's verdict FIFO can take a verdict for every descriptor already
  accepted and for this one. A verdict transferred at edge t frees its place
  for accept edges from t + 2 on.

A descriptor first seen valid one edge before an accept edge, or at the
accept edge itself, waits for the next slot. Under sustained traffic the next
descriptor is valid from the cycle after a transfer, so a port accepts one
descriptor per slot (333 Mpps).

4.3 Arrival times
-----------------

The arrival times of one port must be non-decreasing. The arrival field wraps
at 2^48 ns (about 3.26 days), and the block takes ``(A - A_prev) mod 2^48`` as
the time between two arrivals of a port. An idle time of 2^48 ns or more is
therefore seen as its remainder modulo 2^48, and the gap rule of section 5.5
treats it as that smaller time. After a descriptor whose arrival is earlier
than that of the port's previous descriptor, the verdicts and counters of
that port are not specified until the next core reset.

4.4 Verdict
-----------

A verdict carries the fields of the following table.

=========== ===== ====================================================
Field       Bits  Meaning
=========== ===== ====================================================
handle      20    the descriptor's handle
drop        1     1 when the packet is lost
release     48    release time in ns (section 5.4)
=========== ===== ====================================================

A verdict is transferred at a rising ``clk`` edge at which
``verdict_valid[p]`` and ``verdict_ready[p]`` are both 1. Once
``verdict_valid[p]`` is 1, it and the verdict fields stay unchanged until
that edge. The verdicts of a port leave in the order in which their
descriptors were accepted. Each port has a verdict FIFO of at least four
entries, and a port never has more accepted descriptors without a completed
verdict transfer than its FIFO holds.

4.5 Latency
-----------

Latency is counted in ``clk`` cycles from the accept edge (edge 0) to the first
edge at which ``verdict_valid`` is 1 with ``verdict_ready`` at 1, which is the
edge that transfers the verdict. The limit is 12 cycles. When
``verdict_ready`` is held at 1 from the accept edge on, the latency is exactly
10 cycles, because ``verdict_valid`` rises at edge 9 and the verdict is
transferred at edge 10. A gap rebuild or initialization delays acceptance but
does not change the latency counted from acceptance.

5. Function
===========

5.1 Pseudo-random generator
---------------------------

Each port has an xorshift128+ generator with a state of two 64-bit words
``s0`` and ``s1``. It steps once for every descriptor that the port accepts,
and the step gives the descriptor's three 16-bit uniforms. One step is::

   x   = s0
   y   = s1
   x   = x ^ (x << 23)
   s0' = y
   s1' = x ^ y ^ (x >> 17) ^ (y >> 26)
   r   = s1' + y

All operations are 64-bit, the shifts are logical and the sum wraps. The
uniforms are ``u_trans = r[15:0]``, ``u_loss = r[31:16]`` and
``u_delay = r[47:32]``.

After every core reset, port p is loaded with the default seed
``s0 = 64'h9E3779B97F4A7C15 ^ p`` and ``s1 = 64'hD1B54A32D192ED03 ^ (p << 32)``
before any descriptor is accepted. A seed written over AXI (section 6.3)
replaces the whole state. A zero seed, with all 128 bits of ``s0`` and ``s1``
at 0, would make the generator give zero for ever. From release 1.3.1 on, the
commit of a zero seed is answered SLVERR (section 6.1) and the generator keeps
its state. A seed with any bit set is accepted, including one whose ``s0`` is
zero. Release 1.3 and earlier store a zero seed as written, so software must
not write one to them.

5.2 Loss
--------

A loss-profile row holds four 16-bit probabilities. An event with probability
P happens when ``P == 16'hFFFF`` or ``u < P``. The code 0x0000 therefore never
happens and 0xFFFF always happens. A flow's state is 0 (good) or 1 (bad). For
every accepted packet the state moves first, and the loss is then decided in
the new state::

   new_state = (state == 0) ? event(u_trans, P_gb) : !event(u_trans, P_bg)
   drop      = event(u_loss, new_state ? P_lb : P_lg)

The new state is stored for every packet, dropped or not.

5.3 Delay
---------

Distribution d (the descriptor's delay_profile) has 256 points ``p[0]`` to
``p[255]``, 32-bit unsigned values in ns, stored in the two delay tables as
section 6.3 gives. With ``i = u_delay[15:8]`` and ``f = u_delay[7:0]``, the
delay is::

   a    = p[i]
   b    = p[i+1]  for i < 255,  p[255]  for i = 255
   diff = b - a                                  (33-bit signed)
   D    = a + ((diff * f) >>> 8)                 (41-bit signed product)

The shift is arithmetic, so ``D`` rounds toward minus infinity and always lies
between ``a`` and ``b``, within 0 to 2^32 - 1. A table that is not monotonic
still interpolates between its two points.

5.4 Release and reordering
--------------------------

Each flow keeps the low 33 bits of its latest release (its high-water mark)
and its loss state. For a packet with arrival A, the stored release is
reconstructed as ``A + off``, where ``off`` is ``stored[32:0] - A[32:0]`` read
as a 33-bit two's-complement number, in the window ``[-2^32, 2^32)``. The
verdict and the stored values are given in the following table.

============================ ==================== ============== ====================================
Case                         Verdict release      Reordered      Stored release
============================ ==================== ============== ====================================
kept, in-order flow          ``A + max(D, off)``  0              ``A + max(D, off)``
kept, reorder-allowed flow   ``A + D``            ``D < off``    ``A + max(D, off)``
dropped                      ``A``                0              ``A + max(off, F - A)``
============================ ==================== ============== ====================================

The comparisons are signed. ``F`` is the floor of the walk in progress
(section 5.5). A dropped packet raises its own entry to the floor, because a
flow that always has a packet in flight is never visited by the walk.

5.5 Flow state, initialization and aging
----------------------------------------

A flow-state entry is 34 bits, the loss state in bit 33 and the stored
release in bits 32 to 0. Each port keeps three 48-bit registers:

* T, the latest accepted arrival,
* B, the bound of the walk in progress, with its floor ``F = B - 2^31``,
* G, the bound of the last completed walk.

Initialization. After a core reset a port is uninitialized. When its first
descriptor is valid, with arrival A0, the port writes every entry to state
good and release ``A0 - 2^31``, sets ``T = G = B = A0``, and then accepts the
descriptor. The descriptor is accepted at most ``FLOWS_PER_PORT + 8`` slots
after ``desc_valid`` rises, or after the core becomes ready if that is later.

Aging walk. An initialized port walks its entries continuously. A walk sets
``B = T`` at its start and visits every entry once, reading it in one free
cycle and writing it in a later one. The entry is reconstructed in the window
``[W, W + 2^33)`` with the window base ``W = G - 2^31``, and it is raised to
at least F. The compare is made on forward distances from W, not on plain
48-bit values, so it holds across the wrap of the arrival field at 2^48::

   e            = (stored[32:0] - W[32:0]) mod 2^33     (distance of the entry)
   f            = (B - G) mod 2^48                      (distance of F, in a walk)
   f            = (B - T) mod 2^48 + (T - G) mod 2^48   (distance of F, in a rebuild)
   stored[32:0] = F[32:0]  when e < f,  unchanged otherwise

The loss state is kept. A floor that lies 2^33 or more past W raises every
entry. T lies less than 2^31 past G, so the rebuild's f is the time from G
to B also when an idle just under 2^48 ns leaves B a little behind T in the
field. At the end of the walk ``G = B`` and the next walk starts. A walk that
has every free cycle takes ``2 * FLOWS_PER_PORT`` slots (about 1.5 us at 256
flows). AXI flow-state writes take free cycles from it, and each can lengthen
the walk by up to two slots, because an entry whose write cycle is taken is
read again. The walk leaves out an entry whose flow has a packet between its
read and its write, because that packet writes the entry itself. The walk
only raises releases to below every later arrival, so it changes no verdict
and no counter.

Gap rule. A descriptor with ``(A - G) mod 2^48 >= 2^31`` or
``(A - T) mod 2^48 >= 2^31`` is held before acceptance. The port waits until
it has no packet in flight, abandons the walk in progress, runs one walk with
``B = A`` (the rebuild), sets ``G = T = A`` and then accepts the descriptor.
The hold lasts about one walk.

5.6 Counters
------------

Each port has one counter row per flow. Every accepted descriptor, dropped or
not, updates its flow's counters as the following table gives. Every counter
wraps at its width.

============ ====== ======================================
Counter      Bits   Increment per accepted descriptor
============ ====== ======================================
packets      32     1
bytes        40     length
drops        28     drop
reordered    28     the reordered flag of section 5.4
============ ====== ======================================

An event is written into its counter row at most 16 ``clk`` cycles after its
descriptor's accept edge.

6. Register interface
=====================

6.1 Transfers and responses
---------------------------

The slave follows AXI4-Lite on ``axi_clk``. It takes one write and one read at
a time, so a write and a read can be outstanding together. AW and W are
accepted in either order. Once both have been transferred, neither AW nor W
is accepted again before the ``axi_clk`` edge that follows the B transfer.
Likewise, no AR is accepted before the edge that follows the R transfer of
the previous read. Address bits 1 and 0 are ignored. Every write must have
``axi_wstrb = 4'hF``.

The response of an access is decided once the slave holds the whole request
(the address of a read, or both the address and the data of a write). It is
the first response in the following table whose condition holds.

===== ============================================================= ========
Order Condition                                                     Response
===== ============================================================= ========
1     the core is not ready (in reset or initializing, STATUS       SLVERR
      bit 8 is 0)
2     the address is outside the map of section 6.2                 DECERR
3     a write has ``axi_wstrb`` other than 4'hF                     SLVERR
4     write to a read-only location, read of a write-only           SLVERR
      location, flow index ``>= FLOWS_PER_PORT``, write to counter
      words 1 to 4, flow-state write to port p while STATUS bit
      p is 0, or commit of a zero seed from release 1.3.1 on
      (section 5.1)
5     none of the above                                             OKAY
===== ============================================================= ========

At 512 flows per port the flow-state and counter rows of section 6.2 name
flows 0 to 511 only, so no request has a flow index of ``FLOWS_PER_PORT`` or
more.

The response codes are OKAY 00, SLVERR 10 and DECERR 11. An access refused by
one of these rules changes nothing, and the read data of every error response
is 0. While the core is not ready, the slave holds ``axi_awready``,
``axi_wready`` and ``axi_arready`` at 0. A request that meets no reset is
answered within 21 ``axi_clk`` cycles of its last transfer (AR, or the later
of AW and W). A request that a core reset meets while the core carries it out
is answered as section 7 gives.

6.2 Address map
---------------

The address map is given in the following table. Every other address, loss
rows 128 to 255 (0x01400 to 0x01FFF) and counter words 5 to 7 included,
returns DECERR.

====================================== ======== ===========================================
Address                                Access   Content
====================================== ======== ===========================================
0x00000                                RO       ID, 0x494D5002 from release 1.3.1
0x00004                                RO       STATUS
0x00008                                RO       ``FLOWS_PER_PORT``
0x01000 + r*8 + w*4 (r < 128, w < 2)   WO       loss-profile row r, word w
0x02000 + r*16 + w*4 (r < 256, w < 4)  WO       delay table 0 row r, word w
0x03000 + r*16 + w*4 (r < 256, w < 4)  WO       delay table 1 row r, word w
0x04000 + p*16 + w*4 (p < 8, w < 4)    WO       seed of port p, word w
0x08000 + p*0x800 + f*4 (p < 8)        WO       flow state of port p, flow f
0x20000 + p*0x4000 + f*32 + w*4        RW       counters of port p, flow f, word w (w < 5)
====================================== ======== ===========================================

The ID register reads 0x494D5001 in release 1.3 and earlier.

The STATUS register is laid out as the following table gives.

======= ===================================================
Bits    Meaning
======= ===================================================
[7:0]   bit p is 1 when port p's flow state is initialized. It reads 1,
        and a flow-state write to port p is not answered SLVERR for it,
        in every request whose last transfer is at an ``axi_clk`` edge
        no earlier than three ``clk`` cycles before port p's first
        accept edge, and 0 in every earlier request
[8]     core ready (counters cleared and default seeds loaded)
[31:9]  0
======= ===================================================

The slave is closed until the core is ready, so bit 8 reads 1 in every OKAY
response.

6.3 Row and register formats
----------------------------

The loss-profile row (64 bits) is laid out as the following table gives.
Word 0 holds bits 31 to 0 and word 1 bits 63 to 32.

======= ======== ==========================================
Bits    Name     Probability
======= ======== ==========================================
[15:0]  P_gb     good to bad
[31:16] P_bg     bad to good
[47:32] P_lg     loss in the good state
[63:48] P_lb     loss in the bad state
======= ======== ==========================================

A delay-table row r is addressed as ``r = {d, k}``, with the distribution d in
bits 7 to 5 and k (0 to 31) in bits 4 to 0. Table 0 holds the even points and
table 1 the odd points of the distribution, as the following table gives.
Word w of a row holds bits ``32*w+31`` to ``32*w``.

========= ============ ============ ============ ============
Table     Word 0       Word 1       Word 2       Word 3
========= ============ ============ ============ ============
0         ``p[8k]``    ``p[8k+2]``  ``p[8k+4]``  ``p[8k+6]``
1         ``p[8k+1]``  ``p[8k+3]``  ``p[8k+5]``  ``p[8k+7]``
========= ============ ============ ============ ============

A seed is written as four words, word 0 ``s0[31:0]``, word 1 ``s0[63:32]``,
word 2 ``s1[31:0]`` and word 3 ``s1[63:32]``.

A flow-state write takes the loss state from bit 0 of the data and ignores the
other bits. It writes the entry to that state and to the release F, which
clears the flow's ordering history.

The counter words of one flow are given in the following table.

====== ==================================== =====================================
Word   Read                                 Write
====== ==================================== =====================================
0      packets, and loads the snapshot      clears the flow's four counters
1      snapshot bytes[31:0]                 SLVERR
2      snapshot bytes[39:32], zero-extended SLVERR
3      snapshot drops, zero-extended        SLVERR
4      snapshot reordered, zero-extended    SLVERR
====== ==================================== =====================================

A read of word 0 copies the flow's whole counter row into the port's snapshot
register, so that words 1 to 4 read afterwards belong to the same instant.
Each port has one snapshot register. A read of words 1 to 4 returns the
snapshot of the port that its address names, as the last word-0 read of any
flow of that port left it, or 0 when there has been none since the core reset.
The flow index of such a read is only checked against ``FLOWS_PER_PORT`` (rule
4 of section 6.1) and does not select the data. The write data of a clear is
ignored.

6.4 Staging and commit
----------------------

The table and seed rows are wider than one bus word. The slave keeps one
128-bit staging register, which serves all of them. A write to any word but the
last of a row (the commit word) stores its data in staging word w and
responds at once. A write to the commit word stores the row made of the
staged words below w and the commit data, at the commit's row of the
commit's table. The commit words are word 1 of a loss-profile row and word 3
of a delay-table row or a seed. A commit does not clear the staging register,
and the order of the staged writes of one row is free.

Because the staging register serves every table and seed, software must write
all the words of one row, ending with its commit word, before it writes any
word of another row. When the staged words of two rows are interleaved (for
example a row of delay table 0 and a row of delay table 1), a commit takes
words of the other row and stores a corrupted row.

The write response of a commit, a flow-state write or a counter clear is sent
only after the write has taken effect, which for a loss-profile or delay-table
row means in all four lane pairs. These tables are written alike in every
lane pair.

7. Requests that meet
=====================

The outcome of every case in which two requests can meet on one address or
resource is given in the following table. A descriptor is accepted at or after
a response when its accept edge is the ``clk`` edge that coincides with the
``axi_clk`` edge at which ``axi_bvalid`` (or ``axi_rvalid``) rises, or a later
one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Table write against a lookup of the same row
     - A lookup sees the whole row either before or after the write, never a
       mix. Descriptors accepted at or after the write response see the new
       row. For descriptors in flight at the time of the write the order is
       free, and two ports may see different versions.
   * - Two delay-table rows written in different slots
     - Tables 0 and 1 are written by separate commits, so a lookup between
       the two may take one old and one new point. It interpolates between
       those two points as section 5.3 gives.
   * - Seed write against descriptors in flight
     - Descriptors accepted at or after the write response use the new state.
       For descriptors in flight the order is free.
   * - AXI flow-state write against a packet of the same flow
     - The write is never lost. A packet that read the entry just before the
       write takes the written state and release as its previous values, and
       its own update follows. Packets accepted at or after the write response
       see the written entry. For other packets in flight the order is free.
   * - Aging walk against a packet of the same flow
     - The walk leaves the entry to the packet (section 5.5), so no write is
       lost and no verdict changes.
   * - Counter clear against an event of the same flow
     - The clear is never lost. When an event of the flow is between the read
       and the write of its row, that event's update starts from zero, so the
       row holds the event alone. Events of descriptors accepted at or after
       the write response are counted after the clear.
   * - Counter readout against an event of the same flow
     - A readout includes every event written before it and no event of a
       descriptor accepted at or after the read response. An event that is
       between the read and the write of its row is not included. For events
       in flight the order is free.
   * - Read and write outstanding together
     - Their order is free, for example a clear and a readout of one flow.
       Software that needs an order waits for the write response before
       sending the read.
   * - Core reset in mid-transfer
     - Descriptors in flight are discarded without a verdict, and a verdict
       waiting for ``verdict_ready`` is withdrawn. With edges counted as in
       section 3.2, an AXI request whose last transfer (AR, or the later of
       AW and W) is at or before edge 5 is answered either as usual or with
       SLVERR. A request whose last transfer is at edges 6 to 9 is answered
       SLVERR. No AW, W or AR is transferred after edge 9 until the core is
       ready again. A write of which only the
       address or only the data has been transferred by then waits for its
       other half, and is carried out as usual once the core is ready.
       Whether a row, seed, flow state or clear answered SLVERR was written
       is free. A request answered as usual took effect before the reset,
       which undoes it.
   * - AXI reset in mid-transfer
     - The response is not sent, and whether the request was carried out is
       free. An acknowledge from the core left over from before the reset
       never completes a later request. The reset clears the staging register
       (section 3.2), so the staged words of a row must be written again.
   * - Reset during a row commit
     - A core or AXI reset while a loss-profile or delay-table row is being
       written may leave the four lane pairs with different versions of the
       row. Software writes again every row whose commit was answered SLVERR
       or had no response because of a reset.
   * - Access in the first cycle after a reset ends
     - The ready outputs stay 0 until the slave is out of reset and the core
       is ready (section 3.2), and the access then completes as usual. After
       ``rst_n`` a descriptor is held until its port is initialized.

8. Bus pass-through
===================

``bus_out`` equals ``bus_in`` delayed by exactly four ``clk`` cycles. The bus
has one register stage in each lane pair and no other flop. These registers
have no reset and no enable, and they shift in every cycle, whatever the state
of either reset. ``bus_out`` is therefore unknown for the first four cycles
after power-up, and for four cycles after a scan shift.

9. Scan
=======

Every flop except the two reset synchronizers is a scan flop. The chains are
assigned as the following table gives. Chain 23 holds every flop of the
``axi_clk`` domain and nothing else, so no chain crosses between the two
clocks.

============= ============================================
Chains        Flops
============= ============================================
4k to 4k+3    lane pair k (k = 0 to 3, north to south)
16 to 19      statistics
20 to 22      top level, ``clk`` domain
23            top level, ``axi_clk`` domain
============= ============================================

Chains shift when ``scan_en`` is 1, from ``scan_in[n]`` to ``scan_out[n]``.
``scan_en`` forces every clock gate open. The chains are stitched after
placement at each level. In the RTL each partition ties its ``scan_out`` to
0 and the top passes the partitions' outputs straight to ``scan_out[19:0]``,
so ``scan_out`` reads 0 in an RTL simulation.
