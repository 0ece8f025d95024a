Kiwiberry-STE release 1.1
=========================

Release 1.1 delivers the speckle-tracking strain engine ``ste`` as one flat
ASAP7 block in two routed revisions, both signed off: the base, with the
pins and budgets of the interface specification, and the pin ECO, which
moves the beamformer pass-through pins to the northern third of the west
and east edges and takes the tighter ECO budgets. It follows release 1.0
(``release_1.0.rst``), whose revisions were not signed off. This note says
what was built and judged, from which commit, and what is open.


Source of the figures
---------------------

- Code: commit 4c450a7 (flow, constraints, ECO scripts and sign-off
  configuration). Later commits of the release change documents and
  records only.
- Run R10: ``make signoff THREADS=8`` on a clean clone, with an empty HOME
  and an empty build folder. The clone was taken at commit ef903b0, whose
  flow and constraints equal those of 4c450a7; the ECO scripts and
  ``signoff/pending`` of 4c450a7 were brought in before ``make`` reached
  them (``runs/closure_r9.rst``).
- Base revision: run R9f. R10's stage databases from the global route to
  the last threshold swaps are byte for byte R9f's, and its final DEF and
  netlist equal R9f's, so R9f's records and ``runs/signoff.csv`` row
  ``ste`` are those of this code.
- ECO revision: run E9n, the ECO scripts of commit f50c957 (equal to
  4c450a7's) on R9f's final database; its routed database is E9l's, made
  by the same ``eco/eco.tcl``. ``runs/signoff.csv`` row ``ste_eco``.
- The README's table gives each figure with its run.


What was run
------------

R10, ``make signoff THREADS=8`` (4 hours 29 minutes):

- Synthesis to the final database and the views of the base, with
  read-back: PASS.
- ``signoff run signoff/ste.toml -D build=build/ste``: ``SIGNOFF PASS ste:
  28 passed`` (not applicable: lock, frozen, antenna, rebuilt, levels,
  faults; ``lock`` because the clone has no copy of the locked limits
  beside it).
- Own checks: ``make skew`` FAIL (core_clk 121.4 ps at SS, 90.5 ps at FF;
  bus_clk and fab_clk pass), ``make slvt`` PASS (5.73%), ``make layers``
  PASS, ``make scan`` PASS, ``make reset-x`` PASS.
- ``make eco-views`` (the ECO from the base's final database, its views
  and read-back): PASS.
- ``signoff run signoff/ste_eco.toml``: ``SIGNOFF PASS ste_eco: 29 passed``
  (not applicable: lock, antenna, rebuilt, levels, faults).
- ``make disturb``: PASS, 650 of 67,001 standard cells touched (0.97%).
- ``make signoff`` exits 2, because the own skew check fails.

In the project (with the locked limits beside it):

- ``signoff run signoff/ste.toml -D build=build/r9f --record``: ``SIGNOFF
  PASS ste: 28 passed``.
- ``signoff run signoff/ste_eco.toml -D build=build/r9f -D
  eco=build/r9f_eco8 --record``: ``SIGNOFF PASS ste_eco: 29 passed``.
- ``signoff lock``: PASS.
- ``.ci/run`` on clean clones of 4c450a7 and 7bb6375 with an empty HOME:
  6 passed, 0 failed each (1,157 s and 880 s).

Not run: a top-level integration of the views; the timing views were read
back into OpenROAD, not used at a top. The DRC deck ran on the 79 of 392
windows that sign-off draws.


Open items
----------

- Own skew check (``signoff/pending``, ``clock_skew``): core_clk 121.4 ps at
  SS and 90.5 ps at FF over every sink, SRAM clock pins included, against
  80 ps. The core registers spread from -62.4 to +53.2 ps around their mean
  at SS, the SRAM clock pins sit 52.5 ps ahead on average against the aim
  of 30, and the latest sinks are kernel-buffer slice registers below
  their slice clock gates, which the tree builder does not cluster by
  place. Missed by six attempts (R6 214.2 ps to R9f 121.4 ps). The ECO
  keeps the base's tree.
- Margins left for the chip: hold +4.8 ps (base) and +4.0 ps (ECO) at FF;
  ECO setup +0.2 ps at SS, on a search-array path that the ECO's new route
  of every net moved.
- Every SRAM path figure rests on the typical-only SRAM view, derated 10%;
  power and IR drop are estimates on the workload activity.
- The ECO's fixes after routing (port buffer sizing, pin swaps, repeaters,
  a route of the changed nets among the kept wires with a retry on
  DRT-1231) have not run in a run of record: E9n had nothing to fix.
