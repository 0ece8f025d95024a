Kiwiberry-STE integration notes
===============================

Kiwiberry-STE is delivered as one hard block (module ``ste``) in two
revisions. The base revision keeps the beamformer pass-through pins in the
middle third of the west and east edges. The ECO revision moves them to the
northern third of the same edges and takes tighter budgets on them. Both
revisions come from the same RTL, the ECO netlist is equivalent to the base,
and the SRAMs, the clock tree and all other pins stay where they are.

Figures measured on a layout are collected in the table of run figures near
the end and name their run. Both revisions are from run R18, one ``make
signoff`` of commit f38072e from a clean checkout, which built the base,
ran the pin ECO on the base's final database, and signed off both
(``SIGNOFF PASS``), with every own check of the project passing on both.
Release 1.2 gave R11b's and E11b's figures, release 1.1 R9f's and E9n's,
release 1.0 R8b's and E8b's. What is open is listed with the table.


Hand-off views
--------------

``make views`` writes the views of the base revision into ``views/`` of its
build folder. The ECO revision gets the same set from its own build folder
and constraints (``make eco-views``). A read-back check then reads the
abstract and the timing models into a fresh OpenROAD session, and the SPEF
against the netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - File
     - Contents
     - Corners
   * - ``ste.gds``
     - Routed layout. The SRAMs are empty cells, since the PDK has no
       layout for them.
     -
   * - ``ste.lef``
     - Abstract with the outline, the signal pins, the supply pins on M9
       and obstructions over the whole outline on M1 to M9.
     -
   * - ``ste_SS.lib``, ``ste_FF.lib``
     - Timing model at the ports, written in one session a corner from the
       functional constraints without ``set_driving_cell``.
     - SS (0.63 V, 100 C) for setup and hold, FF (0.77 V, 0 C) for hold
   * - ``ste.v``
     - Netlist after scan insertion and routing.
     -
   * - ``ste_SS.spef``, ``ste_FF.spef``
     - Extracted parasitics of the routed layout. The PDK has one set of
       extraction rules, so both files hold the same extraction.
     - SS and FF
   * - ``ste_func.sdc``, ``ste_shift.sdc``
     - Constraints of the functional and scan shift modes, with the port
       budgets of the revision.
     - SS and FF

Each SDC stands alone except for the file ``sdc.tcl`` of the installed
sign-off command, which it sources for the mean clock arrival that the port
budgets count from. Set ``clock_tree_built`` to 1 before reading an SDC on
the routed block, so that the clocks are propagated.

The Liberty model is meant for budgeting and early chip timing. Chip
sign-off should time the block flat from ``ste.v`` and its SPEF, because the
model carries one clock-to-output table per arc and reads below flat timing
on long port nets (see Estimates and known limits).


Pins
----

All signal pins are on M5 (north and south edges) or M6 (west and east
edges). Each group keeps its bit order along the edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - Base
     - ECO
   * - ``core_clk``, ``core_rst_n``, ``tile_*``
     - North edge, centre, M5
     - Unchanged
   * - ``bus_clk``, ``bus_rst_n``
     - West edge, middle third, M6
     - Unchanged
   * - ``bf_in_valid``, ``bf_in_data``
     - West edge, middle third, M6, above ``bus_rst_n``
     - West edge, northern third, M6
   * - ``bf_out_valid``, ``bf_out_data``
     - East edge, middle third, M6
     - East edge, northern third, M6
   * - ``fab_clk``, ``fab_rst_n``, ``ahb_*``
     - South edge, centre-west, M5
     - Unchanged
   * - ``res_*``
     - South edge, centre-east, M5
     - Unchanged
   * - ``scan_en``, ``scan_in``
     - South edge, west part, M5
     - Unchanged
   * - ``scan_out``
     - South edge, east part, M5
     - Unchanged

- The 257 ``bf_in`` pins and the 257 ``bf_out`` pins sit at the same
  heights, every second M6 track (0.128 um), starting with the valid bit at
  the south end. Each ``bf_out`` bit leaves at the height where its
  ``bf_in`` bit enters, in both revisions.
- North and south pins are on every fourth M5 track (0.192 um).
- In the base revision the two north corners carry no pins and no logic, so
  the moved pins land on a free stretch of edge.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Port
     - Frequency
     - Period (ps)
     - Domain
   * - ``core_clk``
     - 1.125 GHz
     - 888
     - Tile and result streams, engine
   * - ``bus_clk``
     - 1.0 GHz
     - 1000
     - Beamformer pass-through
   * - ``fab_clk``
     - 500 MHz
     - 2000
     - AHB-Lite slave and registers

