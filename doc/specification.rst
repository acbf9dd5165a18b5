Specification
=============

Fulda-DDC is the mismatch-correcting digital down-converter behind a 9 GS/s RF-sampling
converter built from four time-interleaved sub-converters. Each sub-converter delivers
two 12-bit samples per 1.125 GHz cycle. The block removes the offset, gain and
timing-skew mismatch between the sub-converters, mixes the corrected stream to complex
baseband, decimates it by four and sends two complex 16-bit samples per cycle to the
JESD204C transmitter. A blind estimation loop keeps the corrections tracking, and the
calibration firmware can read a 1,024-cycle snapshot of the corrected samples over
AXI4-Lite. Eight samples enter and two complex samples leave in every cycle.

The block is built in ASAP7 as two levels. The lane partition ``ddc_lane`` is hardened
once and placed four times. The top ``fulda_ddc`` holds the four lanes, the exchange
networks, the alignment control, the estimator, the decimator, the snapshot with its
four ``fakeram_256x128`` SRAMs, the AXI4-Lite slave and the clock trunk. The ports,
formats and cycle rules are given in the Interface chapter.

Data path
---------

Each lane captures its sub-converter's words on ``clk_sub`` and passes them through a
16-word elastic buffer to ``clk_core``. The four lanes read the same word index in the
same cycle, so the eight samples of one read form eight consecutive samples of the
9 GS/s stream.

The write address of every buffer is the sample index modulo 16, so a common read
address aligns the lanes. A lane whose stream stops or whose ``clk_sub`` domain is
reset loses this tie until the four streams stop and restart together. The top records
the loss for every lane, enabled or not. A lane whose tie is lost is held as if
disabled and reported in STATUS, and the other lanes keep running.

A lane subtracts the offset, applies the gain with a 13 x 16 multiply and sends the
gain-corrected samples to the top. The top returns the samples of the other three
lanes in relative order, and the lane builds a window of three words of the stream
around its own two samples. The derivative filter is an antisymmetric FIR of TAPS taps
(5 as built, 5 to 13 accepted) with fixed coefficients, built from shift-and-add terms,
carry-save rows and a parallel-prefix adder (Computer Arithmetic, chapter 2). Its half
span of at most six samples never reaches beyond the previous and next word, so the
window always covers three words and the throughput does not depend on TAPS. The skew
correction subtracts the derivative scaled by the lane's skew estimate. The corrected
sample *y* is mixed to baseband with a 32-bit NCO and a quarter-wave sine table.

The filter output *d* holds a quarter of the derivative, and the skew product shifts
by 13 instead of 15 to restore the scale. At the scale of *x* a full-scale tone above
about 0.15 fs would exceed 16 bits at TAPS 5, and at 0.25 fs its clipped fundamental
would be 10% to 36% low with the sample phase (25% on average). The filter gain stays
below 2.7 at every TAPS, so a quarter scale keeps every tone up to fs/2 within 16 bits. An 18-bit *d* would also have kept it, but it needs a 16 x 18 skew
multiply whose 34-bit final adder has one prefix level more than the 32-bit adder of
the 16 x 16 multiply. The multiplier stages and the derivative filter are the lane's
critical paths (see SLVT share), so the quarter scale is built, which leaves the
filter's adder tree and the skew multiply unchanged. It drops the two low bits of *d*,
which adds at most \|skew\|·2\ :sup:`-14` LSB to the error of *p* (0.25 LSB at a skew
of 0.125 Ts).

Every lane has fourteen general multipliers: two for gain, two for skew, four for the
mixer, two for power and four for the neighbour correlations. They are pipelined over
two cycles, with the partial products reduced to two carry-save rows in the first and
added by a parallel-prefix adder in the second.

The lane also returns *y* to the top. The top assembles the 128-bit corrected vector
for the snapshot and sends each lane the corrected samples of its two stream
neighbours. The accumulators then sum, over an estimation burst, the mean, the power
and the correlation of *y* with each neighbour. The sums are held in carry-save form
and resolved on the ``acc_data`` read path. Both sides of every correlation are
skew-corrected, so the loop balances only when all lanes have equal residual timing.

Estimator loop
--------------

