Kiwiberry-STE interface specification
=====================================

The engine (module ``ste``) takes tiles of two B-mode frames on an
AXI4-Stream sink, returns one result beat per contour point on an
AXI4-Stream source, and is configured over AHB-Lite. The 256-bit beamformer
bus passes through on a separate clock. The parameter ``LANES`` (12 to 16,
16 planned) changes the timing only, not the results.

Three clocks drive the block (``core_clk``, ``bus_clk``, ``fab_clk``), and they
are asynchronous to each other. Signed values are two's complement. A range
``a..b`` includes both ends, ``/`` on integers is floor division unless stated,
and ``x[m:n]`` is a bit field.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - none
     - Core reset, active low.
   * - ``bus_clk``
     - in
     - 1
     -
     - Pass-through clock.
   * - ``bus_rst_n``
     - in
     - 1
     - none
     - Pass-through reset, active low.
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock.
   * - ``fab_rst_n``
     - in
     - 1
     - none
     - Fabric reset, active low. This is HRESETn of the AHB-Lite port.
   * - ``tile_tdata``
     - in
     - 64
     - core
     - Tile stream data.
   * - ``tile_tvalid``
     - in
     - 1
     - core
     - Tile stream valid.
   * - ``tile_tready``
     - out
     - 1
     - core
     - Tile stream ready.
   * - ``tile_tlast``
     - in
     - 1
     - core
     - Last beat of a tile.
   * - ``res_tdata``
     - out
     - 64
     - core
     - Result stream data.
   * - ``res_tvalid``
     - out
     - 1
     - core
     - Result stream valid.
   * - ``res_tready``
     - in
     - 1
     - core
     - Result stream ready.
   * - ``res_tlast``
     - out
     - 1
     - core
     - Last result of a tile.
   * - ``bf_in_data``
     - in
     - 256
     - bus
     - Beamformer bus in.
   * - ``bf_in_valid``
     - in
     - 1
     - bus
     - Beamformer bus valid in.
   * - ``bf_out_data``
     - out
     - 256
     - bus
     - Beamformer bus out.
   * - ``bf_out_valid``
     - out
     - 1
     - bus
     - Beamformer bus valid out.
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - fab
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - Transfer type.
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     - Write when high.
   * - ``ahb_hsize``
     - in
     - 3
     - fab
     - Transfer size.
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - Write data.
   * - ``ahb_hready``
     - in
     - 1
     - fab
     - HREADY of the bus.
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - Read data.
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - Transfer done.
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - 0 OKAY, 1 ERROR.
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable. Must be low in functional operation.
   * - ``scan_in``
     - in
     - 17
     - shift
     - Scan chain inputs. Chain 16 is the pass-through chain.
   * - ``scan_out``
     - out
     - 17
     - shift
     - Scan chain outputs. Low in the RTL, driven by the chains after scan
       insertion.

Every output comes from a flop, except ``ahb_hreadyout`` and ``ahb_hresp``,
which may be small functions of flops, ``tile_tready`` and ``res_tvalid``,
which are flops gated by the synchronized core reset, and ``scan_out``.


Tile stream
-----------

A tile is a header beat, the search band, the kernel band and the point
records, in that order, 1,537 + N beats in all. ``tile_tlast`` is set on the
last record beat and on no other beat. The stream has no ``tkeep`` or
``tuser``.

.. table:: Tile beats

   ==============  ==========  ============================================
   Beats           Count       Content
   ==============  ==========  ============================================
   0               1           header
   1..1024         1024        search band, beat k = 0..1023
   1025..1536      512         kernel band, beat k = 0..511
   1537..1536+N    N           point records, point i = 0..N-1
   ==============  ==========  ============================================

The header carries N, the number of point records, in bits [8:0]. N must be
1..256. All other header bits are ignored.

The search band is 64 rows by 128 columns of unsigned 8-bit pixels from frame
n+1. Search-band beat k holds row k/16, columns 8(k mod 16) to
8(k mod 16) + 7. The pixel of column 8(k mod 16) + j is in bits
[8j+7:8j].

The kernel band is 32 rows by 128 columns from frame n, laid out in the same
way (kernel beat k holds kernel row k/16). Kernel row r is the same frame row
as search row r + 16.

