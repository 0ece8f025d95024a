Clock trees and scan order (R1 to R3)
=====================================

R1 ran the first clock-tree stage on the placement of commit 0d69842, R2
added branch balancing to the tree, and R3 also ordered the scan chains by
clock branch. All figures are from ``make cts`` at SS with placement
parasitics (clock wires as M5), unless a stage is named.

R1: stock tree
--------------

The tree builder put the 143 clock gates on a tree of their own and the
2,061 free registers on another, and built each gated branch below its
gate. Its own latency balancing left the branches far apart::

   core_clk: 11456 registers, mean 384.1 ps at SS, earliest -55.2, latest +54.7

Grouping the register clock pins by the clock gate above them showed whole
branches early and the free tree late:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Mean from the core mean (ps)
     - Range (ps)
   * - ``u_kbuf.u_kernel_gate``
     - 128
     - -59.2
     - -73.8 to -41.1
   * - ``u_align.u_row_gate``
     - 368
     - -57.6
     - -69.4 to -42.4
   * - ``g_lane[1].u_lane.u_diff_gate``
     - 144
     - -54.0
     - -61.0 to -47.0
   * - free tree
     - 2,075
     - +22.2
     - -44.1 to +55.3
   * - ``u_kbuf`` slice gates ``g_part[1]``, latest
     - 64 each
     - +38 to +42
     - up to +49.1

Hold repair after the tree then found 4,691 endpoints, almost all scan
inputs, and inserted 2,154 hold buffers. At global route the same scan
inputs missed hold again (2,440 endpoints, worst -105.9 ps at
``u_kbuf.g_buffer[1].g_row[8].g_part[1].slice[17]/SI``), and hold repair on
the global routes had not finished after 40 minutes.

A scan input sees the whole skew between the branch of its own flop and the
branch of the flop before it in the chain. The chains were stitched in
plain location order, so they changed branch at most flops.

R2: branch balancing
--------------------

Each branch (the registers below one clock gate, or a leaf net of free
registers) whose mean arrived more than 8 ps ahead of the 92nd percentile of
the first arrivals got a BUFx2 in front of its gate or leaf driver, one a
round::

   branch balancing: 232 delay buffers in 4 rounds, target 411.2 ps at SS
   core_clk after balancing: 11456 registers, mean 416.8 ps at SS, earliest -23.7, latest +49.9

The early side came within 25 ps of the mean. The late side did not move,
since a delay buffer can't make a branch earlier. Hold got worse. Hold
repair after the tree inserted 7,039 buffers for 5,140 endpoints, and at
global route 2,859 endpoints missed by up to -158.8 ps, again at ``u_kbuf``
scan inputs. R2 was stopped there.

R3: chains ordered by clock branch
----------------------------------

The stitch now takes the flops of each clock branch in serpentine order, and
the branches in serpentine order of their first flops, so a chain changes
branch only where one branch ends. The chains stay balanced within one flop.
With the balancing of R2:

.. list-table::
   :header-rows: 1

   * - After the tree
     - R1
     - R2
     - R3
   * - Register spread around the mean (ps)
     - -55.2 to +54.7
     - -23.7 to +49.9
     - -21.4 to +45.9
   * - Hold endpoints before repair
     - 4,691
     - 5,140
     - 293
   * - Hold buffers
     - 2,154
     - 7,039
     - 416
   * - Setup WNS after repair (ps)
     - -1.3
     - -0.2
     - -2.0
   * - Utilization
     - 58%
     - 58%
     - 57%

The SRAM clock pins came out 20.8 to 39.3 ps ahead of the register mean in
R3, against the plan's 30 ps. The latest registers are still the ``u_kbuf``
slice branches of ``g_part[1]``, up to 45.9 ps after the mean.

R3 at global route
------------------

Repair on the global routes brought setup to -2.3 ps and hold to +6 ps, with
442 hold buffers. After the legalisation and incremental routing that follow
the repair, timing read much worse::

   worst slack max -193.6   tns max -27351.3
   worst slack min  -47.8   tns min  -1984.3

The worst setup paths start at the search read half selects and end at the
row registers of the search engine::

   u_banks.search_read_half[2]/QN        48 ps
   load_slew13368 ... load_slew13363     6 buffers, 180 ps
   _63631_/Y (AO21x1)   35.2 fF  slew 562.7 ps   222.5 ps
   _64223_/Y (OA222x2)                          194.1 ps
   u_search.row_high[56]/D               slack -193.6 ps

The net of ``_63631_`` joins cells in the channels of two search pairs and
the centre gap. Placement estimated 12.9 fF for it, and the global route 35.2
fF, so its route is about three times its length. Between the channels it
must cross SRAMs, which block M1 to M4. Of the layers above, only M6 runs
east-west, and the flow held M6 over the search row to half its tracks while
the 512 wires of the pass-through bus cross the row on it. The nets between
channels then went round the row.

The select itself passes a chain of six buffers, because one flop drives the
multiplexers of all 64 read bits of its pair.

R4 takes three changes: the region adjustment of M6 over the search row is
dropped (the bus nets are in the global route like any other, so it needs no
reserve), the read half selects of the search and kernel pairs are copied per
16-bit slice in the RTL, and setup is repaired once more after hold repair on
the global routes.
