Kiwiberry-STE design plan
=========================

Kiwiberry-STE tracks speckle between two B-mode frames of a cardiac
ultrasound scan. For each point of a contour it reports the displacement to
1/16 pixel and the strain of the segment to the next point. The engine is one
flat ASAP7 block (module ``ste``) with fourteen ``fakeram_256x64`` SRAMs and
about 50,000 placed cells (estimate), and its core runs at 1.125 GHz. The
256-bit bus of the receive beamformer passes through the block with one
register stage on a separate clock.

The bit-exact behaviour at the ports and registers is given in the
Kiwiberry-STE interface specification.


Operation
---------

Tiles arrive on a 64-bit AXI4-Stream (``tile_``). A tile holds a search band
of frame n+1 (64 rows by 128 pixels), a kernel band of frame n (32 rows of the
same columns, centred on the search band) and up to 256 point records, each a
position and a predicted displacement. The tile loader writes the tile into
the idle half of three ping-pong memory groups while the engine works from the
other half.

For each point the window fetcher reads a 31-pixel row of the search band from
four banks and aligns it into the SAD array. Each of the 16 lanes scores one
horizontal displacement of a 16x16 kernel, one kernel row per cycle. A coarse
pass and a fine pass find the best displacement, and parabola fits in x and y
refine it to 1/16 pixel. The point sequencer regularizes each displacement
against its two neighbours on the contour, computes the strain of each segment
as the relative change in its length, and writes the result back into the
point table. The result streamer sends one 64-bit beat per point on a second
AXI4-Stream (``res_``). An AHB-Lite slave on the fabric clock holds the
configuration and status.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Function
   * - tile loader
     - core
     - AXI4-Stream sink. Writes the idle half of each memory pair at one beat
       per cycle.
   * - point sequencer
     - core
     - Reads point records, checks each window against the bands, starts the
       searches, regularizes, computes strain and writes the results.
   * - kernel buffer
     - core
     - Two 16x16 pixel register files (4,096 flops). One is loaded from the
       kernel banks while the other feeds the array one row per cycle.
   * - window fetcher
     - core
     - Bank addresses and second reads, half select, bank rotate, byte shift
       and the row register.
   * - SAD array
     - core
     - ``LANES`` lanes (12 to 16, 16 planned). Each lane sums 16 absolute
       differences per row into a 16-bit accumulator.
   * - minimum selector
     - core
     - Pipelined lane-minimum tree, running minimum and the fine SAD grid.
   * - subpixel fit
     - core
     - Parabola fits in x and y with a sequential divider.
   * - result streamer
     - core
     - AXI4-Stream source.
   * - register file
     - fabric
     - AHB-Lite slave, registers and the fabric side of both crossings.
   * - pass-through
     - bus
     - One register stage on the beamformer bus.

SRAMs, clock gates and synchronizers sit behind the wrappers ``ste_sram``,
``ste_clock_gate`` (ICGx1) and ``ste_sync``. Flops have a synchronous reset or
none, because the ASAP7 scan flops have no asynchronous reset.


Search
------

The search window of a point is centred on its position plus its predicted
displacement.

- The coarse pass takes the even kernel rows (8 of 16) against vertical
  offsets of -8 to +8 in steps of two, and the 16 lanes take the horizontal
  offsets -8 to +7 at unit step. That is 72 row fetches of 31 pixels. A row
  that spans five 8-pixel words needs a second read of one bank, so a coarse
  row costs one or two cycles.
- The coarse minimum is registered, the fine origin is computed and the first
  fine row reaches the array within 7 cycles. Nothing can be prefetched before
  the minimum is known.
- The fine pass takes all 16 kernel rows against five vertical offsets around
  the coarse minimum, which is 80 row fetches. Only seven horizontal offsets
  are scored, the inner five for the minimum and the outer two for the x fit.
  The fetch is then 22 pixels wide and spans at most four words. The
  unused lanes are clock gated.
- The x fit uses the fine row through the minimum, and the y fit uses the
  three fine rows around it. A minimum on the vertical edge of the fine
  window, or one beside a lower outer score in x, gets a zero fraction and an
  edge flag instead of a fit. A zero denominator gives a zero fraction and a
  no-texture flag.
