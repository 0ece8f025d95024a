First placements and the search datapath fixes
==============================================

P2 and P3
---------

The first placement of the full RTL missed the core clock by a wide margin.
A scratch run (P2: floorplan, global placement, ``repair_design``) reported::

   core_clk  wns -537 ps  tns -447 ns  3,190 failing endpoints
   1,863 in u_kbuf.g_buffer, 667 in lane quad_sum, 194 in u_search.row, 125 in kernel_row

The first run of the committed flow (P3) gave -270 ps placed and -538 ps at
global route. The worst paths were:

- ``u_kbuf.select_row`` driving 2,049 mux selects, and the kernel buffer's
  write data taken straight from the SRAM outputs to 4,096 flops;
- the lane's first stage, with about 470 ps of buffering from the single
  kernel row register to all 16 lanes ahead of about 890 ps of subtract,
  fold and two adder levels;
- ``u_banks.search_read_half[0]``, one flop selecting the half of all 256
  read bits across the aligner strip, which repair buffered through a chain
  of about 11 buffers (about 450 ps);
- the running minimum's outputs, loaded with the long wires to the fetcher
  and the fit inside the compare loop.

Fixes (commit 4d825a3)
----------------------

All fixes are in the RTL, with the function unchanged bit for bit (the
bench passes all twelve runs):

- one row-select flop per kernel register-file row, and the SRAM pixels
  registered before they spread over the 32 slices;
- the kernel row registered again beside the lanes, with its read started a
  cycle earlier so the search schedule keeps its length;
- the lane's absolute differences registered ahead of the pair and quad
  adders;
- the search-bank half select copied per pair (kept in synthesis);
- copies of the running minimum for the fetcher and the fit, outside the loop;
- the fit's terms in three steps of one carry chain each.

``flow/place.tcl`` also gained ``repair_timing -setup`` after detailed
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3 (a9e2140)
     - P4 (4d825a3)
   * - core_clk WNS placed (ps)
     - -270
     - -3.6
   * - core_clk TNS placed (ns)
     - -62.1
     - -0.037
   * - bus_clk / fab_clk WNS placed (ps)
     - +276 / +467
     - +273 / +419
   * - cycles_per_point (bench workload)
     - 216.7
     - 217.71
   * - synthesized cells
     - 48,752
     - 48,559

The placed figure is inside the plan's 5% (-44 ps) with scan flops, clock
gates, OCV and uncertainty. The extra register stages cost one cycle a point.

Pictures of P4: ``img/place.png`` (cells and macros), ``img/place_density.png``
(placement density) and ``img/place_congestion.png`` (estimated congestion).
The density map shows the north band evenly filled, the channels of the
facing pairs used but not crowded, and the south-east corner beside the
kernel pair light.
