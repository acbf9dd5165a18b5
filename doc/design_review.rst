Design review
=============

The first plan was reviewed against the requirements before any design work. The
reviewers had no part in the plan and worked concrete cases through it, in three
classes: ordinary operation, limits and mode changes, and budgets. Every finding below
was fixed in the plan before the RTL was written. Bench runs are runs of
``tb/fulda_ddc_tb.v`` with the named ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 3 took lane 0's samples 8m-8 and 8m-4 as its right neighbours, where the
       true ones are 8m+4 (same cycle) and 8m+8 (next cycle). Lanes 1 to 3 filtered the
       wrong samples at every TAPS.
     - high
     - Relative lane order (lane *k* sees sample 8m+k+q+4s). The top swaps the slots
       of a wrapping source and passes its next-cycle sample through one register
       fewer.
     - ``+test=impulse`` at TAPS 9, and at TAPS 5 and 13 with the bench built for
       them. ``model/test_model.py`` (sample order and wrap).
   * - R2
     - With 8 words and a ready threshold of 4, the synchroniser lag and the start path
       left 9 to 11 words in the buffer at the first read, so it overflowed at every
       start.
     - high
     - 16 words, ready on the first synchronised word, one common start address,
       seen occupancy 6 at the first read.
     - ``+test=startup``, with different ``clk_subK`` phases and drift.
   * - R3
     - The correlations multiplied skew-corrected samples by uncorrected neighbours.
       From raw skews of (+2, -2, +2, -2) ps the loop settled at corrections of
       (4, -4, 4, -4) ps and doubled the skew.
     - high
     - Lanes return *y* on ``yo_data`` and receive their neighbours' corrected *y* on
       ``yi_data``, so both sides of each correlation are corrected.
     - ``model/loop_study.py`` from (+2, -2, +2, -2) and (0, 4, 0, 0) ps.
       ``model/test_model.py`` (loop sign). ``+test=loop``.
   * - R4
     - Disabling lane 2 zeroed the correlations of lanes 1 and 3, whose skews then ran
       apart to saturation. With its read side gated, lane 2 also overflowed and
       dropped ``out_valid`` for every lane.
     - high (overflow), medium (skew drift)
     - The read side stays on the ungated clock, a disabled lane's errors are masked,
       its neighbours' skew is frozen, and its outputs are zero for 24 cycles after it
       is enabled again.
     - ``+test=disable``. ``model/loop_study.py`` (disabled lane).
   * - R5
     - A rule that zeroed every odd tap also zeroed the centre tap of HB1, which gave
       full gain in the folding band.
     - medium
     - Centre tap one half, taps at an even non-zero distance from the centre zero.
     - ``model/halfband_response.py`` against the stated ripple and attenuation.
       ``model/test_model.py`` (centre tap).
   * - R6
     - After a ``rst_cfg_n`` pulse, a short valid gap on one lane, or one drift
       underflow, alignment waited for every valid input to be low for 16 cycles, which
       free-running converters never do, so the output stopped for good.
     - high
     - The write address is the sample index modulo 16. A realign restarts all read
       pointers at one address. Only a ``clk_sub`` reset or a stopped converter needs a
       stream restart, and a configuration reset never touches the sample path.
     - ``+test=gaps``: configuration reset in mid-traffic, a valid gap on one lane and
       a forced underflow, each with output recovery.
   * - R7
     - Flops behind a gate that is off at rest saw no clock edge during reset, so a
       load flop that powered up at 1 loaded random corrections in every cycle.
     - high
     - Every gate is open while its domain is in reset. The minimum reset lengths
       cover the enable flop, the gate and the ``ctl_rst`` chain with two spare cycles.
     - ``+test=reset_random``. Gate-level bench runs from random starts at sign-off.
       The four-state reset simulation.
   * - R8
     - A configuration reset alone cleared the request toggle and data, and the core
       applied the stale value (all lanes disabled). A core reset alone replayed a
       snapshot arm.
     - high
     - The receiver copies the incoming toggle into its history while either side is
       in reset. The slave stalls accesses to a domain in reset.
     - ``+test=resets`` (each reset alone after a configuration write and after an arm,
       with an access in the first cycle after it). ``+test=axi``.
   * - R9
     - A lane region of 102 x 62 um held 6,324 um2, against 6,644 um2 needed at 54%,
       and widening it overran the 540 um outline.
     - high
     - Lanes of 104 x 67 um, a 20 um south band and a 20% growth
       allowance, derived again at the first synthesis.
     - Floorplan and placement run, see runs/, with ``scripts/check_floorplan.tcl``
       at each level.
   * - R10
     - Enable flops clocked beside their gates, at about 255 ps, sat about 295 ps
       ahead of the leaves at 550 ps, against the 80 ps partition skew limit.
     - high
     - Enable flops are placed beside the gate but clocked from an ungated branch
       balanced to the leaf level.
     - Clock tree run, see runs/, with the skew report and sign-off's clock checks.
   * - R11
     - Two samples of -32,768 per cycle for 2\ :sup:`16` cycles give a power sum of
       2\ :sup:`47`, one more than a signed 48-bit register holds, so it wrapped.
     - medium
     - Symmetric saturation to ±32,767 at every 16-bit stage output.
     - ``+test=fullscale`` (negative full-scale input over the longest burst).
       ``model/test_model.py`` (48-bit power sum).

The requirement that all four accumulator gates open on one cycle is covered by
``tests/acc_gate_tb.v``, which prints the first gated clock edge of every lane in each
burst and fails when they differ.
