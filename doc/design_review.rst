Design review
=============

The first plan was reviewed against the requirements before any design work. The
reviewers had no part in the plan and worked concrete cases through it, in three
classes: ordinary operation, limits and mode changes, and budgets. Every finding below
was fixed in the plan before the RTL was written. Bench runs are runs of
``tb/fulda_ddc_tb.v`` with the named ``+test`` argument, started by
``tests/run_bench.sh`` (``--taps`` selects the filter length of the build). Model tests
are the functions of ``model/test_model.py``.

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
       of a wrapping source and takes its next-cycle sample from the source's next
       port, one cycle early.
     - ``+test=impulse`` at TAPS 5, 9 and 13. Model test
       ``test_sample_order_and_exchange``.
   * - R2
     - With 8 words and a ready threshold of 4, the synchroniser lag and the start path
       left 9 to 11 words in the buffer at the first read, so it overflowed at every
       start.
     - high
     - 16 words, ready on the first synchronised word, one common start address,
       seen occupancy 6 at the first read.
     - ``+test=startup``, with different ``clk_subK`` phases and drift, and the
       four-cycle ready rule.
   * - R3
     - The correlations multiplied skew-corrected samples by uncorrected neighbours.
       From raw skews of (+2, -2, +2, -2) ps the loop settled at corrections of
       (4, -4, 4, -4) ps and doubled the skew.
     - high
     - Lanes return *y* on ``yo_data`` and receive their neighbours' corrected *y* on
       ``yi_data``, so both sides of each correlation are corrected.
     - ``model/loop_study.py --taps 5`` from (+2, -2, +2, -2) and (0, 4, 0, 0) ps.
       Model test ``test_loop_sign``. ``+test=loop``.
   * - R4
     - Disabling lane 2 zeroed the correlations of lanes 1 and 3, whose skews then ran
       apart to saturation. With its read side gated, lane 2 also overflowed and
       dropped ``out_valid`` for every lane.
     - high (overflow), medium (skew drift)
     - The read side stays on the ungated clock, a disabled lane's errors are masked,
       its neighbours' gain and skew are frozen, and the enable applies per read word,
       so a disabled word is zero at every stage.
     - ``+test=disable``. ``model/loop_study.py --taps 5`` (lane 2 disabled). Model
       test ``test_estimator_rules``.
   * - R5
     - A rule that zeroed every odd tap also zeroed the centre tap of HB1, which gave
       full gain in the folding band.
     - medium
     - Centre tap one half, taps at an even non-zero distance from the centre zero.
     - ``model/halfband_response.py`` against the stated ripple and attenuation.
       Model test ``test_halfband_centre_and_folding_band``.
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
     - ``+test=reset_random``. The four-state reset simulation and the gate-level
       bench runs from random starts come with sign-off and are not run yet.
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
     - A 20% growth allowance, with the outline derived again at the first
       synthesis. The lane is 122.58 x 78.57 um and the top 639.41 x 106.65 um.
     - ``runs/lane_taps5_outline.rst`` and the top floorplan and placement run
       (``runs/top_placement.rst``), with ``scripts/check_floorplan.tcl`` at each
       level.
   * - R10
     - Enable flops clocked beside their gates, at about 255 ps, sat about 295 ps
       ahead of the leaves at 550 ps, against the 80 ps partition skew limit.
     - high
     - Enable flops are placed beside the gate but clocked from an ungated branch
       balanced to the leaf level.
     - The clock-tree run of the next flow stage, with its skew report and sign-off's
       clock checks. It is not run yet.
   * - R11
     - Two samples of -32,768 per cycle for 2\ :sup:`16` cycles give a power sum of
       2\ :sup:`47`, one more than a signed 48-bit register holds, so it wrapped.
     - medium
     - Symmetric saturation to ±32,767 at every 16-bit stage output.
     - ``+test=fullscale`` (negative full-scale input over the longest burst). Model
       tests ``test_full_scale_negative_dc`` and ``test_symmetric_saturation``.

The requirement that all four accumulator gates open on one cycle is covered by
``tests/acc_gate_tb.v`` (``tests/run_bench.sh --acc-gate``), which prints the first
gated clock edge of every lane in each burst and fails when they differ.

Review of the changes after the first synthesis
-----------------------------------------------

