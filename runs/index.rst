Runs
====

One line per run that decided something. Slack is at SS with ideal clocks
(no tree yet), 5% OCV and the specification's uncertainty. Hold is the FF
corner before any hold repair. Area is standard cells and macros over the
core, as OpenROAD's report_design_area gives it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Core WNS (ps)
     - Core TNS (ns)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Area (um2, util.)
     - Record
   * - P1 first synthesis
     - 67b1f8c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,803 (LANES 16)
     - `first_synthesis_and_lanes.rst`
   * - P2 first placement, scratch
     - df9177b
     - global placement, repair_design
     - -537
     - -447
     - -12
     - not run
     - n/a
     - not recorded
     - `first_placement.rst`
   * - P3 layout flow, first make place
     - a9e2140
     - global route
     - -270 (placed), -538 (GR)
     - -62.1
     - -6.4
     - 0
     - n/a
     - 19,380 (55%)
     - `first_placement.rst`
   * - P4 search datapath fixes, setup repair at placement
     - 4d825a3
     - global route
     - -3.6 (placed), -379.9 (GR)
     - -0.037 (placed), -64.6 (GR)
     - -7.5
     - 0
     - n/a
     - 19,360 (55%)
     - `first_placement.rst`, `global_route_check.rst`
   * - P5 LANES 12 comparison
     - 4d825a3, LANES=12
     - placement
     - -3.4
     - -0.011
     - -7.8
     - not run
     - n/a
     - 18,145 (54%)
     - `first_synthesis_and_lanes.rst`

P1, P3, P4 and P5 ran the committed flow (`make place`, `make groute`);
P2 ran a scratch placement of the committed netlist with the macros in a
plain grid, and is kept because it located the first long paths.