.. table:: Memory placement of a tile

   ==============  ==================  ==========  =========
   Beat            Group               Bank        Address
   ==============  ==================  ==========  =========
   search beat k   search, load half   k mod 4     k/4
   kernel beat k   kernel, load half   k mod 2     k/2
   record i        point table, load   one macro   i
                   half
   ==============  ==================  ==========  =========

.. table:: Point record

   ========  ======  ================================================
   Bits      Field   Meaning
   ========  ======  ================================================
   [6:0]     x       Kernel centre column in search-band coordinates
   [13:8]    y       Kernel centre row in search-band coordinates
   [23:16]   pdx     Predicted x displacement, signed, whole pixels
   [31:24]   pdy     Predicted y displacement, signed, whole pixels
   others            Ignored
   ========  ======  ================================================


Flow control and hand-over
--------------------------

A beat is taken on a rising ``core_clk`` edge with ``tile_tvalid`` and
``tile_tready`` both high. The source may hold ``tile_tvalid`` low at any
time. ``tile_tready`` is high, taking one beat per cycle, except in these
cases:

a. The core is in reset, or has left a reset and no configuration transfer
   has arrived yet.
b. The next beat is a header and ``CTRL.enable`` is 0. A tile already started
   is completed.
c. The next beat is the first search-band beat and the search and kernel
   halves to be written are still in use. They are free once the engine has
   finished the last search of the tile that used them.
d. The next beat is the first record beat and the point-table half to be
   written is still in use. It is free once the last result beat of the tile
   that used it has been taken on ``res_``.

The loader alternates the halves with each accepted tile, so tile k+2 reuses
the halves of tile k. A dropped tile does not advance the halves. These rules
set conditions. The edges on which a configuration applies, which end rules
a and b, are given under Configuration timing. Under rule d, ``tile_tready``
rises at the latest on the second ``core_clk`` edge after the edge that takes
the last result beat of the tile that used the half. The delay under rule c
is free.


Search
------

All arithmetic is on integers and is exact, and the RTL must match it bit
for bit.

Notation::

    K(r, c)     kernel pixel at kernel-band row y - 24 + r, column x - 8 + c,
                r, c = 0..15
    S(row, col) search-band pixel
    cx = x + pdx,   cy = y + pdy

Range check. A point is searched only if::

    8 <= x <= 120,   24 <= y <= 40,   19 <= cx <= 110,   18 <= cy <= 46

Otherwise it is out of band. It is not searched, its raw displacement is
(16 pdx, 16 pdy), and of the flags b0 to b4 only ``out_of_band`` is set. The
bounds hold the kernel inside the kernel band and the whole search window
(columns cx-19..cx+17, rows cy-18..cy+17) inside the search band.

Score of a candidate over a set of kernel rows R::

    SAD(dx, dy, R) = sum over r in R, c = 0..15 of
                     | K(r, c) - S(cy - 8 + dy + r, cx - 8 + dx + c) |

Coarse pass::

    R  = {0, 2, 4, ..., 14}
    dy in {-8, -6, ..., +8},   dx in {-8..+7}
    (dxc, dyc) = candidate with the smallest key (SAD, |dx|+|dy|, dy, dx)

Fine pass::

    R  = {0..15}
    F(dx, dy) for dy in dyc + {-2..+2}, dx in dxc + {-3..+3}
    (dxf, dyf) = smallest key (F, |dx-dxc|+|dy-dyc|, dy, dx)
                 over dx in dxc + {-2..+2} and all five dy
    minsad = F(dxf, dyf)

Keys are compared field by field, so equal scores resolve toward the centre
of each pass.

Fraction of a fit from three scores a, b, c at offsets -1, 0, +1::

    den = a + c - 2b,   num = 8 (a - c)
    if a < b or c < b:   frac = 0, set the edge flag of the axis
    else if den = 0:     frac = 0, set no_texture
    else:                frac = sign(num) * floor((2 |num| + den) / (2 den))

That is num/den rounded half away from zero, and ``|frac| <= 8``.

- x fit. a = F(dxf-1, dyf), b = F(dxf, dyf), c = F(dxf+1, dyf). The edge
  flag is ``edge_x``.
- y fit. If dyf = dyc - 2 or dyf = dyc + 2, then fracy = 0 and ``edge_y`` is
  set. Otherwise a = F(dxf, dyf-1), b = F(dxf, dyf), c = F(dxf, dyf+1), with
  the rule above (the a < b case cannot occur in y).