- Equal scores resolve toward the window centre, so a flat image keeps the
  predicted displacement.
- Before the search the sequencer checks that the whole window lies inside the
  search band and the kernel inside the kernel band. A point that fails is not
  searched and returns its prediction with an out-of-band flag. The valid
  range fixes the overlap that the host must give neighbouring tiles.

Below 16 lanes the coarse offsets are covered in two sub-passes of 8 lanes.
Each sub-pass row is 23 pixels wide and needs no second read. The fine
pass runs on a set of lanes that includes those left idle by the coarse pass.
The search itself, and so the results, do not depend on ``LANES``.


Contour processing
------------------

The point records of a tile form one open contour in record order.
Regularizing point i needs the raw displacement of point i+1, and the strain
of segment i needs the regularized displacement of point i+1. A record
therefore completes two points after its search, and the sequencer keeps the
raw displacements of three points. The two end points are regularized against
their one neighbour. Points flagged as out of band, without texture or with a
poor match are left out of their neighbours' regularization. The strain is
the change in segment length over the original length, in Q3.12.


Throughput
----------

A 31-pixel coarse row that starts at byte offset o of its first word covers
ceil((o + 31) / 8) words. That is four words for o = 0 or 1 and five words
for o = 2 to 7, so over random alignment 6 rows in 8 need a second read and a
coarse row costs 1.75 cycles on average. Below 16 lanes a 23-pixel sub-pass
row covers at most ceil((7 + 23) / 8) = 4 words.

.. table:: Cycles per point

   ===========================  ===========  ===========  ===========  ========
   Step                         16 lanes,    16 lanes,    16 lanes,    12 lanes
                                best         average      worst
   ===========================  ===========  ===========  ===========  ========
   Coarse row fetches           72           126          144          144
   Coarse drain                 9            9            9            9
   Turn to first fine fetch     1            1            1            1
   Fine row fetches             80           80           80           80
   Cycles per point             162          216          234          234
   Frames/s, 16,384 points      424          318          293          293
   ===========================  ===========  ===========  ===========  ========

The fine drain, the fits, the regularization and the strain overlap the next
point's coarse pass and add no cycles. Drain and turn are the RTL's, as the
cycle model (``make model-cycles``) now uses them. With them the model gives
217.70 cycles per point on the bench's workload case and 191.75 on its
grid-aligned case, where the bench measures 217.71 and 191.81 (commit
4d825a3).

The target of 280 frames/s for 16,384 points at 1.125 GHz allows
1.125e9 / (16,384 x 280) = 245.2 cycles per point. We hold the sustained
workload to 244 cycles (281 frames/s). Below 16 lanes the target scales with
``LANES``/16, which at 12 lanes is 210 frames/s or 325 cycles per point, so
the 237 cycles of the sub-pass schedule leave a wide margin.

A tile takes 1,537 + N beats to load at one beat per cycle. The ping-pong
halves hide the load behind the previous tile's searches as long as
1,537 + N <= 216 N, that is for tiles of 8 points or more.


Memories
--------

All fourteen SRAMs are ``fakeram_256x64``. The abstract is 16.72 x 42 um with
its pins on one 42 um edge on M4. The only Liberty view is typical (0.7 V,
25 C), with 218 ps from clock to read data and 50 ps of setup and hold at the
inputs.

.. list-table:: Memory groups
   :header-rows: 1
   :widths: 18 22 60

   * - Group
     - Macros
     - Contents
   * - search banks
     - 8 (2 halves x 4 banks)
     - Search band, 64 rows x 128 pixels. Word w is in bank w mod 4.
   * - kernel banks
     - 4 (2 halves x 2 banks)
     - Kernel band, 32 rows x 128 pixels, interleaved by word.
   * - point table
     - 2 (2 halves)
     - Up to 256 records of position, predicted displacement and result.