The estimator runs on its own gated clock in the top. After each burst it reads the
sixteen accumulator sums, compares each enabled lane with the mean of the enabled
lanes, and steps each lane's offset, gain and skew by a programmable step in the
direction that reduces the difference. For skew the measure is the left correlation
minus the right correlation. Because the lanes are compared only with each other, a
common offset, gain or delay cannot be observed, so every step has the mean step of the
lanes it adjusts removed. Otherwise a drift of one lane's analog offset or gain that
later reverses would leave a common error behind, and repeated drift would walk the
corrections into saturation. The mean offset and gain steps are rounded down, and the
remainder is taken as one more LSB from that many lanes, in turn from lane to lane over
the decisions, so the sum of each correction over the adjusted lanes stays exactly
constant. The new values reach all lanes with
one ``ctl_load`` pulse, so every lane changes its corrections on the same cycle.

While a lane is disabled, its own corrections and the gain and skew of its two stream
neighbours are frozen, because their power and correlations involve its zeroed
samples. Only one lane then has both neighbours enabled, and one lane cannot step
without moving the common level, so the gain and skew of every lane hold. Firmware
can stop the loop, read every correction and write its own. A decision is skipped when
the alignment was lost or a gap or error occurred between the earliest word of its sums
and its update, so a disturbed stream never steps the corrections. It is also skipped when the set of enabled lanes
changed between the earliest word of its sums and its update, because a lane enabled
in mid-burst would show about half its power and correlations.

``model/loop_study.py --taps 5`` runs the bit-accurate lane path and the decision rule
on a sum of 48 tones of random frequency from 0.02 fs to the derivative band edge and
random phase, 400 LSB rms (seed 1 of the study), sampled with time skews, at TAPS 5 as
built, bursts of
2\ :sup:`12` cycles and the reset step sizes. From raw skews of (+2, -2, +2, -2) ps
and of (0, 4, 0, 0) ps the spread of the residual timing falls below 0.5 ps at the
eighth and the ninth burst. The loop then cycles around the balance point by one step,
which is 64 LSB of skew or 0.22 ps per lane for a full set of four lanes. With lane 2
disabled the study shows the offsets of lanes 0, 1 and 3 still tracking, and the gain
and skew of every lane frozen. The study prints its figures when it is run,
and those figures are the reference for this paragraph.

Decimator
---------

The decimator filters the eight complex samples of a cycle with two half-band stages.
HB1 (11 taps) gives four complex samples per cycle and HB2 (27 taps) gives two. Each
half-band filter has a centre tap of one half and zero taps at every even, non-zero
distance from the centre, so only the odd taps need multipliers. The taps are
constants, and each product is built from shift-and-add terms in carry-save form. The
I and Q streams use the same taps. The output register is on the ungated
``clk_core``, so it holds zero while the decimator gate is closed, and ``out_valid``
is derived from the good-word flags of the twelve words that an output depends on.
From ``bb_data`` to ``out_data`` the top takes 16 cycles, two of them a fixed padding
stage.

Snapshot
--------

The snapshot writes the corrected vector of 1,024 consecutive cycles into the four
single-port SRAMs, 256 cycles to each, after an arm command and a trigger. The trigger
is either the arm itself or the first lane error while aligned. The write data is
pipelined from the corrected-vector network along the south band to the SRAMs in the
west block. Firmware reads the 1,024 x 128 bits as 4,096 words once the capture has
ended, and a read during a capture gets SLVERR, so the single port of each SRAM never
sees a read and a write together. The SRAMs and the snapshot control are clocked from
the snapshot gate, which is open during a capture and while a snapshot read is served.
Firmware reads of the snapshot therefore pass through ``clk_core`` and take about four
``clk_cfg`` cycles longer than register reads.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and entry
     - Relation
   * - ``clk_sub0`` to ``clk_sub3``
     - 1.125 GHz
     - sub-converter *K*, north edge above lane *K*
     - asynchronous to all others
   * - ``clk_core``
     - 1.125 GHz
     - clock generator, middle of the north edge
     - main clock
   * - ``clk_cfg``
     - 562.5 MHz
     - generator divide-by-two, beside ``clk_core``
     - synchronous to ``clk_core``, edge-aligned, paths timed

