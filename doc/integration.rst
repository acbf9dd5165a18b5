Integration
===========

Fulda-DDC is delivered as one hard macro, ``fulda_ddc``, in ASAP7. It holds four
instances of the lane partition ``ddc_lane``, four ``fakeram_256x128`` SRAMs and the top
logic, and it sits between the sub-converter back ends on its north edge and the
JESD204C transmitter on its south edge. The calibration firmware reaches it through an
AXI4-Lite slave on its west edge. The lanes are built with a 5-tap derivative filter,
which limits the skew correction to the band from 0 to 0.275 of the 9 GS/s sample rate.
The behaviour at the ports is specified in the Interface chapter.

No release run has been made yet. Each figure below names the run it comes from, and
none of these runs is the release run. Runs lane-20 and top-43, one build, are the
current levels: both pass ``signoff`` (27 and 29 checks), and the project's own trunk
report misses one target on the top (``clk_core`` skew across the block 111.7 ps
flat; ``runs/top_scan_hold_eco.rst``). Run top-16 is the last top signed off before each
lane sent its wrapped exchange slot a cycle early; figures below that name it predate
that change.

Outline, pins and layers
------------------------

The block is a 6:1 strip. Its length is set by the west block and the four lanes in a
row, and its height by the lane row with the south band under it. Both outlines are
fixed at their RTL-freeze figures (see the specification, Outline at RTL freeze), and
the floorplan warns when the synthesised cell area would ask for more.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Value
     - Run
   * - Top outline
     - 644.76 x 107.46 um (69,285.9 um2)
     - top-21
   * - Lane outline
     - 120.582 x 77.76 um (9,376.5 um2)
     - lane-16
   * - Lane origins
     - x = 148.34, 272.92, 397.51 and 522.09 um, with 4 um channels and a 1 um halo
     - top-21
   * - West block and south band
     - 148.34 um long, 25.38 um high
     - top-21
   * - Outline of the last signed-off top
     - 647.51 x 108.00 um, lanes of 122.58 x 78.57 um
     - top-16, lane-9

.. figure:: images/fulda_ddc_floorplan.png
   :width: 100%

   Floorplan of run top-21 with the ``clk_core`` trunk: the M7 drop from the pin to
   the root buffer, the M6 arms along the south band and the tap points, where the
   clock stage places the tap buffers and the regional gates. Drawn by
   ``make floorplan-picture`` from the floorplan database.

.. list-table::
   :header-rows: 1
   :widths: 18 22 34 26

   * - Level
     - Routing layers
     - Signal pins
     - Supply pins
   * - ``fulda_ddc``
     - M1 to M7
     - M5 on the north and south edges, M4 on the west edge
     - M7 straps
   * - ``ddc_lane``
     - M1 to M5
     - M5 (inside the block)
     - M5 straps

The abstract obstructs M1 to M7 over the block, so chip wiring crosses it on M8 and
M9 only. The east edge has no pins.

.. list-table:: Pins by side
   :header-rows: 1
   :widths: 18 58 24

   * - Side
     - Pins
     - Pins in the abstract of run top-16
   * - north, above lane *K*
     - ``clk_subK``, ``rst_subK_n``, ``subK_data``, ``subK_valid``
     - 4 x 27
   * - north, middle
     - ``rst_core_n``, ``clk_core``, ``clk_cfg``, west to east at a 1.2 um pitch, with
       ``clk_core`` at the middle of the edge
     - 3
   * - south, middle
     - ``out_data``, ``out_valid``, in a 32 um group
     - 65
   * - west
     - ``s_axi_*``, ``rst_cfg_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 229

The pins of sub-converter *K* form a 24 um group centred on lane *K*. Lane 1 lies
under the middle of the edge, so its group is placed just west of the clock pins,
still above lane 1. The west pins are spread by the pin placer, with the AXI4-Lite
ports at mid-height. The pin script places every group by these rules at any outline,
so the sides and counts above hold for the derived outline as well. The exact
positions are those of the delivered abstract. Every port that switches has a buffer
inside the block.

Power grid
----------

