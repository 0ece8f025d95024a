First full pass (R1)
====================

R1 took the placement of commit 0d69842 through the clock-tree, routing and
finishing stages of commit 6fbc459 (stock tree with the SRAM clock buffers,
repair on the global routes, detailed route), and was then judged by the
whole ``signoff run signoff/ste.toml`` and the project's own checks. It is
the first run with every class of violation known.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps, SS)
     - Hold WNS (ps, FF)
     - Notes
   * - placement
     - -4.1
     - -7.6 (ideal clocks)
     - utilization 55%
   * - clock tree, after repair
     - -1.3
     - +0.1
     - 2,154 hold buffers, 58%
   * - global route, after repair
     - -143.1
     - -58.7
     - overflow 0, 567 more hold buffers, 60%
   * - detailed route
     - n/a
     - n/a
     - 0 violations after the router's own checks

Global routing with repair took 52 minutes, most of it in hold repair of
2,440 endpoints.

Sign-off
--------

``signoff run`` ended ``SIGNOFF FAIL``: 21 checks passed, and power, ir,
drc, parasitics, slack, clocks, electrical and record failed. Lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, lvs, corners, sdc, constrained, exceptions
and goals passed. The failures, with the tool's lines:

``parasitics``, ``power``, ``ir``::

   fail SS: 352 of 66962 loaded nets have no or partial parasitics (unrouted or open?):
        ahb_hrdata[0], ahb_hrdata[10], ...
   error run: the parasitics do not fit the layout (pin bf_out_data[18]:74 not found)

Synthesis named each flop that drives an output port after the port. In the
SPEF, a node of the port net (``bf_out_data[18]:74``) then reads as pin 74 of
the flop ``bf_out_data[18]``. Power and drop did not run at all.

``slack``::

   setup/func/SS  -132.9 ps  u_banks.search_read_half[3]/QN to u_search.row_low[5]/D, 256 endpoints
   hold/func/SS    -90.6 ps  u_search.load_done/QN to u_kbuf...g_part[1].slice[29]/SI, 122 endpoints
   hold/func/FF    -61.1 ps  same path, 655 endpoints
   hold/shift/SS  -299.9 ps  cfg_hold[0]/QN to cfg_match_limit[0]/D, 142 endpoints
   hold/shift/FF  -206.6 ps  same path, 675 endpoints

Setup misses on the search read paths, for the reasons found in R3 (see
``clock_tree_and_scan_order.rst``). Functional hold misses on scan inputs
whose chain crosses into a late kernel-buffer branch. In shift mode the
tester's one clock reaches the fabric registers after 71 ps and the core
registers after 403 ps at SS, so every path from the fabric into the core
misses hold by about the difference.

``clocks``::

   port_skew/func/SS/core_clk  110.2 ps (at most 44.4)  u_kbuf.g_buffer[0].g_row[4].g_part[1].slice[27]/CLK
   port_skew/func/SS/bus_clk    59.7 ps (at most 50)    u_pass.u_bus_rst_sync.stage1_q/CLK
   slew/func/TT                199.8 ps (at most 60)    u_array.g_lane[13].u_lane.folded[3]/CLK, 645 of 11845 pins

``electrical``: 209 pins over the 320 ps slew limit at SS (worst 492.6 ps)
on the long nets between the search pair channels, and one output at
23.65 fF against 23.04.

``drc``: 119 markers of M6.W.2 (at most 0.64 um tall) on the M6 pads of the
power grid's M5 to M8 via stacks, 1.57 um tall under each 1.6 um M8 strap.

``record``: no row in ``runs/signoff.csv`` yet.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - skew (80 ps per domain, every sink)
     - FAIL: core_clk 228.2 ps at SS, 143.9 ps at FF. bus_clk 67.2 and 57.3,
       fab_clk 2.4 and 2.9 ps
   * - SRAM clock pins against the core register mean
     - -61.2 to -29.4 ps at SS
   * - SLVT share
     - PASS, 5.63% (3,743 of 66,507 standard cells)
   * - utilization, pin sides, macro orientation, layers
     - PASS. 52.96% at the floorplan, 59.05% at the end. No signal or clock
       wire above M7
   * - scan shift on the routed netlist
     - PASS, chains 0 to 15 of 724 or 723 flops and chain 16 of 259
   * - four-state reset
     - PASS, no unknown control output after reset
   * - clock-pin slew by SDC
     - not run: the SDC sets no ``set_max_transition -clock_path``

Sign-off read 666,719 um of signal wire, mostly on M2 to M4, 66,507 placed
cells with 10,838 um2 of cell area, and 59.5% utilization.