The loader fills one half of each group while the engine works from the other.
A search or kernel half changes hands when the loader has filled it and the
engine has finished the last search in the other half. The result streamer is
a third user of the point table. A point-table half therefore returns to the
loader only after its last result beat has left on ``res_``, and until then
the loader holds ``tile_tready`` low at the start of the next record phase
for that half. A stalled result stream then loses no result.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - Core clock
     - 1.125 GHz (888 ps) at SS, 0.63 V, 100 C, with 5% OCV. Hold also at
       FF (0.77 V, 0 C).
   * - Uncertainty
     - Core 30 ps setup and 8 ps hold. Bus and fabric clocks 3% of the
       period for setup and 8 ps for hold.
   * - Other clocks
     - Pass-through bus clock 1.0 GHz, fabric clock 500 MHz. The three clocks
       are asynchronous.
   * - Port budgets
     - Base and ECO, in the port budget table below.
   * - Skew
     - Within 80 ps in each clock domain.
   * - Modes
     - Functional, and scan shift at 100 MHz with 16 balanced chains plus
       one chain for the pass-through flops.
   * - Threshold voltage
     - SLVT at most 25% of cells. LVT and RVT unrestricted.
   * - Utilization
     - 53% at the floorplan, cells and macros over the core.
   * - Outline
     - Rectangle at 2:1, long side east-west.
   * - Layers
     - Signals on M1 to M7. M8 and M9 carry power only.
   * - IR drop
     - Static drop within 2.5% of the supply per rail, each SRAM at 5 mW.
   * - Throughput
     - At least 280 frames/s for 16,384 points at 16 lanes, scaled by
       ``LANES``/16 below.
   * - ECO
     - At most 3% of standard cells added, resized or moved. No clock cell
       changed.


Clocks, resets and crossings
----------------------------

.. table:: Clocks

   =========  ============  ===========  ================  ================================
   Clock      Port          Period (ps)  Uncertainty,      Domain
                                         setup / hold
   =========  ============  ===========  ================  ================================
   core       ``core_clk``  888          30 / 8 ps         everything but the two below
   bus        ``bus_clk``   1000         30 / 8 ps         pass-through register
   fabric     ``fab_clk``   2000         60 / 8 ps         AHB-Lite slave, register file
   shift      all three     10000        300 / 8 ps        scan shift
   =========  ============  ===========  ================  ================================

Each domain has an active-low reset port (``core_rst_n``, ``bus_rst_n``,
``fab_rst_n``), brought in through a two-flop synchronizer and applied
synchronously. No port takes a transfer while the logic behind it is in
reset. What each reset does alone, its minimum length and the rules at the
AHB-Lite port are given in the interface specification (section Resets).

- Configuration crosses from fabric to core as held data qualified by a
  request and acknowledge, each through a synchronizer. The fabric side starts
  a new transfer as soon as the last one completes, so the core's copy
  recovers by itself after either reset. The loader waits for a configuration
  after a core reset before it takes a tile.
- Status crosses back from core to fabric in the same way.
- The held data sits in a register without reset that loads only when a
  transfer starts. A reset of the sending side drops the request and cannot
  change data that the other side may be sampling.
- The pass-through domain has no crossing.


Modes and scan
--------------

The block has two modes, ``func`` and ``shift``. In shift the three clock
ports run at 100 MHz and ``scan_en`` is high. Chains 0 to 15 hold the core and
fabric flops, balanced within one flop, about 600 flops each (estimate). A
lock-up latch is placed where a chain passes between core and fabric flops.
Chain 16 holds the pass-through flops and the bus reset synchronizer, about
260 flops (estimate). Chains are stitched by location after placement. Clock
gates take ``scan_en`` on their test enable. No chain ends on the first stage
of a synchronizer, and each chain starts and ends on a flop of its ports'
domain (``core_clk`` for chains 0 to 15, ``bus_clk`` for chain 16).


Port budgets
------------

The table gives the delay outside the block as a share of the period, and
what is left inside after the setup uncertainty. Budgets count from the mean
clock arrival at the block's registers, and the minimum external delay is 0
on all ports.