The block has one supply (``VDD``, ``VSS``) at the kit's nominal 0.70 V, with no
separate supply for the SRAMs. The top grid has M1 and M2 rails along the rows, M5
straps north to south at a 4.32 um pitch, M6 straps east to west at 8.64 um and M7
straps north to south at 10.8 um. The M7 straps are 0.544 um wide, alternate between
``VDD`` and ``VSS`` 5.4 um apart and run the full core height. They are the block's
supply pins (60 ``VDD`` and 61 ``VSS`` straps in the abstract of run top-16), and the
chip grid must connect to them from M8. Each lane has its own M1 and M2 rails and M5
straps, which the top's M6 straps join. The SRAMs' M4 supply bars are joined by M5
straps over each SRAM.

Static IR drop is limited to 3% of the supply in total. Because the drops of the two
levels add, 2% of it is given to the top and 1% to each lane. The analysis takes the
supply as ideal at the M7 pins and each SRAM as 5 mW. That figure is an estimate,
since the SRAM has only a typical timing and power view, so every figure of the top
that includes the SRAMs is an estimate as well.

.. list-table::
   :header-rows: 1
   :widths: 22 12 42 24

   * - Figure
     - Limit
     - Value
     - Run
   * - Static drop, top
     - 2%
     - 1.39% on ``VDD`` (9.75 mV), 1.53% on ``VSS`` (10.7 mV), estimate
     - top-16 sign-off
   * - Static drop, lane
     - 1%
     - 0.33% (2.3 mV)
     - lane-15 sign-off
   * - Power at TT, workload
     -
     - 160.9 mW with the lanes, of which 20 mW are the four SRAMs, estimate
     - top-16 sign-off

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 18 30 32

   * - Clock
     - Frequency
     - Source and entry
     - Relation
   * - ``clk_core``
     - 1.125 GHz (888.89 ps)
     - converter clock generator, middle of the north edge
     - main clock
   * - ``clk_cfg``
     - 562.5 MHz (1,777.78 ps)
     - the generator's divide-by-two, beside ``clk_core``
     - synchronous to ``clk_core``, edge-aligned, paths timed
   * - ``clk_sub0`` to ``clk_sub3``
     - 1.125 GHz (888.89 ps)
     - sub-converter *K*, north edge above lane *K*
     - asynchronous to every other clock

``clk_core`` and ``clk_cfg`` must come from the same generator. The rising edges of
``clk_cfg`` must coincide with every second rising edge of ``clk_core`` at the block
pins. Paths between the two are timed as single-cycle paths of one core period with
the edges taken as aligned, so any offset between them at the pins is taken from the
25 ps setup and 8 ps hold uncertainty.

Each ``clk_subK`` has the same source and frequency as ``clk_core``, but its phase may
drift slowly. The elastic buffer of each lane moves the samples into ``clk_core`` and
tolerates a drift of five cycles in one direction and six in the other from the last
alignment. Beyond that the lane reports an error and the block realigns itself, with
``out_valid`` low for 16 outputs. A drift common to the four lanes is taken up by the
realign. Every start sets the lowest-numbered enabled lane to level 6, and another
enabled lane whose words arrive *d* cycles earlier shows 6 + *d*, rounded up or down by
its clock phase, which must lie in 1 to 12. Every other enabled lane must therefore
stay no more than five cycles behind and no more than six cycles ahead of the
lowest-numbered enabled lane. From six cycles behind or seven ahead every start errs at
once, and ``out_valid`` stays low until the spread is back within these figures, a
common stream restart included. In between, the outcome depends on the clock phases.

``clk_core`` is carried from its pin by a trunk that drops on M7 to a root buffer in
the south band and runs east and west along the band on M6 to a tap for each lane and
the west block. ``clk_cfg`` follows the same route to the west block. The targets
below are the specification's, at SS with OCV. The measured figures are those of the
last signed-off top and of the current lane.

