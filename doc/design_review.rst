Kiwiberry-STE design review
===========================

Readers who had no part in the plan went through it with only the
requirements and the plan in hand, and each fault below was shown with a
worked case. R1 to R9 come from the first review and S1 to S3 from a second
one. Every fix is now part of the plan and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A point-table half went back to the loader when its last search ended.
       With ``res_tready`` low for about 1,500 cycles, the next tile in that
       half overwrote results not yet sent. A record also completes two points
       after its search, later than planned.
     - high
     - The half returns only after its last result beat has left, and the
       loader holds ``tile_tready`` low at the record phase until then. The
       sequencer keeps three raw displacements, and each tile is one open
       contour.
     - ``+test=backpressure``
   * - R2
     - At 15 lanes a 15 + 1 coarse split costs 276 cycles per point on
       average against a scaled limit of 260. The budget also left out about
       6 cycles of coarse drain.
     - medium
     - Below 16 lanes the coarse pass runs as two 8-lane sub-passes of
       23-pixel rows with one read each, about 237 cycles. The fine pass uses
       the lanes idle in the coarse pass. The budget counts the drain.
     - ``+test=workload``, ``+test=grid``, and the model's cycle table for
       12 to 16 lanes
   * - R3
     - A uniform kernel and window give equal scores. The first candidate
       (-8, -8) won, the fine fit divided by zero, and the point reported
       about -10 pixels and pulled its neighbours along.
     - medium
     - Ties resolve toward the window centre. A zero denominator gives a
       zero fraction and a no-texture flag, and flagged points are left out
       of regularization.
     - ``+test=flat``
   * - R4
     - A point at x = 12 with no prediction needs search pixels from column
       -4. Word -1 maps to bank 3 of the row above, so four lanes scored the
       wrong pixels and no flag was raised.
     - medium
     - The whole window is checked against the bands before the search. A
       failing point returns its prediction with an out-of-band flag. The
       valid range and tile overlap are specified.
     - ``+test=edges``
   * - R5
     - The fabric logic stays in reset for two edges after ``fab_rst_n``
       rises. A write in that window completed with OKAY from a reset-value
       ``ahb_hreadyout`` and was lost.
     - medium
     - The address-phase registers have no reset, and a transfer sampled in
       that window waits with ``ahb_hreadyout`` low until the logic leaves
       reset. Beamformer beats in the matching window after ``bus_rst_n``
       are specified as dropped.
     - ``+test=reset_fab``, ``+test=reset_bus``, ``+test=reset_core``
       (access in the first cycle after each reset)
   * - R6
     - A fabric reset cleared a configuration register about 80 ps after a
       ``fab_clk`` edge, inside the core's capture window for that data, so
       the core could take a mixed word. Status had the same hazard under a
       core reset.
     - medium
     - The held crossing data sits in a register without reset that loads
       only when a transfer starts. A reset drops the request and leaves the
       data alone.
     - ``+test=reset_all`` (reset released in each cycle of a transfer),
       sign-off crossing check
   * - R7
     - The north band held the kernel buffer, lane pipeline, row register and
       fine grid, about 2,860 um2 of flops and 5,000 um2 in all, 58 to 78%
       local density after growth. The south band had 6,700 um2 free for
       1,000 um2.
     - medium
     - The kernel buffer moved to the south band between the kernel pairs,
       and its selected row goes north through one register stage.
     - placement density map and utilization check
   * - R8
     - With the lanes and broadcast held to M2 to M5, a vertical cut through
       the north band crosses 500 to 630 long nets against about 890 M4
       tracks.
     - medium
     - M6 and M7 are allowed in the north band outside the corners kept for
       the ECO pins. M6 over the search row stays with the bus.
     - global-route overflow report
   * - R9
     - SRAM clocks 30 to 50 ps early plus a 30 ps register tree reach 80 ps
       of skew with no margin, and the plan did not say whether SRAM pins
       count.
     - medium
     - SRAM pins target 30 ps before the register mean, the register tree
       stays within 25 ps of its mean, and the skew script measures every
       sink, SRAM clock pins included.
     - skew script after the clock tree (planned)
   * - S1
     - The fine minimum is chosen over dx of the coarse minimum plus -2 to
       +2, but the x fit also reads the outer dx at plus or minus 3, where
       the score can be lower. With a true shift of +10 and scores 2000,
       1700, 1000 and 0 at dx 7 to 10, the coarse pass picks +7, the fine
       pass +9, and the fit moves it by -2.83 to an unflagged +6.17 that
       also enters both neighbours. With scores 2000, 1000 and 0 the
       denominator is zero and a textured point is flagged as having no
       texture.
     - high
     - When either x neighbour scores below the minimum, the x fraction is
       zero and ``edge_x`` is set, as for y.
     - ``+test=xfit``
   * - S2
     - A write address was accepted, then ``fab_rst_n`` fell in its data
       phase and the master, reset too, drove IDLE and dropped its write
       data. The pending write kept ``ahb_hreadyout`` low, so the IDLE was
       not sampled, and after reset the old write completed with stale
       ``ahb_hwdata`` into a freshly reset register. A random pending bit at
       power-up did the same at a random address, and ``ahb_hreadyout`` was
       low in reset.
     - medium
     - A transfer held in reset completes only if it was sampled on the
       first or second edge after ``fab_rst_n`` rises. Any other held
       transfer is dropped within two cycles, with ``ahb_hreadyout`` high
       again.
     - ``+test=reset_fab`` (write cut by reset), ``+test=reset_all``
       (random start)
   * - S3
     - After a configuration had crossed, a core reset alone returned the
       core's copy to its default while the register still read the host's
       value, and no new transfer started. Tiles then ran with the default
       and no error. A fabric reset alone did the reverse, and a core copy
       without reset was random at power-up.
     - high
     - The fabric side resends the whole configuration continuously. After
       a core reset the loader holds ``tile_tready`` low until a
       configuration has arrived.
     - ``+test=reset_core``, ``+test=reset_fab``, ``+test=config``,
       ``+test=reset_all``

The readings also recomputed the 16-lane budget (at most 237 cycles against
244), the 16-bit scores, the four-word fine fetch, the bank sizes, the search
row in its band, the SRAM read path (about 600 ps of 888, an estimate on the
typical-only SRAM view), the pass-through wires at 45% and 55%, the 7-cycle
turn, the chain lengths and the size of the ECO, and found them sound.