In the lane the clocks are ``clk_sub`` and ``clk_core``, and the SDC clock names equal
the port names. Paths between ``clk_cfg`` and ``clk_core`` are timed as single-cycle
paths of one core period. The asynchronous crossings are listed below. Each is bounded by a maximum delay of one
core period without clock latency, with its hold check removed.

- The elastic buffer's Gray write pointer and ``started`` flag, through a two-stage
  synchroniser.
- The elastic buffer's storage words. They are read straight into ``clk_core`` flops
  and used only where the synchronised pointer shows them written, so they are a
  crossing of their own. A clk_sub reset clears the words' valid bits at any time
  against ``clk_core``, so each valid bit is sampled by one flop (``read_valid``), from
  which both the zeroing of the word and ``sts_gap`` are derived.
- The in-reset states between ``clk_cfg`` and ``clk_core`` (``u_axi/u_core_state`` and
  ``u_registers/u_cfg_state``).
- The reset synchronisers (``u_core_reset/u_sync``, ``u_axi/u_reset`` and the lane's
  ``u_sub_reset``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - as above
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - every root at 200 MHz
     - ``test_mode`` = 1, ``scan_en`` = 1, every clock gate open

Clock gates and the trunk
-------------------------

.. list-table::
   :header-rows: 1

   * - Gate
     - Instance
     - Off when
   * - datapath
     - ``u_datapath_gate`` in each lane
     - lane disabled
   * - accumulator
     - ``u_accumulator_gate`` in each lane
     - between estimation bursts
   * - estimator
     - ``u_estimator_gate``
     - loop stopped, or between decisions
   * - decimator
     - ``u_decimator_gate``
     - output disabled
   * - snapshot
     - ``u_snapshot_gate``
     - no capture or snapshot read under way

The datapath gate stops the sample pipeline of a disabled lane, including the sine
lookup and the mixer multipliers. The NCO phase accumulator, the NCO start values and
the correction registers loaded by ``ctl_load`` stay on the ungated ``clk_core``, so the
NCO of every lane advances in every cycle and all lanes keep a common phase across a
disable. A disabled lane therefore also takes corrections and NCO loads.

Every gate is an ASAP7 ICG cell behind the ``ddc_clock_gate`` wrapper, whose test
enable is ``test_mode``. The enable of every gate is registered by a flop placed beside
the gate but clocked from an ungated branch balanced to the leaf level. The long enable
paths from across the block therefore end at a flop on the leaf clock, and only the
short local path meets the early clock at the gate. The estimator's burst decision
reaches the four accumulator gates through the same number of registers. A decision in
cycle *x* puts ``ctl_acc_run`` at all four lane pins in cycle *x*\ +2, and the first
gated accumulator edge ends cycle *x*\ +4, so the gates open on one cycle, four cycles
after the decision.

``clk_core`` is distributed by a trunk that is designed and placed by script. It drops
from the pin at the middle of the north edge on M7 to a root buffer in the south band,
and runs east and west along the band on M6 at three times the minimum width and twice
the minimum spacing (the deck forbids a width of an even multiple of the minimum on M4
to M7, so double width is not allowed). Taps feed each
lane's ``clk_core`` pin and the three top gates. The trunk is balanced so that the
clock pins of all eleven regional gates (two in each lane, three in the top) arrive
within 30 ps of each other. ``clk_cfg`` follows the same route to the west block.

Each SRAM clock pin is driven by a buffer of its own, taken from the snapshot tree one
level above the leaf buffers, so the SRAMs are clocked about 20 ps ahead of the
snapshot flops. Every SRAM input needs 50 ps of hold, and the earlier clock gives it
part of that without hold buffers, while the SRAM read paths gain the same time.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through
a two-stage synchroniser (``ddc_reset_sync``). Its two flops are the only flops with an
asynchronous reset. Every other flop that has a reset takes it synchronously, because
the ASAP7 scan flops have no asynchronous reset, and the datapath registers (the
multiplier product registers among them) have none. The core reset is synchronised once in the top (``u_core_reset``) and
sent to the lanes as ``ctl_rst`` through registers, and the top's own logic takes its
reset through a chain of equal length, so both levels leave reset on the same cycle.
While a domain is in reset every gate in it is open, so the flops behind the gate see
clock edges and take the reset. Gates that are off at rest close after the reset ends.

Commands and register accesses cross between ``clk_cfg`` and ``clk_core`` by toggle
handshakes. Each side exports its synchronised in-reset state to the other, and while
either side is seen in reset the receiver copies the incoming toggle into its history
bit. The toggles are reset as well. The request toggle on the ``clk_cfg`` side takes
its reset two ``clk_cfg`` cycles late, after the core already sees that side in reset,
and while either side is in reset the core's response is forced to SLVERR with data 0.
A reset of one side therefore neither replays a command nor applies a stale one. The AXI slave holds its ready outputs low for
registers in a domain that is in reset. The minimum reset lengths and the effect of each
reset alone are given in the Interface chapter.

Scan
----

Scan flops replace the plain flops in the layout flow, and the chains are stitched by
placement. Each chain holds one clock domain and at most 600 flops. A lane has ten
chains, chain 0 on ``clk_sub`` (439 flops) and chains 1 to 9 on ``clk_core`` (about 346
flops each), which pass to top ports 10\ *K* to 10\ *K*\ +9. The top adds chains 40 to
53 and 55 on ``clk_core`` (8,617 flops in all in run top-9, about 575 a chain) and chain
54 on ``clk_cfg``, so the top has 56 chains. Chain 55 was added after RTL freeze: with
the pipelined estimator, the 14 clk_core chains of run top-9 held 615 flops each
(``FLW-0065``), over the limit of 600. The ASAP7 scan flop has only an inverted output, so the data in a chain
is inverted from one flop to the next. No chain ends on the first stage of a
synchroniser.

Levels and ports
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Kind
     - Contents
   * - ``ddc_lane``
     - ``signoff/ddc_lane.toml``
     - hardened partition, M1 to M5
     - one lane
   * - ``fulda_ddc``
     - ``signoff/fulda_ddc.toml``, ``design.json``
     - top, M1 to M7
     - four lanes (``u_lane0`` to ``u_lane3``), exchange, alignment, estimator,
       decimator, snapshot (``u_snap_ram0`` to ``u_snap_ram3``), AXI slave, trunk

The lane has ``clk_sub``, ``rst_sub_n``, ``sub_data`` and ``sub_valid`` on its north
edge and every other port on its south edge, ordered by bus so that the top's wiring is
short. Every lane input on ``clk_core`` goes first into a flop, and every lane output
comes straight from a flop except ``xo_next`` and ``sts_gap``, which each pass one gate
(see Exchange reach). The top drives each
lane input from a flop placed below that lane and takes each lane output into a flop
placed below it.

Floorplan
---------

The block is a 6:1 strip between the sub-converter back ends on the north and the
JESD204C transmitter on the south. Its length is set by the west block and the four
lanes in a row, and its height by the lane row with its bands. The outline is
639.41 x 106.65 um, derived below.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Region
     - Place
     - Contents
   * - north band
     - 2 um along the north edge
     - input and clock port buffers
   * - west block
     - x = 0 to 135 um, full height
     - AXI slave and register file beside their west pins, four SRAMs in two facing
       pairs, snapshot control in the pairs' channels
   * - lanes 0 to 3
     - west to east from x = 135 um, 122.58 x 78.57 um each, 4 um channels
     - one ``ddc_lane`` each, lower edge at y = 24 um
   * - south band
     - under the lanes, 24 um
     - clock trunk and root buffer, exchange registers below each lane, alignment,
       estimator, decimator, output register

The SRAMs (16.72 x 84 um) are kept upright (R0 or MY) because their pins and supply
stripes are on M4 along one long edge. The SRAMs of a pair face each other with their
pin edges across a 12 um channel that holds their address, data and control logic.
The left SRAM of a pair is placed MY and the right one R0. The pairs sit side by side
on the lower core edge, behind a 10 um strip for the AXI slave along the west edge.
The lanes and SRAMs are fixed with a 1 um halo.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
   * - north, above lane *K*
     - ``clk_subK``, ``rst_subK_n``, ``subK_data``, ``subK_valid``
   * - north, middle
     - ``clk_core``, ``clk_cfg`` beside it, ``rst_core_n``
   * - south, middle
     - ``out_data``, ``out_valid``
   * - west
     - ``s_axi_*``, ``rst_cfg_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The exchange, corrected-vector and baseband buses run along the south band on M4 and
M6, with repeaters in the band and their register stages below each lane. The trunk's
M6 route along the band is reserved before placement, and the root buffer's site is
kept free of other cells.

Power grid
----------

The lane grid has M1 and M2 rails and M5 straps, with its supply pins on M5 where the top
joins it. The top grid runs up to M7 and has macro grids over the SRAMs, which connect
to their M4 supply stripes through M5 and M6 straps. Vias between M6 and M7 straps use
a cut pitch that keeps the V6 spacing rule.

Static IR drop is limited to 3% of the supply in total. Because the drops of the two
levels add, the budget is split into 1% inside a lane and 2% at the top. Each SRAM is
taken as 5 mW in the analysis. That figure is an estimate, since the SRAM has only a
typical timing and power view.

Derivation of sizes and margins
-------------------------------

The specification's size estimate is 26,000 cells per lane and 20,000 at the top. The
sizes below are derived from the first synthesis of each level (ORFS, ASAP7) instead.

Lane
~~~~

The first flat lane synthesis gave 34,371 cells at TAPS 9 and 32,258 cells at TAPS 5
(``runs/lane_synthesis_flat.rst``, ``runs/lane_taps5_outline.rst``). The fourteen
multipliers alone take about 26,000 cells, so no TAPS value reaches the estimate. TAPS 5
is the value nearest it and is built (``rtl/ddc_config.vh``). Its skew-correction band
is 0 to 0.275 fs at 5% derivative error, against 0.35, 0.39, 0.415 and 0.43 fs for
TAPS 7 to 13 (``model/gen_coefficients.py``, ``model/halfband_response.py``).

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Item
     - Basis
     - Value
   * - cell area at TAPS 5
     - synthesis
     - 4,140 um2
   * - core area
     - 4,140 x 1.2 / 0.54
     - 9,200 um2
   * - core, 104:66 shape
     - 2,230 sites of 0.054 um by 283 rows of 0.27 um
     - 120.42 x 76.41 um
   * - lane outline
     - core and a 1.08 um margin on each side
     - 122.58 x 78.57 um

The factor 1.2 is the growth through scan (a scan flop is 25% larger), the clock tree
and timing repair. The placement of the lane at this outline is recorded in
``runs/lane_taps5_outline.rst``.

Top
~~~

The first top synthesis (ORFS, ASAP7) gave about 44,300 cells without the lanes and
SRAMs, against the 20,000 estimate. Most of them are in the decimator, whose HB1 taps
have 14 non-zero CSD digits and HB2 taps 29.

The outline follows from the lane outline and the bands
(``flow/scripts/top_floorplan.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Item
     - Basis
     - Value (um)
   * - width
     - west block 135 + 4 x 122.58 + 3 channels of 4 + 1 + margin 1.08, on the site
       grid
     - 639.41
   * - core height
     - south band 24 - 1.08 + lane 78.57 + halo 1 + north band 2, in 387 rows
     - 104.49
   * - height
     - core height + 2 x 1.08
     - 106.65

These are the figures of the first plan. The outlines that are built now are derived
at the floorplan from the cell areas (see Outline at RTL freeze). The ratio is 6.0:1.
The SRAMs (84 um) fit below the core height, so the lane row and not the SRAM sets the
height. The top's own cells fill less than the 52% utilisation
target of the area outside the lanes, because the strip is sized by the lanes. The top
floorplan and placement run (``runs/top_placement.rst``) reports the measured figure.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

Both outlines were derived from the synthesised cell area up to RTL freeze and are
fixed at the figures below since then, because the outline goals of the limits leave
no room for a larger lane or one more row of the top: run lane-19's synthesis,
derived the same way, gave a lane of 120.80 x 77.76 um and a top of 391 rows
(646.38 x 107.73 um, 69,634 um2). The floorplan scripts still report the derivation
for the current synthesis and warn when it needs more than the fixed outline. The
lane's core holds its
routed cell area at the 54% target (``flow/scripts/lane_floorplan.tcl``). The routed
area is the synthesised area times the growth through scan, the clock tree, repair and
taps that run lane-13 measured, with 0.5% for the change in cell area between runs. The
core keeps the 104:66 shape of the lane's region in whole rows and sites. The top's
strip is 6:1, and its core outside the lanes and their 1 um halos holds the top's own
routed cells and the SRAMs at the 52% target (``flow/scripts/top_floorplan.tcl``). The
top's growth is that of run top-16, with 1% for change. The south band takes the rows
that this height needs beyond the lane row, and the west block the length beyond the
lanes and their channels. Both read the lane's size from its abstract.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Item
     - Basis
     - Value
   * - lane growth, synthesis to route
     - run lane-13, 4,266.1 to 4,810.2 um2
     - 1.128
   * - lane core at 54%
     - 4,266.1 um2 synthesised x 1.128 x 1.005 / 0.54
     - 8,952 um2
   * - lane core, 104:66 shape
     - 2,193 sites of 0.054 um by 280 rows of 0.27 um
     - 118.42 x 75.60 um
   * - lane outline
     - core and a 1.08 um margin on each side
     - 120.58 x 77.76 um (9,376.5 um2)
   * - top growth, synthesis to route
     - run top-16, 7,054.7 to 9,017.6 um2
     - 1.278
   * - top area outside the lanes and their halos, at 52%
     - (7,080.4 um2 synthesised x 1.278 + 5,617.9 um2 of SRAMs) x 1.01 / 0.52
     - 28,490 um2
   * - lanes with their halos
     - 4 x 122.58 x 79.76 um
     - 39,108 um2
   * - top outline, 6:1
     - 390 rows, the fewest whose strip holds both
     - 644.76 x 107.46 um (69,285.9 um2)
   * - west block, south band
     - the length and the rows beyond the lanes
     - 148.34 um, 25.38 um

The figures are those of the synthesis of run top-21 with run lane-15's abstract. The
outline goals of the specification's limits are 9,410 um2 for the lane and 69,320 um2
for the top. Each adds 1% to the area that the routed cells of runs lane-9 and top-16
need at the targets, so a lane at its full allowance still fits a top under its goal.
The lane's allowance here is 0.5%, because the changed RTL synthesised 0.7% larger
(4,266.1 against 4,236.4 um2), most of it a different mapping of the same logic, and
1% would have taken the lane to 9,472 um2. The routed lanes of runs lane-13 and lane-15
read 53.2% and 53.8% in ``scripts/check_utilisation.tcl``.

Before this derivation the outlines were fixed numbers: 122.58 x 78.57 um for the lane
(52.2% in run lane-9) and 647.51 x 108.00 um for the
top (51.98% in run top-16).

Clock budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item (SS corner)
     - Limit
     - Plan
   * - ``clk_core``, ``clk_cfg`` insertion
     - 595 ps
     - trunk 250 + regional tree 300 = 550
   * - skew, block-wide
     - 100 ps
     - 60
   * - skew, within a partition
     - 80 ps
     - 40
   * - regional gate clock pins
     - 30 ps
     - 20
   * - ``clk_sub`` insertion
     - 350 ps
     - 150
   * - ``clk_sub`` skew
     - 80 ps
     - 30

The trunk carries the clock from the north pin down about 80 um to the root buffer in
the south band, then about 260 um east to the tap of lane 3 and about 250 um west to
the snapshot gate and the west block. These are the longest clock runs in the block.
The regional tree of a lane starts at its south-edge pin and covers 122.58 x 78.57 um. The 45 ps
between the plan and the insertion limit is the margin for the trunk's wire load and
the corner.

Exchange reach
~~~~~~~~~~~~~~

A corrected sample leaves its lane's port register (stage 5), passes a top register
below the sending lane (stage 6) and a top register below the receiving lane (stage
7), and is taken into the receiving lane's window register (stage 8). It reaches every
lane three cycles after leaving its own, which meets the three-cycle requirement.

A wrapped relative slot 1 is slot 0 of the source's next word, which is still at
stage 4 when the current word is at stage 5. The lane therefore sends its stage-4 slot
0 on ``xo_next``, and the top takes it into a register of its own below the sending
lane and then into the register below the receiving lane. The wrapped slot passes two
top registers like every other slot and reaches the window register three cycles after
it leaves the lane. Every path that starts at a lane pin ends at a top register below
that lane, so the long wires between the lanes run from a top register to a top
register with the whole period. The corrected-vector network does the same with
``yo_next``, which comes straight from the stage-15 *y* register. That register is
zeroed by its own word flag, so ``yo_next`` is zero for an off word, and ``yo_data`` is
registered from it at stage 16. Nothing wraps from lane 3, so its next ports are left
open at the top. The corrected-vector network carries relative lanes 1 and 3, and
relative 3's slot 1 of a word is the left neighbour of the lane's slot 0 in the next
word, so the next ports of lanes 0 to 2 all carry samples that a lane uses.

The word flags (``word_on``) run on the datapath gate's clock with the samples. The
datapath gate of a lane that is disabled closes only after the last enabled word has
left the pipeline, so while it is closed every word flag is off and ``xo_data``,
``xo_next``, ``yo_data`` and ``yo_next`` all hold zero. During a core reset the gate is
open and the flags are cleared.

``xo_next`` passes one AND gate after its register. The stage-4 *x* register is the
product register of the gain multiplier, which has no clear, so an off word is zeroed
after it by the same ``word_on`` gate that feeds the ``xo_data`` register. Zeroing the
word at the multiplier input instead would clear *x* only after the multiplier's two
stages, so ``xo_next`` would not follow the next cycle's ``xo_data`` in the first
cycles of a core reset. The gate adds one cell level to the lane's 464 ps output path.

In the derived outline of run top-21 the lanes start at x = 148.34, 272.92, 397.51
and 522.09 um. In the placed top the longest exchange hop, from lane 0 to lane 3, is
about 324 um, and the path from the
register file in the west block to lane 3 is about 400 um. Both exceed the 300 um that
the plan allowed a top hop within one period. This is a known risk for the flow. The top placement run (``runs/top_placement.rst``) and the later stages check it.

Port budgets of the lane
~~~~~~~~~~~~~~~~~~~~~~~~

The lane is timed on its own with budgets at its pins, taken against its mean
``clk_core`` arrival and given as fractions of the period so that they follow it.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Ports
     - Budget outside the lane
     - Reason
   * - ``clk_core`` inputs (``ctl_*``, ``acc_sel``, ``xi_data``, ``yi_data``)
     - input delay 40% (355 ps), minimum 0
     - Driven from a top register placed below the lane, at most half a lane width
       from the pin, with the top's clock skew against the lane.
   * - ``clk_core`` outputs (``xo_data``, ``xo_next``, ``yo_data``, ``yo_next``,
       ``bb_data``, ``acc_data``, ``sts_*``)
     - output delay 45% (400 ps), minimum 0
     - Taken into a top register placed below the lane, at most half a lane width
       from the pin, with the top's clock skew against the lane.
   * - ``sub_data``, ``sub_valid``
     - input delay 40 to 375 ps against the lane's ``clk_sub`` pin
     - The block-level window of 60 to 355 ps, widened by 20 ps each way for the
       different port buffers of data and clock in the north band.

Both kinds of lane port path are single paths from a flop to a pin or from a pin to a
flop, with one gate on ``xo_next`` and one on ``sts_gap``. They cross at most the 122.58 um width of the
lane and keep 464 ps (outputs) and 509 ps (inputs) of the period after the 25 ps
uncertainty. The top's paths need most
of the period for wire. Hold across the boundary is repaired at the top, and the lane
is hold-clean with a zero outside delay.

SLVT share
~~~~~~~~~~

SLVT cells may make up at most 32% of the cells of each level. Synthesis maps with LVT,
RVT and SLVT, and the first threshold named (LVT) gives the flops and clock buffers.
The paths that need SLVT are the multiplier stages and the derivative filter's
carry-save tree. If the multipliers take about 40% of a lane's cells and half of those
are on near-critical paths, the share is about 20%, inside the limit. The share is
measured at each level after placement and after routing, and it is reported against
the limit in runs/.
