Global-route check of P4
========================

``make groute`` on the P4 placement routed 53,558 nets with no overflow::

   Layer  Resource  Demand   Usage
   M2     683254    259308   37.95%
   M3     924742    319721   34.57%
   M4     713474    229777   32.21%
   M5     794589    113999   14.35%
   M6     595072    134957   22.68%
   M7     673421     17592    2.61%
   Total 4384552   1075354   24.53%   overflow 0 / 0 / 0

So the north band, which R8 of the design review found short of M4
tracks, routes well with M6 and M7 open.

Timing at global route, still with ideal clocks and with no repair in this
stage, is worse than at placement::

   core_clk  slack -379.9 ps   tns -64.6 ns
   ld_sb_we/QN  fanout 15  slew 323 ps ... u_banks.u_search_h0_b0.u_macro/addr_in[0]

The worst paths start at the loader's search-bank write enable, which
selects the address of all eight search macros across the whole search row.
Placement's estimate gave it one weak driver, and with routed wires its
slew reaches 323 ps and then 538 ps after a NAND gate.

Not done yet: the write enable is to be copied per pair in the RTL (as the
read half select already is), and the flow is to repair design and timing
after global routing. Neither was run here, so the figure stands open.
Bus and fabric clocks keep +182 ps and +392 ps at global route.