- The three clocks are asynchronous to each other in functional operation.
- The insertion delay of each clock is given as the mean arrival at its
  registers, which is also the reference of the port budgets. The figures
  are in the table of run figures, at SS, TT and FF.
- The fabric tree starts with delay buffers at its port, which bring its
  insertion delay within 15 ps of the core tree's for scan shift. The bus
  tree has no such chain, because the pass-through flops have no path to or
  from another domain in either mode, so its insertion delay is about 200
  ps below the core tree's at SS.
- Hold is repaired inside the block with a margin at each stage, because
  flat timing of the chip can read block-internal hold a few ps worse than
  the block alone. The margins are 6 ps at FF on placement estimates in the
  tree stage, 16 ps at global route, 12 ps in the routed repair and 5 ps at
  SS and FF in the patch. The clock trim keeps hold at 4.5 ps or at its
  value before the trim, whichever is lower, and the ECO repair keeps 6 ps.
  The delivered layouts keep only +2.0 ps at FF (+1.7 ps in the ECO,
  table of run figures), on ``u_search.kernel_row`` bits whose hold the
  patch could not buffer without losing their setup, and the chip must not
  count on more.


Resets
------

Each domain has an active-low reset (``core_rst_n``, ``bus_rst_n``,
``fab_rst_n``). The ports are asynchronous and are synchronized inside.
``fab_rst_n`` is the HRESETn of the AHB-Lite port.

- Each reset must be held low for at least 16 cycles of its own clock while
  that clock runs. At the rated clocks the length does not depend on the
  other clocks.
- Resets may be asserted and released in any order, alone or together, and
  all three must be applied at power-up.
- The wire from each reset pin to its synchronizer is bounded to one period
  of its domain. The chip's reset network has no other timing requirement at
  the block's pins.
- A core reset loses the tiles and results in flight. The tile source must
  restart at a tile header afterwards, and the result sink must discard the
  cut packet, whose point indices restart at 0 without a ``res_tlast``.

What each reset does alone is given in the Kiwiberry-STE interface
specification, section Resets.


Port budgets
------------

The budgets are external input and output delays against the rising edge of
the port's clock. They count from the mean clock arrival at the block's
registers, and the minimum external delay is 0 on every port. In the
constraints each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output
drives 4 fF.

The budgets of both revisions, with what the block itself needs at each pin
group and the slack left, are in the Kiwiberry-STE port budget sheet. It is
generated from the final database, its SPEF and its functional SDC at SS.


Supply and IR drop
------------------

The block has one supply pair and no power domains or power gating. The
supply pins are the M9 straps of the block grid, 24 for ``VDD`` and 25 for
``VSS``, 1.6 um wide, running north to south over the whole core height at
a pitch of 10.8 um per net (R8b and E8b abstracts; the grid is unchanged since). The chip grid must connect to
every strap, as the drop figure assumes.

The static drop within the block must stay within 2.5% of the supply on each
rail, counted from its M9 pins, with each SRAM at 5 mW. That is 15.75 mV at
0.63 V and 17.5 mV at 0.7 V. The drop of the chip grid up to those pins adds
to it and must come out of the chip's share. The measured drop and power are
in the table of run figures.


Scan
----

- There are 17 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
  15 hold the core and fabric flops and are balanced within one flop.
  Chain 16 holds the pass-through flops and the bus reset synchronizer and
  stays within the bus domain.
- Shift runs at 100 MHz on all three clock ports, driven from one test
  clock, with ``scan_en`` high. A lock-up latch is placed where a chain
  passes between core and fabric flops.
- The shift constraints give ``scan_in`` and every functional input 40% of
  the 10 ns shift period, and sample ``scan_out`` and every functional
  output at 40% as well.
- ``scan_en`` drives the test enable of each clock gate, so all flops shift.
  It must be held low in functional operation, which the functional
  constraints assume.
- No chain ends on the first stage of a synchronizer.
- Capture is not a separate mode in the constraints. We time functional
  operation and shift only.
- The layout writes a chain report with the length and the first and last
  flop of each chain.


Run figures
-----------