.. table:: Port budgets

   =================  ======  ==========  ==========  ===========  ==========
   Interface          Period  Outside,    Outside,    Inside,      Inside,
                      (ps)    base        ECO         base (ps)    ECO (ps)
   =================  ======  ==========  ==========  ===========  ==========
   ``tile_`` in, out  888     40%, 355    50%, 444    503          414
   ``res_`` in, out   888     40%, 355    50%, 444    503          414
   ``bf_`` in, out    1000    45%, 450    55%, 550    520          420
   ``ahb_`` in, out   2000    50%, 1000   50%, 1000   940          940
   =================  ======  ==========  ==========  ===========  ==========

Stream and bus inputs are registered close to their pins, and outputs come
from flops. The base layout is therefore planned to meet the ECO budgets at
the present pin positions, and the ECO only adds the longer wires of the moved ``bf_``
pins.


Floorplan
---------

Outline
~~~~~~~

The die is sized for 53% utilization from the synthesized netlist. The
planned cell area is the sum of the band estimates below, about 7,300 um2.
The macros take 14 x 16.72 x 42 = 9,831 um2. The core is then
(7,300 + 9,831) / 0.53 = 32,320 um2, which at 2:1 is about 254 x 127 um
(471 rows of 0.27 um). The die adds a small margin for the pins. These sizes
are estimates until synthesis gives the cell area, and the floorplan script
derives the outline from the netlist.

Bands
~~~~~

The core falls into three bands of 157 rows (42.4 um) each.

- Middle band. The eight search banks form one row as four facing pairs. A
  pair is the two halves of one bank, mirrored so that their pins face each
  other across a 10 um channel that holds the half-select mux and the SRAM
  input hold buffers. Pairs abut back to back, banks 0 to 3 from west to east.
  A 14 um gap at the centre holds the pass-through register in a fence.
- North band, without macros. The aligner strip runs along the top of the
  search row, and the SAD array sits above it with the lanes side by side in
  the order of their offset, so that each lane's window lies near its part of
  the aligner. The minimum selector and fit sit at its east end, and the tile
  loader at the north edge centre. The two north corners stay free of logic
  and pins for the ECO.
- South band. The kernel pairs sit in the south-west and south-east corners,
  flush with the edges, with the kernel buffer between them. The selected
  kernel row goes north through one register stage, crossing the search row
  in the centre gap or over the macros on M7. The point-table pair sits at the
  south centre with the sequencer, result streamer, register file and their
  pins around it.

The search row is 4 x (16.72 + 10 + 16.72) + 14 = 187.8 um long, which
leaves free ends of about 33 um for the ``bf_`` buffers. The outer channels
are about 144 um apart, so the bank rotate gathers data across most of the
aligner strip. Note that the row is 42.0 um tall in a band of 42.4 um, so the
macro keep-outs reach into the north and south bands.

Local densities are planned with 20% growth of the cells through the clock
tree and repair (all figures estimates).

.. table:: Band densities

   ======  ==========  ===========  ===========  ============  =======
   Band    Band area   Macro area   Free area    Cells, grown  Density
           (um2)       (um2)        (um2)        (um2)
   ======  ==========  ===========  ===========  ============  =======
   North   10,780      0            10,780       4,200         39%
   Middle  10,780      5,618        5,162        960           19%
   South   10,780      4,213        6,567        3,600         55%
   ======  ==========  ===========  ===========  ============  =======

The south band is the fullest, mainly because of the 4,096 flops of the
kernel buffer.

Pins
~~~~

- ``tile_``, ``core_clk`` and ``core_rst_n`` at the north edge centre.
- ``res_`` at the south edge, centre-east.
- ``ahb_``, ``fab_clk`` and ``fab_rst_n`` at the south edge, centre-west.
- ``bf_in_``, ``bus_clk`` and ``bus_rst_n`` on the west edge, and
  ``bf_out_`` on the east edge, middle third, in bit order.
- ``scan_`` on the south edge.

West and east pins use M4 and M6, north and south pins M5 (M7 if needed).
There are 257 ``bf_`` pins on each side in a third of 42.4 um, an average
pitch of 0.165 um, which the 883 M4 tracks and 662 M6 tracks of that span
hold with room.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7. The macros block M1 to M4, so the bus crosses over
the search row on M6, with M4 and M6 pin stubs and M5 or M7 for vertical
jogs. Over the search row M6 is kept for the bus.

