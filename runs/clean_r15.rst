Run R15: one clean ``make signoff`` that signs off the base
==========================================================

R15 is ``make signoff THREADS=8`` on a clean clone of commit 4619fd6 (the
flow of 4d6ee46; 4619fd6 adds records only), with an empty HOME and no
build folder, so that every stage ran in one command. It is the run that
R13 and R13b (``clean_r13.rst``) could not be: R13 stopped in the patch
route on the flaw that 4d6ee46 mends, and R13b finished R13's build
folder with the fix.

Stages
------

On 8 threads; from the clock-tree stage on, R16 (below) ran beside it on
8 more threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - R15
     - against R13 and R13b
   * - synthesis, floorplan, placement
     - 48 s, 61 s, 591 s
     - byte-equal databases
   * - clock tree
     - 1,024 s; ``DPL-0022 HPWL after 624055.6 u``
     - differs (R13: 624,055.3 u), see below
   * - global route with repair rounds
     - 8,718 s; setup -94.9 ps, hold -21.2 ps after the last repair, no overflow
     - byte-equal database
   * - detailed route, routed repair, new detailed route and swaps
     - 2,008 s, 493 s, 2,027 s
     - byte-equal databases
   * - patch, patch route, patch swaps
     - 344 s, 1,636 s, 207 s
     - same patch list and log lines; the databases differ in their byte
       order, their SPEF files are equal but for the date line
   * - clock trim, finish
     - 443 s; 189 swaps, spread 131.5 to 77.7 ps at SS, 94.4 to 76.6 ps at FF
     - final DEF and netlist equal to R13b's

The base sign-off ended at 15:42 UTC, 5 hours 22 minutes after the start.

The mirror tie that did not carry
---------------------------------

R15's clock-tree stage broke the tie of ``optimize_mirroring`` as the
second run of R12's stage had (``clean_r13.rst``): the two ``BUFx2``
balance buffers at x = 139.266 um were mirrored the other way round
(read from both databases)::

   R13: core_clk_balance_39515760 (139266 105840) R0, core_clk_balance_51615881 (139266 105300) MY
   R15: core_clk_balance_39515760 (139266 105840) MY, core_clk_balance_51615881 (139266 105300) R0

The global-route stage's repair moved both buffers (in R13's database they
stand at 139.968 um, in rows with orientations MX and R0), and its
legalisation set their orientation from their new rows, so R15's global
route database equals R13's byte for byte and every later stage followed.
The tie between R10's and R12's layouts (``clean_r13.rst``) did carry
into the global route; which cells it moved was not read.

Sign-off and own checks
-----------------------

``signoff run signoff/ste.toml -D build=build/ste`` inside ``make
signoff``::

   SIGNOFF PASS ste: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure of its ``report.json`` equals R13b's, but the RTL
simulation's time. ``lock`` is not applicable in a clone outside the
project's usual place, as in R13b's and R11b's clones; CI runs ``signoff
lock`` on the locked limits copied into the repository.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
   * - setup at SS; TT; FF
     - +2.0 ps (``u_banks.u_search_h1_b3.u_macro/rd_out[26]`` to
       ``u_search.row_low[122]/D``, an estimate on the typical-only SRAM
       view); +154.2 ps; +207.8 ps
   * - hold at FF; TT; SS, func and shift
     - +5.1 ps (kernel-buffer scan hop ``slice[50]/QN`` to ``slice[19]/SI``
       of ``g_buffer[0].g_row[6].g_part[1]``); +9.1 ps; +17.0 ps
       (``scan_in[9]`` to ``u_search.u_align.held[35]/SI``)
   * - clock-pin slew at TT
     - 47.7 ps, 0 of 11,863 pins over 60 ps
   * - port-register skew at SS: core, bus, fab
     - 28.2 ps (44.4), 15.0 ps (50), 2.8 ps (100)
   * - slew and capacitance
     - 0 pins over; worst slew 289.8 ps at SS (320); every port buffered
   * - IR drop
     - VDD 1.73%, VSS 1.74% (2.5)
   * - power; utilization
     - 152.0 mW on the workload at TT; 59.97% final (own layers check)
   * - routing, DRC, LVS
     - 0 violations, 0 opens, 0 shorts, no net above M7; deck on 79 of 392
       windows; LVS pass
   * - size
     - 47,901 synthesized cells (sign-off's count), 67,926 placed standard
       cells (own SLVT check)

Own checks inside the same ``make signoff``, in its log:

- skew: core_clk 77.7 ps at SS (447.7 to 525.4 ps over 11,488 sinks with
  the 14 SRAM clock pins) and 76.6 ps at FF, bus_clk 15.8 and 11.5 ps,
  fab_clk 4.2 and 4.7 ps, limit 80 ps: PASS;
- SLVT: 4,107 of 67,926 standard cells (6.05%), limit 25%: PASS;
- layers and floorplan: 52.99% at the floorplan, 59.97% final, every port
  on its side, macros as placed, no signal or clock wire or pin above M7,
  supplies on M8 and M9: PASS;
- scan shift through the routed netlist: chains 0 to 15 of 725 or 726
  flops, chain 16 of 259, 0 mismatches, 11,861 scan flops, 2 lock-up
  latches: PASS;
- four-state reset: 0 unknown samples: PASS;
- the views' read-back (abstract and parasitics): PASS.

``signoff/pending`` is empty. The ECO part of the same ``make signoff``
(ECO views, ECO sign-off, own disturbance check) ran on afterwards and was
stopped for lack of time five minutes in, while the ECO removed base hold
buffers; it is not a result, and the ECO revision of record stays E11b on
R11b. ``make signoff`` therefore did not reach its own end.

R16: the clock-tree stage without the mirror optimization
---------------------------------------------------------

R16 is ``make signoff THREADS=8`` on a clean clone of 4548fc5, which is
4619fd6 with ``optimize_mirroring`` taken out of ``flow/cts.tcl`` (not on
the main line), started 32 minutes after R15 beside it. Its placement
equals R15's, and its clock-tree database equals byte for byte the one
that R14 wrote twice from the same placement: the stage without that call
has now written the same database in three runs. Its global route equals
R14's (setup -94.6 ps, hold -38.4 ps, no overflow). Its patch chose 42
cells and routed with 0 violations and 0 antenna nets, and 6 threshold
swaps followed. It entered the clock trim with the core clock spread at
194.6 ps at SS and 125.2 ps at FF (420.8 to 615.5 ps and 255.5 to
380.7 ps), setup +0.1 ps and hold -0.2 ps on the trim's own timing,
against R15's 131.5 and 94.4 ps, +0.2 and +3.6 ps. It was stopped in the
trim for lack of time, so it has no sign-off. From where it stood, the
trim would have had to remove 115 ps of spread at SS where R15's removed
54 ps, so this layout is not a better candidate than R15's; repeatability
alone does not make the call's removal worth a new sign-off.