Each layout figure in these notes is given here once. Both columns are
run R18 (``make signoff`` of commit f38072e from a clean checkout) and its
two sign-offs, unless a row names its own source.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Base (R18)
     - ECO (R18)
   * - Die outline (um)
     - 271.08 by 135.54
     - 271.08 by 135.54
   * - ``bf_in`` and ``bf_out`` pin span from the south edge (um, R8b and E8b abstracts; pins unchanged since)
     - 52.22 to 85.02
     - 96.51 to 129.31
   * - Mean register clock arrival, ``core_clk`` at SS, TT, FF (ps)
     - 447.9, 333.0, 267.8
     - 453.7, 336.9, 270.9
   * - Mean register clock arrival, ``bus_clk`` at SS, TT, FF (ps)
     - 251.0, 190.1, 157.2
     - 251.6, 190.6, 157.6
   * - Mean register clock arrival, ``fab_clk`` at SS, TT, FF (ps)
     - 390.1, 288.4, 228.3
     - 390.3, 288.5, 228.3
   * - Core clock spread over every sink, SRAM clock pins included, at SS and FF (ps, own skew check)
     - 69.7, 66.3
     - 71.6, 67.2
   * - Worst setup slack, functional at SS (ps)
     - +1.7, lane 4 ``kernel[56]`` to ``negative[7]``
     - +1.5, ``tile_tdata[4]`` to ``u_loader.tile_tready_q`` (50% tile budget)
   * - Worst hold slack at FF, functional and shift (ps)
     - +2.0, +2.0
     - +1.7, +1.7
   * - Hold margin kept in the block's repairs (ps)
     - 16 at global route, 12 in the routed repair, 5 in the patch; the clock trim keeps hold at 4.5 or at its value before the trim (R18: from -4.2 to +2.0 at FF)
     - 6 in the ECO repair
   * - Power at TT on the ``+test=workload`` activity (mW)
     - 150.45 (estimate)
     - 150.87 (estimate)
   * - Static drop on ``VDD`` and ``VSS``
     - 1.42% and 1.38%, worst 10.0 mV (estimate)
     - 1.43% and 1.38%, worst 10.0 mV (estimate)
   * - Scan chain lengths, chains 0 to 15 and chain 16 (flops, own scan check)
     - 725 or 726, 259
     - same netlist and chains
   * - Placed standard cells, of them SLVT
     - 64,179, 5.40%
     - 64,430, 5.42%

Both revisions sign off (R18), and nothing is open in ``signoff/pending``.
The block keeps +2.0 ps (base) and +1.7 ps (ECO) of hold margin at FF for
the chip, not more, and
a setup margin at SS of +1.7 ps (base) and +1.5 ps (ECO). The core clock
tree reaches 69.7 ps of spread at SS only through the clock trim's
threshold swaps (153 tree cells), so the tree's arrivals move with the
threshold flavours' spread between corners. The run records give the
causes.


Estimates and known limits
--------------------------

- The ``fakeram_256x64`` has a typical Liberty view only (0.7 V, 25 C). SS
  and FF timing of paths through the SRAMs uses that view with a 10% derate,
  so every slack on such a path and every model arc that rests on one is an
  estimate. The port budget sheet marks a port figure whose worst path
  passes an SRAM, and neither revision has one.
- Sign-off takes each SRAM at 8.2 mW for power and drop, 3.2 mW from its
  typical view on the workload activity and the specified 5 mW on top, so
  both figures are estimates.
- Chip timing on the abstract and the Liberty model is an estimate.
- ``write_timing_model`` gives one clock-to-output table per arc. On the R6
  views at SS (not measured again since) it read below flat timing
  of the same layout, most on
  ``bf_out_data``, whose port nets are long and slow (808.5 ps flat against
  645.8 ps from the model on ``bf_out_data[152]``). The gap follows the wire
  delay from the last driver to the pin. At FF the single table gives the
  chip no early clock-to-output for hold. Flat timing is the reference for
  the chip.
- The delivered netlist has 16 lanes. The interface allows 12 to 16 lanes,
  but another value needs a rebuild, and only the reference model covers its
  cycle count.
- ``bf_out_data`` has no reset and is undefined until the first beat.
- Around a fabric reset, a tile may run with the configuration from before
  the reset, with the reset values, or with a value from a write that the
  reset cut. Where that matters, tile traffic should pause until
  ``STATUS.cfg_synced`` reads 1 again.
- Neighbouring tiles must overlap as given in the interface specification.
  A point outside the valid range returns its prediction flagged out of band.