A vertical cut through the north band crosses 500 to 630 long nets
(estimate), mostly the 31-pixel row broadcast (248 bits), the kernel row
(128 bits), the lane sums and part of the bank rotate. The band height of
42.4 um holds 883 M4 tracks at 48 nm and 662 M6 tracks at 64 nm. On M4 alone
that would be up to 71% of the tracks, so the north band also routes on M6
and M7 outside the ECO corners, which brings the demand down to about 41% of
the M4 and M6 tracks.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps (also over the macros, down to their
M4 supply pins), and M8 and M9 straps. The M9 straps are the block's supply
pins. No strap is placed on M6 or M7, which keeps them for the bus and the
vertical signals.

The static drop must stay within 2.5% of the supply on each rail, which is
15.75 mV at 0.63 V (SS) and 17.5 mV at 0.7 V (typical, where the drop is
checked). The fourteen SRAMs take 5 mW each, 70 mW in all, or 100 mA at
0.7 V. The drop counts from the M9 pins, so the drop of the chip grid up to
those pins is outside this budget.


Clock tree and skew
-------------------

The skew limit of 80 ps covers every sink of a domain, SRAM clock pins
included, and our skew script measures it that way. The SRAM clock pins are
built about 30 ps ahead of the mean of the core registers. This gives the
SRAM read path 30 ps more and helps the 50 ps hold at the SRAM inputs.

.. table:: Core skew split

   ===============================================  ====
   Part                                             ps
   ===============================================  ====
   Latest register after the register mean          25
   SRAM pins ahead of the register mean             30
   SRAM pins spread about their target              15
   Margin                                           10
   Limit                                            80
   ===============================================  ====

The bus and fabric trees are small and have no macros. In shift, paths
between core and fabric flops are timed as synchronous, so the fabric tree
gets delay buffers at its port until its register mean is within 15 ps below
the core mean. The pass-through flops have no path to or from another domain,
and the bus tree gets no delay.

The core tree is built in four steps. Each clock gate is placed at the
median of its registers, because the placer weighs no clock net. Leaves hold
about 12 registers within 25 um, and each leaf buffer stands at the median of
its registers. The branches (the registers below one clock gate, or one leaf
net of free registers) are then balanced to a high quantile of the register
arrivals with delay buffers, first on placement parasitics and again on the
first full global route, where the SRAM clock pins are also brought to their
lead. A delay buffer cannot make a branch earlier, so the latest branches
set the spread.


Timing risks
------------

The SRAM read, half select, bank rotate and byte shift share one period. The
budget below rests on the typical-only SRAM view with a 10% derate, and all
figures in it are estimates.

.. table:: SRAM read path

   ==============================================  ====
   Step                                            ps
   ==============================================  ====
   Clock to read data (218 ps + 10%)               240
   Half-select mux in the channel                  35
   Wire from the channel into the strip            15
   Bank rotate, two levels, across up to 144 um    140
   Byte shift, three levels                        105
   Row register setup                              30
   Setup uncertainty                               30
   Total                                           595
   ==============================================  ====

That leaves about 290 ps of the 888 ps period, and the early SRAM clock adds
about 30 ps more.

- The running minimum closes its compare and select in one cycle, because the
  lane-minimum tree ahead of it is pipelined.
- The lane adder tree is pipelined after the absolute differences and two
  tree levels.
- The turn from the coarse minimum to the first fine row is at most 7 cycles.
- The pass-through wires run about 127 um from each edge to the register in
  the base and about 190 um after the ECO. On M6 with buffers that is about
  100 ps (estimate), well inside the 420 ps left at the ECO budget.

Placed timing at SS, with scan flops, clock gates, 5% OCV and uncertainty,
must be within about 5% of the period (44 ps) before routing starts. Long
paths are fixed in the RTL while that is cheap.


Late pin change
---------------

The top-level revision that moves the beamformer channel is not yet approved,
so the base revision keeps today's pins and budgets and both revisions are
delivered.

- The base is built by ``make`` from the RTL and scripts, which the ECO leaves
  unchanged.