The first synthesis changed the filter length, the outlines, the scan chain count and
several cycle rules. These changes were reviewed in the same way, against the
requirements and the specification alone. The findings stand below with their state.
Rows marked open are not fixed in this revision and are listed as known weaknesses.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The wrapped relative slot (the next-cycle slot 0 of lane 0, seen by lane 3) has
       one top register, below the receiving lane, fed straight from lane 0's pins.
       Its wire runs up to about 500 um inside the 400 ps left after the lane's output
       budget, and a buffered wire at 0.735 ps/um misses that by about 80 ps.
     - high
     - Fixed in the RTL. Each lane sends its next slot 0 one cycle early on
       ``xo_next`` and ``yo_next``, and each network takes it into a register below
       the sending lane and then into the register below the receiving lane. The
       wrapped slot takes three cycles like the others, and every path from a lane pin
       ends at a top register below that lane. Runs top-13 to top-16 met the old path
       with a margin that depended on placement (+14.1 ps at SS after the ninth ECO
       pass of run top-16 moved five of its cells to SLVT). No layout of the changed
       RTL has been built yet; run top-21 is the first (``runs/flow_stages_outline.rst``).
     - ``tests/exchange_latency_tb.v`` (``make exchange-latency``). On
       ``+test=workload`` each of the 40 slots of both networks matches its source
       pin at one lag only, three cycles, and the next ports equal the next cycle's
       slot 0 through ``+test=disable``, ``+test=resets`` and ``+test=reset_random``.
       ``make exchange-latency-bad`` shows the check failing at four cycles on a copy
       with one register more. The check counts from the value at the lane's pins,
       so it cannot tell the new structure from the old one, whose wrapped slot also
       reached the window three cycles after the next cycle's value left the lane's
       stage-4 register; that every path from a lane pin ends below that lane is shown
       only by the netlist and the placement.
   * - C2
     - The derivative output saturates at 16 bits with the scale of x, so a
       full-scale tone above about 0.16 of the sample rate clips d. At 0.25 of the
       sample rate the fundamental of d is 25% low, against the 5% band rule.
     - high
     - Fixed. *d* is rounded at bit 14 instead of 12 (a quarter of the derivative)
       and the skew product shifts by 13 instead of 15 to an 18-bit *p*. The 16 x 16
       skew multiply and the filter's adder tree stay as they were, where an 18-bit
       *d* would have added a prefix level to the skew multiply on a critical path.
       The band table is unchanged.
     - Model test ``test_full_scale_tone_derivative`` (x at 32752, 0.25 of the sample
       rate, TAPS 5, 9 and 13: the skew product within 1 LSB of the unsaturated
       filter output and its fundamental within 1%). All eleven bench runs at TAPS 5,
       and ``+test=workload`` and ``+test=impulse`` at TAPS 9 and 13, against the
       regenerated cases. Lane run lane-8 (``runs/lane_derivative_scale.rst``).
   * - C3
     - TAPS 5 saves 2,113 cells (6%) and narrows the 5% skew band from 0.39 to 0.275
       of the sample rate. No tap count reaches the 26,000-cell estimate.
     - medium
     - Kept. The tap count is set by the size rule, the nearest value to the
       estimate, and the band loss is stated in the specification and the
       integration notes.
     - ``runs/lane_taps5_outline.rst``, ``model/halfband_response.py``.
   * - C4
     - For a disable shorter than 25 cycles the written rule closes the datapath gate
       at c+26 while on words are still in the pipeline.
     - medium
     - The RTL keeps the gate open while any enabled word is in flight (the gate
       enable is the enable, a change, or a running flush count), so only the
       wording was wrong. The interface now states that the gate closes at c+26 only
       when the lane stays disabled.
     - ``+test=disable``; a 10-cycle disable is to be added to it.
   * - C5
     - A lane enabled in the middle of a burst halves its power sum and its
       neighbours' correlations with it, so the estimator steps gain by 4 LSB and skew
       by up to 96 LSB (0.33 ps) on a partial burst.
     - low
     - Fixed. The estimator skips the decision when ``ctl_enable`` of any lane changes
       at the lane pins from cycle a-20, the earliest word that reaches the sums, to
       the update in b+63, so a written decision uses one lane set for its whole
       burst. The interface states the span under Estimator.
     - Model test ``test_lane_set_change_skips_decision``. ``+test=disable`` (check
       ``enable_in_burst``): lane 2 enabled and disabled in mid-burst, and enabled at
       a-21, a-20, b+63 and b+64.
   * - C6
     - At 44,300 top cells the top's own area is about 34% used, against the 52%
       target. Reaching 52% would shorten the strip to about 573 um (5.4:1), against
       the 6:1 outline.
     - low
     - Kept. The 6:1 outline wins, and the top utilisation is reported with this
       cause, as the plan foresaw.
     - ``runs/top_placement.rst``, ``scripts/check_floorplan.tcl``.
   * - D1
     - With f = 2\ :sup:`26` the phase turns by 1/8 per cycle. If the NCO stopped
       behind the datapath gate, a lane disabled for 8N+4 cycles would come back half
       a turn out of phase with the others, with no error.
     - high
     - Did not hold. The NCO, its start values and the corrections were already on
       the ungated clk_core, and only the sample pipeline, sine lookup and multipliers
       are gated. The common phase is now stated as a rule.
     - Model test ``test_common_nco_phase_across_disable``. ``+test=disable``, which
       closes the gate of lane 2 for 8N+4 cycles at a frequency whose step per cycle
       is not a whole turn (the traffic frequency is, so it cannot show this case).
   * - D2
     - Lane 2 is disabled and its stream stops, or ``rst_sub2_n`` is pulsed. Its ready
       fall was ignored because the lane was disabled, its stream restarted at address
       0, and once enabled it read words three cycles older than the other lanes,
       with no error and ``out_valid`` high.
     - high
     - The top records a lost tie for every lane, and for a lane that is not ready at
       a start. Such a lane is held as disabled and shown in STATUS.unaligned until a
       common stop and restart of the streams, while the other lanes keep running.
     - Model test ``test_lane_ties``. ``+test=disable``, with the stream of disabled
       lane 2 stopped and restarted alone, and with ``rst_sub2_n`` pulsed, each
       followed by an enable and a common restart.
   * - D3
     - The slave has issued a read of a core register and its request toggle has gone
       from 0 to 1. ``rst_core_n`` is asserted before the core acts. A core that copied
       the toggle into its history during the reset and left its acknowledge alone
       would never answer, and ``s_axi_rvalid`` would never rise.
     - high
     - Did not hold. During a reset the core copies the request toggle into its
       acknowledge as well as its history and forces its response to SLVERR with data
       0, so the waiting access completes with SLVERR. The slave also ends a waiting
       access with SLVERR once it sees the core in reset. The interface now states
       that such a write may or may not have taken effect.
     - ``+test=reset_random``: check ``read_across_core_reset`` (a minimum core reset
       starting in each cycle of a register read, with the request toggle at 0 and at
       1; none of 32 reads hangs) and the same sweep over register writes.
       ``+test=resets``.
   * - D4
     - Toggles cross on timed single-cycle paths and the reset state through a
       synchroniser. A reset that cleared a request toggle of 1 at the first clk_cfg
       edge would show the core a changed toggle before it saw the reset, and the core
       would execute a command that nobody sent. A core reset could give a false reply
       in the same way.
     - high
     - Did not hold. The request toggle takes its reset two clk_cfg cycles after the
       slave's synchronised reset, and the core sees the cfg side in reset at least two
       clk_core cycles before the cleared toggle reaches it, even when its synchroniser
       resolves a cycle late. The core never clears its acknowledge but copies the
       request toggle with the response forced to SLVERR, and no payload is reset. The
       minimum reset lengths already count this wait and are unchanged.
     - ``+test=reset_random``: checks ``command_across_cfg_reset`` and
       ``reply_across_core_reset`` (minimum cfg and core resets starting in each cycle
       of a register access, with the request toggle at 0 and at 1).
   * - D5
     - Each lane was compared with the mean of the enabled lanes and stepped by a fixed
       step, and only the skew steps had their mean removed. With a 1 LSB step, a rise
       of 8 LSB in the analog offset of lane 0, then of lane 1, then a return of both
       to 0 left every lane 4 LSB above the true level. Gain drifted in the same way,
       and repeated drift would walk both into saturation with no error.
     - high
     - The mean step of the adjusted lanes (enabled lanes for offset, U for gain) is
       removed from the offset and gain steps. It is rounded down, and the remainder
       is taken as one more LSB from that many lanes in turn, so each correction sums
       to the same value after every decision. With fewer than two adjusted lanes
       nothing moves, so the gain of every lane holds while a lane is disabled.
     - Model test ``test_common_offset_and_gain_hold`` (common error after the three
       phases 2, 4 and 4 LSB before the fix, 0 after, and the sum checked at every
       decision) and ``test_estimator_rules``. ``+test=loop`` compares six decisions of
       the RTL with the model and checks the sums, ``+test=disable`` checks them with
       lane 2 disabled. ``model/loop_study.py --taps 5``.
   * - D6
     - The snapshot is armed for the lane-error trigger while firmware still reads the
       previous capture. If the slave accepted a read because no capture was running,
       and a lane error started the capture before the SRAM read was done, the read
       would return wrong data with OKAY or the capture would lose a vector.
     - medium
     - Did not hold. Every snapshot read is served in clk_core, which refuses it with
       SLVERR from the arm on. The slave serves one transaction at a time, so an arm
       takes effect only after an accepted read has finished, and a lane error starts
       a capture only from the armed state. An assertion in ``ddc_snapshot`` now states
       that no capture write is launched or running while a read holds the SRAMs, and
       the interface states the armed-state and single-port rules.
     - ``+test=snapshot`` (an arm and a read presented together, a read accepted before
       an arm, and a lane error during back-to-back reads). The assertion is active in
       every bench run.

