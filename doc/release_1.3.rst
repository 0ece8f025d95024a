Kiwiberry-STE release 1.3
=========================

Release 1.3 delivers the speckle-tracking strain engine ``ste`` as one flat
ASAP7 block in two routed revisions, both signed off: the base, with the
pins and budgets of the interface specification, and the pin ECO, which
moves the beamformer pass-through pins to the northern third of the west
and east edges and takes the tighter ECO budgets. Both layouts come from
one ``make signoff`` of a clean checkout, and every own check passes on
both. This note says what changed since release 1.2, what was built and
judged, from which commit, and what is open.


What changed since release 1.2
------------------------------

- RTL: ``tile_tready`` and ``res_tvalid`` are their flops gated by the
  synchronized core reset, so no tile beat is taken and no result beat is
  handed over on the third ``core_clk`` edge after ``core_rst_n`` falls,
  the first edge on which the logic behind them is in reset. The
  interface specification states it in its reset section. The
  testbench's ``reset_core`` run keeps tile beats at one per cycle and
  results back to back through the fall and fails on the RTL of release
  1.2.
- Clock tree: ``bus_clk`` has no delay chain at its port any more. The
  pass-through registers have no path to or from another domain in either
  mode, so the chain served no path. The mean register clock arrival of
  ``bus_clk`` at SS fell from 432.0 ps (R11b) to 251.0 ps. The fabric
  chain stays, for hold between ``fab_clk`` and ``core_clk`` flops in scan
  shift.
- Routed repair: a leaf net whose driver is already at the largest size
  gets split buffers for the register and SRAM clock pins that are over
  the leaf slew limit. In run R17 two registers on such a net broke the
  clock-pin slew limit (107.41 ps at TT against 60 ps).
- ECO routed repair: its setup goal is +3 ps, and an endpoint under it
  gets the logic cells of its worst path sized up, judged on the extracted
  parasitics, before pin swaps and repeaters judged on estimates. With the
  old goal of zero a pin swap left ``tile_tdata[4]`` to
  ``u_loader.tile_tready_q`` at +0.3 ps on the ECO's own timing, and
  sign-off read -0.6 ps (run R17b).
- ``make signoff`` runs the own skew, SLVT, layer (with the ECO pin sides)
  and scan checks on the ECO's final database as well, and fails where
  one fails. ``SIGNOFF_ARGS=--record`` passes ``--record`` to both
  sign-offs.
- Trial clock flows (``CLOCK_FLOW=ordered`` and ``balanced``) are in the
  tree. The default flow is the one of release 1.2 with the changes above.


Source of the figures
---------------------

- Code: commit f38072e. Later commits change documents, records and the
  port budget sheet only.
- Both revisions: run R18, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
  in a clean clone with an empty HOME, an empty build folder and the
  locked limits beside the clone. The clone was made at 4c42927 and moved
  to f38072e before the ECO stages began. f38072e changes only two ECO
  scripts, which no earlier stage reads, so the run is the one that a
  clean clone of f38072e makes. ``runs/signoff.csv`` rows
  ``ste`` and ``ste_eco`` are the ones that run wrote.
- Record: ``runs/clean_r18.rst``. The README's table gives each figure with
  its run.


What was run
------------

R18, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, which ended with
status 0 after 6 h 11 min:

- The base stages, its views and their read-back.
- ``signoff run signoff/ste.toml --record``: ``SIGNOFF PASS ste: 28
  passed`` (not applicable: frozen, antenna, rebuilt, levels, faults,
  record; ``record`` because the run writes the figures).
- Own checks on the base, all PASS: ``make skew`` (core_clk 69.7 ps at SS,
  66.3 ps at FF; bus_clk 11.6 and 17.3 ps; fab_clk 3.9 and 4.3 ps), ``make
  slvt`` (5.40%), ``make layers``, ``make scan`` (17 chains, 0 mismatches),
  ``make reset-x`` (0 unknown samples).