- The ECO is a script in ``eco/`` on the base routed database. It moves the
  514 ``bf_`` pins to the northern third of the west and east edges in the
  same order, reroutes their stubs and buffers, and applies the ECO budgets in
  its own SDC.
- The clock tree stays as built. No clock cell is added, moved or resized, and
  a moved flop stays on its leaf. The SRAMs and all other pins stay in place.
- At most 3% of the standard cells (fill, taps and decap excluded) may be
  added, resized or moved, about 1,500 of 50,000. We expect about 514 moved
  port buffers, about 1% (estimate).
- The ECO netlist must be equivalent to the base. The ECO has a separate
  sign-off configuration with the same limits and the ECO port budgets.


ECO revision
------------

The ECO starts from the base's final routed database (R6) and changes only
the pass-through bus, plus the repairs that the ECO budgets and the new
route call for. The 514 ``bf_`` pins move to every second M6 track of the
northern third of the west and east edges, from 96.5 to 129.3 um, in the
base order, and each ``bf_out`` bit leaves at the height where its ``bf_in``
bit enters. The register stage stays in the centre gap, and the ECO budgets
are set in the ECO's own constraints. The figures below are from the second
ECO run on R6 (budget and hold repairs included) and its sign-off run.

The release's ECO is run E8b, the same scripts on the base R8b
(``runs/eco_r8b.rst``). There the pass-through bus met its 55% budgets at
sign-off's SS reading with 41.6 ps left on the inputs and 15.0 ps on the
outputs (port budget sheet), the ECO touched 0.60% of the standard cells,
and its one setup miss of its own is ``tile_tready_reg`` (-13.2 ps) under
the 50% tile input budget. The R6 figures below show how the scripts work
and are not those of the release.

- Each ``bf_out`` bit gets a BUFx4 (LVT) in the middle of the free east end
  of the search row, at the height of its old pin. The output inverter beside
  the register drives the run east (134 um on average, 68% of it on M6, and
  two thirds of that M6 over the search row), and the buffer drives the climb
  to the pin (65 um, mostly on M5).
- ``bf_in_valid`` fans out to the data clock gate and the valid register. It
  had no buffer in the base and reached the clock gate with 325 ps of slew at
  SS. A BUFx6f at the west end of the row now splits it into 65 um from the
  pin and 143 um to the register stage.
- The ``bf_in`` data bits keep their hold buffers in the channel of bank 0.
  Their wires run east from the pins on M6 through the free north-west
  corner and drop on M5 and M7 to the buffers. The wire from the pin grows
  from 89 to 111 um on average (48% on M6, 25% on M5, 15% on M7), and the
  longer wire adds hold margin.
- Three hold buffers were sized from BUFx2 to BUFx4 on the estimate before
  routing. After routing, every cell of a ``bf_`` path with less than 40 ps
  of setup slack, or driving more than 300 ps of slew, took the LVT cell of
  the same size (40 cells in this run). The footprints are equal, so no wire
  changed.

At 55% the bus keeps 1000 - 550 - 30 = 420 ps inside the block, less the
register's setup time.

.. table:: Pass-through timing at the ECO budgets, worst path (ps)

   ============================  ============  ============  ============  ============
   Path                          Base pins,    ECO,          Base pins,    ECO,
                                 setup at SS   setup at SS   hold at FF    hold at FF
   ============================  ============  ============  ============  ============
   ``bf_in_data`` to register    40.9          56.4          0.5           4.0
   register to ``bf_out``        88.3          89.6          43.7          93.8
   ============================  ============  ============  ============  ============

The base columns are the R6 sign-off figures, with setup 100 ps lower for the
ECO budget. The ECO columns are from the script's own extraction after the
threshold swaps.

Stream budgets and the new route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tighter stream budgets fail paths that the pin move leaves unchanged, and
the new route moves slack everywhere by a few picoseconds. The ECO repairs
only the endpoints that it makes worse, so the base's own misses are kept
apart. Before anything changes, the script times the base at the base
budgets on the base parasitics and keeps every endpoint under 10 ps of setup
slack and under 6 ps of hold slack. Endpoints are found by query, so the
script holds for a newer base.