.. list-table::
   :header-rows: 1
   :widths: 30 12 32 26

   * - Target
     - Limit
     - ``fulda_ddc``, run top-16, flat
     - ``ddc_lane``, run lane-15 sign-off
   * - ``clk_core``, ``clk_cfg`` insertion
     - 595 ps
     - 530.7 ps to the latest ``clk_core`` sink
     - 229.8 ps mean arrival
   * - Skew, block-wide
     - 100 ps
     - 68.8 ps
     -
   * - Skew, within a partition
     - 80 ps
     - 56.8 ps in the top
     - 29.9 ps
   * - Regional gate clock pins
     - within 30 ps
     - 15.9 ps
     -
   * - ``clk_subK`` insertion
     - 350 ps
     - 130.7 to 140.4 ps
     - 118.4 ps mean arrival
   * - ``clk_subK`` skew
     - 80 ps
     - 4.0 ps
     -

Port timing
-----------

The views and the constraints assume the port timing below in the functional mode.
Every clock carries 25 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 20 20

   * - Ports
     - Clock
     - Reference
     - Setup
     - Hold
   * - ``subK_data``, ``subK_valid``
     - ``clk_subK``
     - clock at the pins
     - stable no later than 355 ps after the edge
     - changing no earlier than 60 ps after the edge
   * - ``out_data``, ``out_valid``
     - ``clk_core``
     - mean arrival at the port registers
     - output delay 400 ps
     - held 30 ps (minimum output delay -30 ps)
   * - ``s_axi_*`` inputs
     - ``clk_cfg``
     - mean arrival at the port registers
     - input delay 890 ps
     - minimum input delay 0
   * - ``s_axi_*`` outputs
     - ``clk_cfg``
     - mean arrival at the port registers
     - output delay 890 ps
     - minimum output delay 0
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_subK_n``
     - none
     - asynchronous
     - at most 888.89 ps to the synchroniser
     - not checked
   * - ``scan_in``, ``scan_out``
     - none
     - bound only
     - at most 1,777.78 ps
     - not checked
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     -
     -

The budgets of ``clk_core`` and ``clk_cfg`` count from the mean clock arrival at the
block's own port registers, and the written constraints name the register clock pin
nearest that mean as the reference. They therefore hold when the chip's clock tree
balances the block's insertion against the clocks of the transmitter and the AXI4-Lite
master. In run top-16 the mean arrival at the port registers at SS was 460.7 ps for
``clk_core`` and 462.0 ps for ``clk_cfg``. In the functional mode ``scan_in`` is held and ``scan_out`` carries
no defined value, so both are only bounded.

The constraints drive every input with a ``BUFx4_ASAP7_75t_R``, load every output with
10 fF and limit every pin to a 320 ps transition. Cells and nets are derated by 5%
early and late, and the SRAM by 10%, since its one timing view is read at every
corner. The only timing exceptions are the bounds on the asynchronous crossings and
the reset and scan ports, each with its reason in the constraint file.

The sub-converters must also keep the following rules on their streams:

- The four sub-converters raise valid on the same sample index, when starting and
  after every stop.
- A gap in valid of at most 15 cycles is allowed. Its words are read as zero and the
  outputs that depend on them have ``out_valid`` low.
- A sub-converter that stops holds valid low for at least 32 cycles. All four stop and
  restart together.

The transmitter captures ``out_data`` and ``out_valid`` on ``clk_core``. The block
delivers two complex samples every cycle and marks each pair with ``out_valid``. The
AXI4-Lite slave serves one transaction at a time, so a master with several outstanding
requests waits.

Scan
----

The block has a functional mode and a scan shift mode. In shift mode ``test_mode`` and
``scan_en`` are held at 1, every clock root runs at 200 MHz (5,000 ps) and every clock
gate is open. The tester drives ``scan_in`` and samples ``scan_out`` with 2,500 ps of
input and output delay, half the shift period, against the clock of the chain. In the
functional mode both test pins are held at 0. The block has no capture-mode
constraints.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Top chains
     - Clock
     - Flops
   * - 10\ *K*
     - ``clk_subK``
     - chain 0 of lane *K*
   * - 10\ *K*\ +1 to 10\ *K*\ +9
     - ``clk_core``
     - chains 1 to 9 of lane *K*
   * - 40 to 53, 55
     - ``clk_core``
     - top
   * - 54
     - ``clk_cfg``
     - top