Review of the exchange change
-----------------------------

The fix of row C1 changed the lane's ports and the exchange networks, so it was
reviewed in the same way, by a reviewer who had no part in it and read only the
requirements and the specification. The reviewer worked the cycle count of every slot
of both networks for every lane, the stream order that each filter window and
neighbour correlation then sees, the early ports' values through disable, reset and
scan shift, the budgets of the new paths at both corners, the pin count of the lane's
south edge, the scan chain lengths and the throughput, and found them to hold. The
findings below are gaps in the specification. None needed an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The specification did not say on which clock the word flags run, nor when the
       datapath gate closes. Read that way, a lane disabled in cycle c froze its
       stage-4 word and flag once the gate closed, ``xo_next`` kept a stale sample, and
       lanes 2 and 3 filtered it as a neighbour for the whole disable.
     - medium
     - Did not hold. The gate closes only after the last enabled word has left the
       pipeline (``ddc_enable_sequence``), so every frozen flag is off and all four
       exchange outputs hold zero. The specification (Exchange reach) now says so.
     - ``make exchange-latency`` holds ``xo_next`` and ``yo_next`` to the next
       cycle's slot 0 of ``xo_data`` and ``yo_data`` through ``+test=disable``,
       ``resets`` and ``reset_random``. ``+test=disable`` checks the outputs with lane
       2 disabled.
   * - E2
     - The specification said that every lane output except ``xo_next`` comes straight
       from a flop, and gave neither the zeroing of ``yo_next`` nor the stage of
       ``yo_data``. An off word could then leave a nonzero ``yo_next`` that a
       neighbour's correlation multiplies.
     - low
     - Did not hold. The stage-15 *y* register is zeroed by its own word flag and
       ``yo_data`` is registered from it at stage 16. The specification now states
       both.
     - ``make exchange-latency`` (as E1).
   * - E3
     - Only lane 0's ``yo_next`` seemed to carry a used sample, which would leave
       32 top flops without a load.
     - low
     - Did not hold. Relative 3's slot 1 of each word is the lane's left neighbour of
       slot 0 in the next word, so the next ports of lanes 0 to 2 are all used in the
       corrected-vector network. The specification now says so.
     - ``make exchange-latency``: the 16 slots of that network each match their source
       at three cycles.
   * - E4
     - The Resets section said that every flop other than the synchronisers resets
       synchronously, while the exchange text relies on the multiplier's product
       register having no clear.
     - low
     - Wording fixed: only flops that have a reset take it synchronously, and the
       datapath registers have none.
     - none needed (text)
   * - E5
     - The specification gave the first plan's outline (639.41 x 106.65 um) and the
       built one (647.5 x 108.0 um) without saying which holds.
     - low
     - The outlines are now derived at the floorplan, and Outline at RTL freeze gives
       the derivation and the figures of runs lane-15 and top-21. The plan's table is
       marked as the first plan's.
     - ``flow/scripts/lane_floorplan.tcl``, ``flow/scripts/top_floorplan.tcl``
   * - E6
     - The lane utilisation of 51.3% given for the old outline did not follow from
       run lane-7's 4,687.7 um2 over its 9,201.3 um2 core (50.9%).
     - low
     - The paragraph was replaced by the derivation, which gives run lane-9's measured
       52.2% for the old outline.
     - ``scripts/check_utilisation.tcl``