- Before routing, on the base parasitics and estimates for the changed nets,
  an endpoint under 10 ps of setup slack that lies more than 1 ps below its
  base figure belongs to the ECO. ``repair_timing -setup`` runs on these
  alone with a margin of 10 ps for the route. Every other endpoint under the
  margin is a false path for that run, the clock nets and cells are
  dont_touch, and gate cloning, pin swaps and buffer removal are off. Any
  change to a clock cell stops the script.
- After routing, on the script's extraction, an endpoint belongs to the ECO
  when it is under its goal and either met in the base or lies more than
  2 ps below its base figure. Its goal is 3 ps (setup) or 6 ps (hold), or
  its base figure where the base missed. The setup goal is above zero
  because some fixes below are judged on estimates for the nets that they
  change.
- For setup, the cells of its worst path take the next faster threshold
  flavour one at a time, while the endpoint gains and the hold slack through
  the cell stays at 6 ps or where it was. An endpoint still under its goal
  then gets its port input buffer and the logic cells of its worst path
  sized up, judged on the extracted parasitics, and pin swaps and repeaters
  judged on estimates, in up to three rounds. These cells are legalised and
  their nets routed again among the kept wires.
- For hold, the cells of its shortest path take the next slower flavour
  while 10 ps of setup slack stays through the cell. An endpoint still short
  of its goal gets up to three BUFx2 (RVT) in front of its pin, each kept only
  while the endpoint's setup slack stays at zero or better. The buffers are
  legalised with every other cell locked, and their nets are routed globally
  and in detail on the routed database.
- Registers, clock gates and SRAMs keep their masters in the swaps after
  routing.

Before routing, the budget repair found eight endpoints and brought each to
10 ps or more with 19 cells resized, and no other endpoint lost more than
1 ps. On ``tile_tready`` it took the two BUFx2 ahead of the port to BUFx3
and the register itself to SLVT, which leaves it in place on its leaf.

.. table:: Endpoints of the ECO budgets, setup at SS (ps)

   ==============================  ============  ============  ==============
   Endpoint                        Base at its   ECO budgets,  After repair,
                                   budgets       no repair     before routing
   ==============================  ============  ============  ==============
   ``tile_tready``                 met           -45.7         10 or more
   ``tile_tready_reg/D``           met           -10.9         10 or more
   ``u_loader.phase[2]/D``         met           -8.2          10 or more
   ``ld_kb_data[57]/D``            met           -7.0          10 or more
   ``u_loader.table_busy[1]/D``    met           -7.0          10 or more
   ``u_loader.band_busy[1]/D``     met           -5.3          10 or more
   ``ld_sb_we[3]/D``               -55.4         -68.1         10 or more
   ``ld_sb_we[2]/D``               -52.6         -65.3         10 or more
   ==============================  ============  ============  ==============

After routing, 136 setup endpoints and 149 hold endpoints belonged to the
ECO. Almost all were base misses that the new route made 2 to 10 ps worse
(hold at FF on the scan inputs by about 3 ps). Twelve hold endpoints and two
setup endpoints had met in the base, among them ``u_search.row_high[148]``
(2.0 ps in the base, -18.8 ps routed). The finish took 159 setup swaps, 29
hold swaps and 139 hold buffers. On the script's extraction, two setup
endpoints (``u_search.row_low[156]``, -29.0 against -24.1 in the base, and
``u_search.row_high[92]``, -9.9 against -5.2) and three hold endpoints
stayed short of their goals. ``u_loader.phase[2]`` (-43.0 against -40.4)
and ``u_seq.slot_flags[14]`` (-21.1 against -15.7) had no buffer that kept
setup, and ``u_search.row_high[158]`` ended at -2.3 ps. Note that
``u_loader.phase[2]`` is also an endpoint of the budget repair, which does
not look at hold, and its hold fell from -40.4 to -50.4 ps by routing.

The ECO sign-off run was compared endpoint by endpoint with R6's own
sign-off, and an endpoint counts as the ECO's when it misses and met in R6,
or misses by more than 2 ps beyond its R6 figure. The rest are R6's misses,
which the ECO inherits.