*K* stands for 0 to 3, so chains 0 to 39 pass through the lanes and the top has 56
chains. Top port ``scan_in[10K+j]`` feeds ``scan_in[j]`` of lane *K*, and that lane's
``scan_out[j]`` drives ``scan_out[10K+j]``. Each chain holds the flops of one clock
domain, at most 600, and no chain ends on the first stage of a synchroniser. The
chains are stitched at placement in the order of the flops' positions, so their
lengths and order belong to one build and are read from its netlist. The ASAP7 scan
flop has only an inverted output, so the data is inverted from one flop to the next.

Resets
------

All resets are active low. Each is asserted asynchronously and released through a
two-stage synchroniser. Each must be applied with every clock running, because the
flops take their resets synchronously, and the clock gates open during a reset so that
the flops behind them see clock edges.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_subK_n``
     - ``clk_subK`` side of lane *K*
     - 16 ``clk_subK`` cycles
   * - ``rst_core_n``
     - ``clk_core`` logic of both levels
     - 16 ``clk_core`` cycles
   * - ``rst_cfg_n``
     - AXI4-Lite slave on ``clk_cfg``
     - 8 ``clk_cfg`` cycles

The resets may be released in any order. At power-up all resets are asserted together,
and the sub-converters start their valid streams only after every ``rst_subK_n`` has
been released. After a reset of any ``clk_subK`` domain, the four streams must stop
together for at least 32 cycles and restart on one sample index before the output
becomes valid again. A ``clk_subK`` reset that starts and ends while the core is in
reset is not seen by the alignment control, and the streams must then be restarted
together as well.

A reset of the slave abandons a transaction under way, so the AXI4-Lite master must
be reset with ``rst_cfg_n``. An access accepted in the first 7 ``clk_core`` cycles
after ``rst_core_n`` falls, before the slave sees the reset, completes with SLVERR,
and a read returns 0. The snapshot SRAMs are not reset, and their contents are
undefined until the first capture. The effect of each reset alone is given in the
Interface chapter under Resets.

Views and corners
-----------------

``make handoff HANDOFF_RUN=name`` collects the views of both levels into
``build/handoff``. It first brings the final and view targets of both levels up to date,
then copies their files and writes ``MANIFEST``. The run name is required and should
be the name under which the building run is recorded. ``MANIFEST`` gives the run, the
commit and whether the checkout had local changes, the stage inputs that differ from
the checkout, the source of each file, the size and pin sides of the abstract, the
corner of each Liberty view and the SHA-256 checksum of every file, so that
``sha256sum -c MANIFEST`` checks the folder. ``HANDOFF_DIR`` moves the folder, and
``HANDOFF_BUILD`` takes the views of another build folder as they stand, without
building anything.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - File
     - Notes
   * - Layout
     - ``fulda_ddc.gds``
     - Lanes merged in. The SRAM cell ``fakeram_256x128`` is empty, since the kit has
       no layout for it, and is merged at the chip level.
   * - Abstract
     - ``fulda_ddc.lef``
     - Signal pins on the north, south and west edges, supply pins on M7, obstructions
       on M1 to M7.
   * - Timing
     - ``fulda_ddc_slow.lib``, ``fulda_ddc_typical.lib``, ``fulda_ddc_fast.lib``
     - One view per corner (table below), functional mode.
   * - Netlist
     - ``fulda_ddc.v``
     - Four ``ddc_lane`` and four ``fakeram_256x128`` instances.
   * - Parasitics
     - ``fulda_ddc_slow.spef``, ``fulda_ddc_typical.spef``, ``fulda_ddc_fast.spef``
     - Copies of one extraction, because ASAP7 has one set of extraction rules.
   * - Constraints
     - ``fulda_ddc.func.sdc``, ``fulda_ddc.shift.sdc``
     - Functional and scan shift modes, written from the routed top with propagated
       clocks. They read no other file.
   * - Lane
     - ``ddc_lane.lef``, ``ddc_lane.v``, ``ddc_lane_slow.lib`` and ``ddc_lane_slow.spef``
       with their typical and fast twins
     - The lane views that the top was built with. The lane's layout is in
       ``fulda_ddc.gds``.
   * - Floorplan
     - ``fulda_ddc_floorplan.png``
     - Drawn like the floorplan figure above, from the build that holds the views.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Corner
     - Supply
     - Temperature
     - Use
   * - SS (slow)
     - 0.63 V
     - 100 C
     - worst setup
   * - TT (typical)
     - 0.70 V
     - 25 C
     - power
   * - FF (fast)
     - 0.77 V
     - 0 C
     - worst hold