- The ECO from the base's final database, its views and read-back.
- ``signoff run signoff/ste_eco.toml --record``: ``SIGNOFF PASS ste_eco: 29 passed`` (not applicable: antenna, rebuilt,
  levels, faults, record).
- Own checks on the ECO database: all PASS: ``make skew`` (core_clk 71.6 ps at SS,
  67.2 ps at FF; bus_clk 11.8 and 17.7 ps; fab_clk 3.2 and 3.6 ps), ``make
  slvt`` (5.42%), ``make layers`` with the ECO pin sides (59.20% final),
  ``make scan`` (0 mismatches), ``make disturb`` (336 of 64,179 cells
  touched, 0.52%, no clock cell changed).

Beside it:

- R17b, R17's build carried on at 4c42927, gave the same base sign-off
  and showed the ECO miss that f38072e mends (record ``runs/clean_r18.rst``).
- The ECO part of f38072e on a copy of R17b's builds: every sign-off check
  passed but ``record``, which compared with release 1.2's figures.
- ``.ci/run`` on a clean clone of f38072e with an empty HOME: 6 passed, 0
  failed (1,185 s, at low priority beside R18).
- The port budget sheet was measured on R18's final databases and
  sign-off's SS parasitics (``flow/port_budgets.tcl``).

Not run: a top-level integration of the views. The DRC deck ran on the
windows that sign-off draws.


Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R18)
     - ECO (R18)
   * - setup at SS
     - +1.7 ps (lane 4 ``kernel[56]`` to ``negative[7]``)
     - +1.5, ``tile_tdata[4]`` to ``u_loader.tile_tready_q`` (50% tile budget)
   * - hold at FF; TT; SS, both modes
     - +2.0; +12.0; +23.2 ps
     - +1.7; +10.9; +14.3 ps
   * - clock-pin slew at TT (60 ps)
     - 49.9 ps
     - 49.84 ps
   * - port-register skew at SS, core (44.4 ps); bus (50 ps); fab
     - 36.2; 5.0; 2.2 ps
     - 35.3; 4.9; 2.0 ps
   * - own skew, core_clk at SS; FF (80 ps)
     - 69.7; 66.3 ps
     - 71.6; 67.2 ps
   * - slew at SS (320 ps)
     - 0 pins, worst 311.9 ps
     - 0 pins over (worst 297.3 ps)
   * - IR drop VDD; VSS (2.5%)
     - 1.42%; 1.38%
     - 1.43% and 1.38%, worst 10.0 mV
   * - power on the workload at TT (estimate)
     - 150.45 mW
     - 150.87 mW
   * - placed standard cells; SLVT share
     - 64,179; 5.40%
     - 64,430; 5.42%
   * - ECO disturbance (sign-off goal; own check)
     - n/a
     - 0.52% sign-off; own check 336 of 64,179 cells (0.52%), no clock cell changed


Open items
----------

- Nothing in ``signoff/pending``.
- Margins left for the chip: hold +2.0 ps (base) and +1.7 ps (ECO) at FF, on
  ``u_search.kernel_row`` bits fed from the kernel buffer; setup +1.7 ps
  (base) and +1.5 ps (ECO) at SS. Flat chip timing may read
  block-internal hold a few ps worse than the block alone.
- The ECO's routed repair read its last endpoint at +10.4 ps, sign-off at
  +1.5 ps. It adds each round's gain on the worst path under estimates to
  the extracted figure, and in the second round that path started at
  another tile port.
- The core clock's spread meets 80 ps only through the clock trim's
  threshold swaps; the tree as built by the tree stage and the routed
  repair spreads 117.4 ps at SS.
- The tree stage is not repeatable in every run. R18 repeated R17's
  figures, but earlier clean builds of one commit (R10, R12) gave
  different layouts.
- Every SRAM path figure rests on the typical-only SRAM view, derated 10%;
  power and IR drop are estimates on the workload activity.