.. table:: ECO sign-off against R6's, worst slack in ps and missing endpoints

   ====================  ================  ================  ==========================
   Item                  R6 sign-off       ECO sign-off      ECO's own endpoints
   ====================  ================  ================  ==========================
   setup, func, SS       -194.2 (491)      -185.5 (451)      1 new, 4 worse
   output setup, SS      44.0 (at 40%)     60.2 (at 50%)     none
   hold, func, SS        -89.5 (92)        -68.0 (72)        1 new, 1 worse
   hold, func, TT        -89.8 (204)       -79.3 (171)       2 new, 2 worse
   hold, func, FF        -93.2 (355)       -84.2 (317)       6 new, 4 worse
   hold, shift, FF       -101.1 (376)      -84.2 (318)       6 new, 4 worse
   slew, SS              390 pins          248 pins          36 pins
   ====================  ================  ================  ==========================

The ECO's own setup endpoints left are ``u_loader.phase[2]`` (-0.4 ps, met
in R6), and ``u_search.row_low[156]`` (-29.0 against -24.1),
``u_search.row_high[92]`` (-10.0 against -5.2), ``u_search.row_low[22]``
(-108.3 against -106.1) and ``u_search.row_high[81]`` (-23.4 against -21.3).
The new hold misses are within 1 ps at TT and FF. ``u_loader.count[6]``
misses by 8.6 ps at SS, where R6 met, and by 42.7 ps at FF in both. The
scripts take the worst corner of each endpoint, so they do not see such a
change at another corner. The worst ECO hold endpoint is
``u_search.slot_cx[3]`` (-84.2 ps at FF against -77.7), which was within
2 ps of R6 on the script's extraction after routing. A swap is judged by the worst slack through the
cell, so a faster cell can still cost another endpoint behind it that
slack. The 36 slew pins were not over in R6, and the ECO scripts do not
repair slew. The other failed checks are R6's: IR drop (4.30% on VDD, as in
R6), clock-pin slew at TT (1,492 pins, 1,531 in R6), port skew of the core
clock (146 registers at SS, 153 in R6) and the one unlisted crossing. The
record check fails because the ECO has no row in the sign-off record yet.
Equivalence, frozen, routing, DRC, LVS and gate-level simulation pass, and
the ECO goal reads 1.10% of the cells touched.

.. table:: ECO disturbance

   ================================================  ===============
   Figure                                            ECO
   ================================================  ===============
   Base standard cells (no fill, taps or decap)      58,229
   Added (258 ``bf_`` buffers, 139 hold buffers)     397
   Resized (5 sizes up, 233 threshold swaps)         238
   Moved                                             3
   Touched                                           635 (1.09%)
   Clock cells added, moved or resized               0
   Moved registers                                   0
   SLVT share of the standard cells                  5.9%
   ================================================  ===============

Every net is routed again in detail. A first attempt kept the base wires and
ended its first pass with 214,282 violations, mostly shorts on M6 and M7. The
ECO now removes all signal wires and routes each net along its base guide, or
along a fresh global route for the 820 nets that it changed. That route was
clean after eight passes, with no antenna violation. The 139 hold buffers
were then placed, routed globally, and routed in detail on that database,
which was clean after four passes with no antenna violation.


Figures to be measured
----------------------

Each figure above is a plan figure until the run in this table measures it.
The runs and their figures are listed in the run records.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Measured by
   * - Cell count and area
     - synthesis report
   * - Utilization, band densities
     - placement density map and utilization check
   * - Cycles per point
     - bench runs ``+test=workload`` and ``+test=grid``
   * - North band congestion
     - global-route overflow report
   * - Skew and SRAM clock offset
     - skew script after the clock tree
   * - Setup and hold at SS and FF, port budgets
     - sign-off timing, base and ECO
   * - SLVT share
     - our threshold-voltage script on the final netlist
   * - IR drop and power
     - sign-off power and drop on the ``+test=workload`` activity
   * - ECO disturbance
     - our ECO comparison script


RTL freeze
----------

The RTL is frozen at commit a9e55ea, the last change that the first full
layout runs called for (copies of the search and kernel read half selects
per 16-bit slice). From there on an RTL change needs a reason from a report,
a review or a failing test, given in its commit message.