Sign-off times both modes at all three corners.

The standard cells and the SRAM's abstract and single typical timing view come from
the ASAP7 kit and are not in the folder. The hand-off fails, and writes no manifest,
when a file is missing, when ``fulda_ddc.gds`` holds no lane layout of the lane
abstract's size, when the abstract lacks an obstruction on one of M1 to M7, or when a
view was written from a database, SPEF or lane view that has changed since.

Each Liberty view is written in a session with one corner loaded, so its
clock-to-output arcs belong to that corner alone. The views are written without an
input driving cell, and the integrator's own driver is added at the chip level. They
model the functional mode, so ``scan_en`` and ``test_mode`` have no arcs. Every pin has
a 320 ps slew limit, as in the cell libraries. The fast view serves hold, and its
clock-to-output arcs are moved to the earliest arrival at each port. ``scan_out`` has
no hold check in the functional mode and keeps the latest arrival.

Margin on paths timed through the lanes' views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's view folds the lane's clock insertion and its port path into single arcs, at
a fixed input slew and without the 5% derate. The project's flat timing of both levels
therefore reads paths across a lane boundary 13 to 40 ps worse than the top does with
the lanes' views (runs top-15 and top-16). The top's flow adds 40 ps of setup
uncertainty at the lanes' clock pins and a 10% late derate on the lanes' arcs from
placement to the ECO, so that repair leaves that gap. Sign-off reads the SDC alone,
without these margins, and the delivered constraints do not hold them.

The block's own views fold its insertion (530.7 ps to the latest ``clk_core`` sink in
run top-16) in the same way. Paths into and out of the block should keep about 40 ps
of setup margin at the chip level, or be timed flat from the netlists and SPEF of both
levels.

Not signed off or not checked
-----------------------------

The design is not signed off: ``signoff/pending`` has a row. Runs lane-20 and top-43
give SIGNOFF PASS at both levels (27 and 29 checks, at ``6d39e01``), and the project's
own checks ran on that build and miss one target.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State and reason
   * - Pending
     - ``signoff/pending`` lists the target that the own checks miss on run top-43:
       the ``clk_core`` skew across the block (111.7 ps flat at SS against 100 ps,
       between the top's latest register and lane 2's earliest).
   * - SRAM
     - The Liberty is typical-only, so the SRAM's timing is derated by 10% at every
       corner and the power and IR drop that include it are estimates. It has no
       layout, so DRC and LVS take it as a black box with its abstract's pins.
   * - LVS
     - ASAP7 has no LVS deck. The sign-off traces the layout's metal and vias to the
       cells' pins and extracts no device, and the top traces the lanes to their
       pins only.
   * - DRC
     - The deck ran on 143 of the die's 715 windows in run top-43. Markers of the 17
       rules that stock ASAP7 blocks also break are not judged.
   * - Antennas
     - Not checked, because the kit has no antenna rules.
   * - Equivalence
     - Proved in the functional mode only. The chains are checked by the shift
       simulation.
   * - Crossings
     - Checked for structure. Gray coding, pulse widths and data stability are left
       to the testbench, and the top's check does not see the crossings inside the
       lanes, which the lane's own check covers.
   * - Power
     - The activity comes from a simulation without cell delays, so glitch power is
       left out.
   * - Capture mode
     - Not constrained or timed. The views have no arcs for the test pins.
   * - Own checks
     - Flat timing, the trunk report, the shift simulation of every chain (66 of 66
       passed), the four-state reset check, utilisation and SLVT share ran on runs
       lane-20 and top-43 (``make checks``), and the accumulator gate test on their
       routed netlists (``make acc-gate-netlist``, 31 bursts).