Raw displacement in 1/16 pixel::

    rdx = 16 (pdx + dxf) + fracx
    rdy = 16 (pdy + dyf) + fracy

A searched point gets ``poor_match`` when minsad > MATCH_LIMIT, with the
limit latched at the tile's header.

Valid range and tile overlap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With pdx = pdy = 0, a point is searched for x in 19..110 and y in 24..40.
To cover all columns of a frame, the host steps tiles by 92 columns, so
neighbouring tiles overlap by 36 columns. To cover all rows, it steps tiles
by 17 rows, so neighbouring search bands overlap by 47 rows and kernel bands
by 15 rows. A prediction moves the window, and the host must place a point in
a tile where both x, y and cx, cy are in range.


Regularization and strain
-------------------------

The points of a tile form one open contour in record order. Each component
(x and y) is treated alike::

    excluded(i) = out_of_band(i) or no_texture(i) or poor_match(i)

    with CTRL.regularize = 1 (latched at the tile's header):
        p = raw(i-1)  if i > 0   and not excluded(i-1), else raw(i)
        n = raw(i+1)  if i < N-1 and not excluded(i+1), else raw(i)
        reg(i) = (p + 2 raw(i) + n + 2) >>> 2      arithmetic shift, floor
    with CTRL.regularize = 0:
        reg(i) = raw(i)

Strain of segment i, between points i and i+1, for i < N-1::

    ux = 16 (x(i+1) - x(i)),          uy = 16 (y(i+1) - y(i))
    vx = ux + regx(i+1) - regx(i),    vy = uy + regy(i+1) - regy(i)
    L0 = isqrt(ux^2 + uy^2),          L1 = isqrt(vx^2 + vy^2)   floor root
    if L0 = 0:  strain = 0, no_segment
    else:       q = ((L1 - L0) * 4096) / L0     quotient truncated toward zero
                strain = q saturated to -32768..32767,
                         strain_saturated when it saturates

For i = N-1 the strain is 0 and ``no_segment`` is set.


Result stream
-------------

The result stream sends one beat per point in record order, tile after tile,
with ``res_tlast`` on point N-1 of each tile. Once ``res_tvalid`` is high,
``res_tdata`` and ``res_tlast`` hold until the beat is taken, and
``res_tvalid`` falls only after a beat is taken or in a core reset.

.. table:: Result beat

   ========  ==============================================================
   Bits      Field
   ========  ==============================================================
   [15:0]    disp_x = regx(i), signed, 1/16 pixel
   [31:16]   disp_y = regy(i), signed, 1/16 pixel
   [47:32]   strain of segment i, signed Q3.12 (4096 is 1.0)
   [55:48]   point index i (0..255)
   [63:56]   flags
   ========  ==============================================================

.. table:: Flags

   ====  ====================  ============================================
   Bit   Flag                  Set when
   ====  ====================  ============================================
   0     ``out_of_band``       the range check failed
   1     ``no_texture``        a fit denominator was 0 (x or y)
   2     ``edge_x``            an x neighbour scored below the minimum
   3     ``edge_y``            the minimum is on the dy edge of the fine pass
   4     ``poor_match``        minsad > MATCH_LIMIT
   5     ``no_segment``        L0 = 0, or the last point of the tile
   6     ``strain_saturated``  the strain quotient saturated
   7                           always 0
   ====  ====================  ============================================


Registers
---------

The registers are 32-bit words at ``ahb_haddr[11:0]``. Unused bits read 0.

.. table:: Register map

   =======  ===============  ======  ==========  ===========================
   Address  Name             Access  Reset       Fields
   =======  ===============  ======  ==========  ===========================
   0x000    ``CTRL``         rw      0x3         [0] enable, [1] regularize
   0x004    ``MATCH_LIMIT``  rw      0xFFFF      [15:0] limit
   0x008    ``STATUS``       ro      0x0         [0] cfg_synced,
                                                 [1] core_busy
   0x00C    ``TILES``        ro      0x0         [15:0] completed,
                                                 [31:16] dropped
   0x010    ``ERRORS``       w1c     0x0         [0] early tlast,
                                                 [1] missing tlast,
                                                 [2] bad count
   0x014    ``INFO``         ro      ``LANES``   [7:0] lanes
   =======  ===============  ======  ==========  ===========================

- ``CTRL.enable`` lets the loader take a header. ``CTRL.regularize``
  selects regularization for tiles whose header follows its arrival.
- ``MATCH_LIMIT`` is the largest minsad that is not a poor match. At its
  reset value no point is a poor match.
- ``STATUS.cfg_synced`` is cleared by a fabric reset and by a write to
  ``CTRL`` or ``MATCH_LIMIT``. It is set when the core acknowledges a
  configuration transfer that started after that clear.
- ``STATUS.core_busy`` gives the core's state at the last status transfer.
  It is 1 from the edge that takes a header until the last beat of that tile
  is taken, the discarded beats of a dropped tile included, or until its last
  result beat is taken, and 0 otherwise.
- ``TILES`` counts tiles completed (all results taken) and tiles dropped since
  the last core reset. Both counts wrap at 16 bits.
- ``ERRORS`` bits are sticky. Writing 1 to a bit clears it, and writing 0
  leaves it.

The host writes ``MATCH_LIMIT`` before the ``CTRL`` write that sets
``enable``. A configuration transfer can start between the two writes, and a
header that waits on ``enable`` = 0 is taken as soon as the new ``enable``
arrives. In the other order a tile can start with the old limit.


AHB-Lite behaviour
------------------

A transfer is an address phase with ``ahb_hsel`` high, ``ahb_htrans`` NONSEQ
or SEQ and ``ahb_hready`` high. IDLE and BUSY get a zero-wait OKAY and have no
effect. SEQ is treated as NONSEQ.

- Size and alignment. A transfer with ``ahb_hsize`` other than 3'b010 or with
  ``ahb_haddr[1:0]`` other than 0 gets the two-cycle ERROR response
  (``ahb_hresp`` high with ``ahb_hreadyout`` low, then ``ahb_hresp`` high
  with ``ahb_hreadyout`` high) and has no effect. This holds at all addresses.
- Every OKAY transfer has zero wait states, except as under Resets.
- A read returns the register value in its data phase.
- Unmapped addresses read 0, and writes to them are ignored, with OKAY.
  Writes to read-only registers are ignored with OKAY.


Configuration and status crossings
----------------------------------

The fabric side sends ``CTRL[1:0]`` and ``MATCH_LIMIT`` to the core
continuously. Each transfer carries the register values at its start, and a
new transfer starts as soon as the last one completes. The core applies the
latest configuration it has received at each tile header, and checks
``enable`` before it takes a header.

The core sends its counts, its busy state and the error events since the last
transfer back to the fabric in the same continuous way. The fabric updates
``TILES`` and ``STATUS.core_busy`` and ORs the error bits into ``ERRORS``.
Events that occur while a transfer is under way go with the next one. Both
counts of a ``TILES`` read come from the same transfer, so a completion and a
drop on the same ``core_clk`` edge appear in the same read.

While neither domain is in reset, a register write reaches the core, and a
core event reaches the registers, within 64 ``fab_clk`` cycles. A tile whose
header is taken after ``STATUS.cfg_synced`` has been read as 1 uses the
values written before that read.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

A configuration transfer is a four-phase handshake between a request flop on
``fab_clk`` and an acknowledge flop on ``core_clk``. Each side reads the
other's flop through a two-flop synchronizer. An edge samples a change when
it is the edge of the receiving clock on which the first synchronizer flop
takes the new level. In silicon that is the first or the second rising edge
after the change, because the flop may resolve late. In a zero-delay
simulation it is the first rising edge after the change, and an edge at the
same instant does not sample it. Below, X + n is the nth rising edge of the
same clock after edge X.

.. table:: Configuration transfer

   ====  ============  ==========================================================
   Step  Clock         Edge and action
   ====  ============  ==========================================================
   1     ``fab_clk``   On the start edge S the transfer takes ``CTRL[1:0]`` and
                       ``MATCH_LIMIT`` as they are written on S, and the request
                       rises.
   2     ``core_clk``  Edge E samples the raised request. The acknowledge rises
                       on E + 2.
   3     ``fab_clk``   Edge A samples the raised acknowledge. The request falls
                       on A + 2.
   4     ``core_clk``  Edge D samples the fallen request. The acknowledge falls
                       on D + 2.
   5     ``fab_clk``   Edge B samples the fallen acknowledge. B + 2 is the start
                       edge of the next transfer.
   ====  ============  ==========================================================

After a reset cuts a transfer, the edges of the later transfers are free
until the next fabric reset. Each transfer still carries the values at its
start, and the 64-cycle bound holds.

A write whose data phase ends on ``fab_clk`` edge W goes with the first
transfer that starts on W or later. After a fabric reset the first transfer
starts on the first edge on which the fabric logic runs normally, the third
after ``fab_rst_n`` rises.

The values of a transfer apply in the core from E + 3:

- A header taken on E + 3 or later latches the new ``CTRL.regularize`` and
  ``MATCH_LIMIT``, and a header taken earlier latches the previous ones. A
  tile keeps what it latched up to its last point. All fields of a transfer
  apply on the same edge, so no tile mixes the values of two transfers.
- While the loader waits for a header, ``tile_tready`` takes the new
  ``CTRL.enable`` on E + 3. Because ``tile_tready`` is a register, a header
  can still be taken on E + 3 when ``enable`` has just been cleared, and a
  header that waits on ``enable`` = 0 is taken on E + 4 at the earliest.
- If the core logic is in reset on E + 2, the acknowledge rises on the first
  edge on which the core runs normally (the third after ``core_rst_n``
  rises), and the values apply from the edge after it.

In silicon E can come one edge later than in simulation, and the host
cannot see S. A host therefore cannot place a header on a chosen side of
E + 3, and for the host the order of a header and a write still crossing is
free.


Pass-through
------------

On each ``bus_clk`` edge ``bf_out_valid`` takes ``bf_in_valid``, and
``bf_out_data`` takes ``bf_in_data`` when ``bf_in_valid`` is high. The latency
is one ``bus_clk`` cycle. Between beats ``bf_out_data`` holds the last beat
received. It has no reset, so it is undefined until the first beat, and a beat
dropped by a reset may still load it.


Throughput figure
-----------------

``cycles_per_point`` is the number of ``core_clk`` cycles from the first tile
beat taken to the last result beat taken, divided by the number of points.
It is measured on two or more tiles of 256 searched points, with
``tile_tvalid`` and ``res_tready`` held high. At 16 lanes it must be at most
244, and below 16 lanes at most 244 x 16 / ``LANES``. The frame rate is
1.125e9 / (16,384 x ``cycles_per_point``), which at 244 cycles is 281
frames/s.


Malformed tiles
---------------

A malformed tile is dropped whole. It gives no result and does not advance
the halves, so the next tile reuses them. A malformed tile counts as dropped,
in ``TILES`` and ``ERRORS``, on the edge that takes the beat that shows it
malformed (the beat with the early ``tile_tlast``, the header with a bad
count, or the expected last beat without ``tile_tlast``).

.. list-table::
   :header-rows: 1
   :widths: 18 54 12

   * - Case
     - Detection and beats consumed
     - ``ERRORS`` bit
   * - early tlast
     - ``tile_tlast`` on any beat before the expected last beat, the header
       included, whatever its N. The tile ends at that beat.
     - 0
   * - missing tlast
     - The expected last beat has no ``tile_tlast``. The following beats are
       discarded up to and including the next beat with ``tile_tlast``. More
       records than N is this case.
     - 1
   * - bad count
     - N = 0 or N > 256 in a header without ``tile_tlast``. The following
       beats are discarded up to and including the next beat with
       ``tile_tlast``.
     - 2

Discarded beats are taken at one per cycle, and the discard of a malformed
tile completes even if ``CTRL.enable`` is 0.


Resets
------

Each reset port is brought in through a two-flop synchronizer on the clock of
its domain. The logic of a domain runs normally on the first two edges after
its port falls and is in reset from the third. It stays in reset through the
second edge after the port rises and runs normally from the third. A port
change close to an edge may be seen one edge later.

Each reset must be held low for at least 16 cycles of the clock of its domain,
with that clock running. The synchronizer and the first clear take three
edges, and the crossings recover without help from the other domain, so 16
cycles leave a margin, and at the rated clocks the length does not depend on
the other clocks.
Resets may be asserted and released in any order and at any time, alone or
together. At power-up all three must be applied.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While in reset
     - Effect and recovery
   * - ``core_rst_n``
     - ``tile_tready`` and ``res_tvalid`` are low, from the third edge after
       the fall, so no beat is taken or handed over on an edge that clears
       the logic behind them.
     - Loader, sequencer, search engine, result streamer and the core side of
       both crossings return to idle. The tile being loaded, the points being
       searched and the results not yet sent are lost. A result packet being
       sent ends without ``res_tlast``. The registers keep their values. The
       counts restart from 0 and reach ``TILES`` with the next status
       transfer. After reset, ``tile_tready`` stays low until a configuration
       transfer has arrived, and the next beat taken must be a header.
   * - ``fab_rst_n``
     - The AHB-Lite rules below apply, and no register is written.
     - Registers return to their reset values and ``ERRORS`` clears.
       ``TILES`` and ``STATUS.core_busy`` read 0 until the next status
       transfer. The core keeps running, receives the reset configuration
       with the next configuration transfer and applies it from the next
       header.
   * - ``bus_rst_n``
     - ``bf_out_valid`` is low, and beats on ``bf_in_data`` are dropped.
     - The next beat after reset passes normally. ``bf_out_data`` has no
       reset.

AHB-Lite port during a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The address-phase registers have no reset and sample whenever
``ahb_hready`` is high.

- While the fabric logic is in reset, ``ahb_hreadyout`` is high and
  ``ahb_hresp`` is 0, except while a held transfer waits.
- A transfer whose data phase ends on an edge where the logic runs normally
  completes normally. This includes the two edges after ``fab_rst_n`` falls,
  when the master may no longer drive ``ahb_hwdata``, and the reset then
  overwrites the register.
- A transfer that is pending while the logic is in reset is held with
  ``ahb_hreadyout`` low. If it was sampled on the first or second ``fab_clk``
  edge after ``fab_rst_n`` rises, it completes normally once the logic leaves
  reset.
- Any other held transfer is dropped, including one left by a random state at
  power-up, and has no effect. A dropped transfer has at most two wait
  states: ``ahb_hreadyout`` is high with OKAY from the second edge after the
  sampling, so the data phase ends by the third. The data of a dropped read
  is undefined.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - W1C write to ``ERRORS`` and an error event for the same bit in the same
       cycle
     - The bit is set.
   * - Register write while a configuration transfer is under way
     - The transfer carries the values from its start. The write goes with
       the next transfer, and ``STATUS.cfg_synced`` is set only once that one
       is acknowledged.
   * - Several writes before ``STATUS.cfg_synced`` is set
     - The core may apply an intermediate value to a tile whose header it
       takes in that time. The last value always arrives.
   * - Tile header taken while a written value is still crossing
     - Order is free for the host. The tile uses the values that apply on
       the edge that takes its header (Configuration timing), old or new.
   * - Configuration change in the middle of a tile
     - The tile keeps the values latched at its header. ``enable`` = 0 stops
       the loader only before the next header.
   * - Read of ``TILES`` or ``STATUS`` in the cycle a status transfer lands
     - Order is free. The read returns the old or the new value.
   * - Read immediately after a write to the same register
     - The read returns the written value.
   * - Records of a tile arrive while results are owed on the point-table
       half that they need
     - The records wait under flow-control rule d. No result is lost or
       reordered, and the bands of the waiting tile may already be loaded.
   * - Bands of a tile arrive while its search and kernel halves are in use
     - The bands wait under flow-control rule c.
   * - Core reset during a result packet
     - The packet ends without ``res_tlast`` and the remaining results of the
       tile are lost. The next packet starts at point index 0 of a new tile.
   * - Core reset during a tile
     - The tile is lost. After reset the host must restart at a header and
       must not resend the cut beats as a continuation.
   * - Fabric reset while tiles flow
     - Results are unaffected. A tile whose header the core takes from the
       time ``fab_rst_n`` falls until ``STATUS.cfg_synced`` reads 1 again may
       use the configuration from before the reset, the reset values, or a
       value written by a transfer that the reset cut.
   * - Error event near a reset of either domain
     - Order is free. An event whose status transfer was under way when a
       reset entered may be lost. Later events are reported.
   * - Core and fabric reset together, released in any order
     - The loader waits for a configuration transfer, which starts only once
       the fabric logic is out of reset.
   * - Beamformer beat on the edges around ``bus_rst_n``
     - Beats on the first two edges after the port falls pass. Beats from the
       third edge after the fall through the second edge after the rise are
       dropped.
