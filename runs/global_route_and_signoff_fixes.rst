Global route and sign-off fixes (R4 to R6)
==========================================

R4 to R6 each carried the fixes that the run before it called for. R4 and
R5 were stopped once a later run carried all they tested. The figures of R6
are in ``index.rst``.

R4: M6 over the search row, read half selects
---------------------------------------------

R4 (commit a9e55ea) freed M6 over the search row and copied the read half
selects per 16-bit slice. The select paths left the worst list, but setup
after repair on the global routes was as bad as in R3::

   worst slack max -195.1   tns max -24453.4
   worst slack min  -56.6   tns min  -3865.5

   u_search.row_high[147]/QN   fanout 8   32.9 fF   slew 437.8 ps   190.6 ps
   _44430_/Y (INVx1)                      9.6 fF   slew 251.7 ps   331.7 ps
   ... u_search.u_array.g_lane[14].u_lane.folded[96]/D              -195.1 ps

A global route of R4's clock-tree database, with each net's routed length
set against the half perimeter of its pins, found 318 of 6,931 nets over
20 um that run more than twice their half perimeter, up to 5.2 times. Most
of them lie between x = 130 and 170 um, y = 10 to 70 um: they join the point
table's channel or the centre gap to cells east of ``u_point_h1`` or
``u_search_h0_b2``, and have to cross the SRAMs on M5 to M7.

The repair itself reached its target by its own reckoning (setup +0.056 ps
in R4, +0.029 ps in R5 and +0.056 ps in R6, before hold repair), with the
nets that it changed rerouted one at a time. Any later global route of all
nets reads far worse. In R6 the incremental route after legalisation read
-202.2 ps (hold -93.9 ps), and in a scratch run of R6's clock-tree database
with the same repairs, a full new global route of every net read -183.6 ps
(TNS -15.4 ns) and hold -58.0 ps. So the repair works against routes that the final route does not keep.
In the same scratch run, a second round of repair on the full new route,
then legalisation and an incremental route, read::

   worst slack max   -3.8   tns max   -6.5
   worst slack min  -32.0   tns min -171.8

A full global route after the first repair and a second repair round on it
are therefore the next change to the routing stage. The scratch run is the
only evidence so far. The change has not been taken through detailed
routing and sign-off, and it is not in the flow.

R5: output flops, shift-mode latency
------------------------------------

R5 (commit b227b2a) renamed the flops that drive output ports and matched
the bus and fabric tree latencies to the core tree for shift mode::

   bus_clk: 8 delay stages at the port, register mean 465.1 ps against 465.1 for core_clk
   fab_clk: 15 delay stages at the port, register mean 464.9 ps against 465.1 for core_clk

R6: clock-pin slew, bus tree, grid via stacks
---------------------------------------------

R6 (commit 241ed6d) upsized slow clock drivers, balanced the bus tree like
the core tree, and gave the grid's M5 to M8 via stacks six rows of cuts,
which keeps their M6 pads at 0.45 um. After the tree::

   clock pin slew: 1136 drivers upsized in 7 rounds, 2022 clock pins still over 50 ps at SS
   core_clk after balancing: 11474 registers, mean 410.3 ps at SS, earliest -32.4, latest +43.1
   bus_clk after balancing: 259 registers, mean 261.7 ps at SS, earliest -4.5, latest +2.7
   bus_clk: 6 delay stages at the port, register mean 415.3 ps against 410.3 for core_clk
   fab_clk: 13 delay stages at the port, register mean 411.0 ps against 410.3 for core_clk

The clock pins still over the limit are driven by BUFx24, the largest
buffer, so their leaf clusters are too large. On a test of the same stage,
1,292 register clock pins over 60 ps at SS (placement parasitics) all hung
from BUFx24 leaves. Smaller leaf clusters are the next change to the tree.

R6 sign-off
-----------

R6 routed with no violation, and its sign-off (configuration of commit
8f00a33, which also renamed 291 nets that shared a name with an instance)
ended ``SIGNOFF FAIL`` with 23 checks passed. Against R1, parasitics, power,
drc and record now pass, and crossings and ir fail::

   FAIL  crossings  unlisted/func: u_regs.tiles_dropped[10] (fab_clk) to scan_out[0] (core_clk)
   FAIL  ir         drop/VDD: 4.2953 % (at most 2.5), 30.1 mV at u_banks.u_search_h0_b3.u_macro
                    drop/VSS: 4.2436 % (at most 2.5), 29.7 mV
   FAIL  slack      setup/func/SS: -194.2 ps, u_search.u_kbuf.select_line[22]/QN to u_search.kernel_row[124]/D, 491 endpoints
                    hold/func/FF: -93.2 ps, cmd_cx[3]/QN to cmd_cx[2]/SI, 355 endpoints
                    hold/shift/FF: -101.1 ps, cfg_hold[10]/QN to cfg_match_limit[10]/D, 376 endpoints
   FAIL  clocks     slew/func/TT: 290.4 ps (at most 60), 1531 of 11863 pins over
                    port_skew/func/SS/core_clk: 113.1 ps (at most 44.4), res_tdata[21]_reg/CLK, 153 of 210 over
   FAIL  electrical slew/func/SS: 390 pins over, worst 414.2 ps (at most 320)
                    port_buffers: 30 ports meet logic with no buffer or pad between

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R6
   * - Setup WNS at SS (ps)
     - -132.9
     - -194.2
   * - Hold WNS, functional at FF (ps)
     - -61.1
     - -93.2
   * - Hold WNS, shift at SS (ps)
     - -299.9
     - -92.5
   * - Clock-pin slew at TT (ps)
     - 199.8
     - 290.4
   * - core_clk skew at SS, own check (ps)
     - 228.2
     - 214.2
   * - DRC deck markers
     - 119
     - 0
   * - Static drop, VDD
     - not run
     - 4.30%
   * - Power on the workload (mW)
     - not run
     - 147.7
   * - Standard cells placed
     - 66,507
     - 58,229

The shift-mode hold fell from -299.9 to -92.5 ps at SS once the domain
latencies matched, but paths from the fabric into the core still miss by
about 100 ps. The clock-pin slew got worse, not better: the upsizing was
judged with placement parasitics, and the routed leaves of the largest
buffers still carry too many sinks. The tree was balanced with placement
parasitics too, and after routing the kernel-buffer slice branches arrive up
to 149 ps after the register mean. Chain 0 now ends on a fabric flop,
because the stitch places the fabric flops as one run in the core order and
that run fell at the end of a chain. The worst drop is at ``u_search_h0_b3``
(30.1 mV), with the grid fed over its 13 M9 pin shapes. Where the drop
builds up along the grid has not been read yet.

Not checked: the views were written for SS and FF, and were not read back
by a top level.
