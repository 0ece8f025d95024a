Kiwiberry-STE integration notes
===============================

Kiwiberry-STE is delivered as one hard block (module ``ste``) in two
revisions. The base revision keeps the beamformer pass-through pins in the
middle third of the west and east edges. The ECO revision moves them to the
northern third of the same edges and takes tighter budgets on them. Both
revisions come from the same RTL, the ECO netlist is equivalent to the base,
and the SRAMs, the clock tree and all other pins stay where they are.


Clocks and resets
-----------------

.. table:: Clocks

   ============  =========  ===========  ================================
   Port          Frequency  Period (ps)  Domain
   ============  =========  ===========  ================================
   ``core_clk``  1.125 GHz  888          tile and result streams, engine
   ``bus_clk``   1.0 GHz    1000         beamformer pass-through
   ``fab_clk``   500 MHz    2000         AHB-Lite slave and registers
   ============  =========  ===========  ================================

- The three clocks are asynchronous to each other, and in functional
  operation they need no phase relation.
- Each domain has an active-low reset (``core_rst_n``, ``bus_rst_n``,
  ``fab_rst_n``). The reset ports are asynchronous and are synchronized
  inside. ``fab_rst_n`` is the HRESETn of the AHB-Lite port.
- Each reset must be held low for at least 16 cycles of its clock while
  that clock runs. Resets may come in any order, alone or together, and all
  three must be applied at power-up.
- A core reset loses the tiles and results in flight. The tile source must
  restart at a tile header afterwards, and the result sink must discard the
  cut packet, whose point indices restart at 0 without a ``res_tlast``.

What each reset does alone is given in the Kiwiberry-STE interface
specification, section Resets. The clock insertion delay of each domain will
be measured after the clock tree, and the Liberty model carries it.


Port budgets
------------

The budgets are external input and output delays. They count from the mean
clock arrival at the block's port registers, and the minimum delay is 0 on
all ports. The drive and load assumed at each port are in the delivered SDC.

.. list-table:: Port budget sheet
   :header-rows: 1
   :widths: 14 38 14 17 17

   * - Interface
     - Ports
     - Clock
     - Base
     - ECO
   * - tile
     - ``tile_tdata``, ``tile_tvalid``, ``tile_tlast``, ``tile_tready``
     - ``core_clk``
     - 355 ps (40%)
     - 444 ps (50%)
   * - result
     - ``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tready``
     - ``core_clk``
     - 355 ps (40%)
     - 444 ps (50%)
   * - beamformer
     - ``bf_in_data``, ``bf_in_valid``, ``bf_out_data``, ``bf_out_valid``
     - ``bus_clk``
     - 450 ps (45%)
     - 550 ps (55%)
   * - AHB-Lite
     - ``ahb_*``
     - ``fab_clk``
     - 1000 ps (50%)
     - 1000 ps (50%)

Stream and bus inputs are registered close to their pins and outputs come
from flops, so the base layout is planned to meet the ECO budgets as well.
The scan ports have budgets in the shift-mode SDC.


Pins
----

.. table:: Pin placement

   ==========================================  ========================  ========================
   Pins                                        Base                      ECO
   ==========================================  ========================  ========================
   ``tile_*``, ``core_clk``, ``core_rst_n``    north edge, centre        unchanged
   ``res_*``                                   south edge, centre-east   unchanged
   ``ahb_*``, ``fab_clk``, ``fab_rst_n``       south edge, centre-west   unchanged
   ``bf_in_data``, ``bf_in_valid``             west edge, middle third   west edge, northern third
   ``bf_out_data``, ``bf_out_valid``           east edge, middle third   east edge, northern third
   ``bus_clk``, ``bus_rst_n``                  west edge, middle third   unchanged
   ``scan_*``                                  south edge                unchanged
   ==========================================  ========================  ========================

- The 514 ``bf_`` pins keep their bit order when they move.
- West and east pins are on M4 and M6. North and south pins are on M5, with
  M7 where more room is needed.
- In the base revision the two north corners carry no pins and no logic, so
  the moved pins land on a free stretch of edge.
- Signals inside the block use M1 to M7. M8 and M9 carry only the power grid,
  and the M9 straps are the supply pins.


Hand-off views
--------------

Both revisions are handed over with the views below, built by the Makefile
from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Contents
     - Corners
   * - GDS
     - Routed layout.
     -
   * - LEF
     - Abstract with the outline, pins, routing obstructions on M1 to M7 and
       the supply pins on M9.
     -
   * - Liberty
     - Timing model of the block at its ports.
     - SS (0.63 V, 100 C) for setup and hold, FF (0.77 V, 0 C) for hold
   * - Netlist
     - Verilog after scan insertion and routing, with the chains on
       ``scan_out``.
     -
   * - SPEF
     - Extracted parasitics of the routed layout.
     - One set, since ASAP7 has one RC corner
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes, with the port
       budgets of the revision.
     - SS and FF

Power and IR drop figures are taken at the typical corner (0.7 V, 25 C).


Scan
----

- There are 17 chains, from ``scan_in[k]`` to ``scan_out[k]``.
- Chains 0 to 15 hold the core and fabric flops, balanced within one flop,
  725 or 726 flops each in run R6. Chain 16 holds the pass-through flops and
  the bus reset synchronizer, 259 flops.
- Shift runs at 100 MHz on all three clock ports with ``scan_en`` high. A
  lock-up latch is placed where a chain passes between core and fabric flops,
  so ``core_clk`` and ``fab_clk`` must come from one test clock during shift.
  The bus and fabric trees are delayed at their ports to the core tree's
  insertion delay, so that the one test clock reaches all three domains
  together. At SS in run R6 the mean register arrivals of the port paths
  were 421 ps (``core_clk``), 451 ps (``bus_clk``) and 388 ps (``fab_clk``).
  Chain 16 stays within the bus domain.
- ``scan_en`` drives the test enable of each clock gate, so all flops
  shift. It must be held low in functional operation, which the functional
  constraints assume.
- No chain ends on the first stage of a synchronizer.
- Capture is not a separate mode in the constraints. We time functional
  operation and shift only.
- The layout writes a chain report with the length and the first and last
  flop of each chain.


Power
-----

The block has one supply pair and no power domains or power gating. Each of
the fourteen SRAMs is taken at 5 mW, 70 mW in all. On the activity of the
``+test=workload`` bench run, sign-off of run R6 gave 147.7 mW for the block
at the typical corner, SRAMs included. Its static drop was 4.30% on VDD and
4.24% on VSS, over the 2.5% below, and stays open.

The block grid must hold the static drop within 2.5% of the supply on each rail,
counted from its M9 supply pins. That is 15.75 mV at 0.63 V and 17.5 mV at
0.7 V. The drop of the chip grid up to those pins adds to it and must come
out of the chip's share.


Known limits
------------

- The ``fakeram_256x64`` has a typical Liberty view only (0.7 V, 25 C). SS
  and FF timing of the paths through the SRAMs uses that view with a 10%
  derate, so those figures in the Liberty model are estimates.
- No layout run has been made yet. The cell count, die size, chain lengths,
  insertion delay, power and IR drop are plan estimates until the runs listed
  in the Kiwiberry-STE design plan, section Figures to be measured, give them.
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
