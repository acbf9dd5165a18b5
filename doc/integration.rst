Integration
===========

Fulda-DDC is delivered as one hard macro, ``fulda_ddc``, in ASAP7 with routing on M1
to M7. It sits as a 639.41 x 106.65 um strip between the sub-converter back ends on its north
edge and the JESD204C transmitter on its south edge, and the calibration firmware
reaches it through an AXI4-Lite slave on its west edge. This chapter lists what the
chip integrator receives and what the block expects from its surroundings. The port
behaviour is specified in the Interface chapter.

Views
-----

``make handoff HANDOFF_RUN=top-21`` collects the views of both levels into
``build/handoff``. It depends on the flow's own targets, so a missing or out-of-date
view is built by its stage first, and the hand-off itself builds no stage. The run
name is required. ``MANIFEST`` in the folder gives the run, the commit and whether the
checkout had local changes, the source of each file, the stage inputs that differ
from the checkout, and the SHA-256 checksum of every file, so that
``sha256sum -c MANIFEST`` checks the folder. ``HANDOFF_DIR`` moves the folder, and
``HANDOFF_BUILD`` takes the views of another build folder as they stand, without
building anything.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - File
     - Notes
   * - Layout
     - ``fulda_ddc.gds``
     - Lanes merged in. The SRAM cell ``fakeram_256x128`` is empty, since the kit has
       no layout for it.
   * - Abstract
     - ``fulda_ddc.lef``
     - Signal pins on the north, south and west edges, supply pins on M7, obstructions
       on M1 to M7.
   * - Timing
     - ``fulda_ddc_slow.lib``, ``fulda_ddc_typical.lib``, ``fulda_ddc_fast.lib``
     - SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C.
   * - Netlist
     - ``fulda_ddc.v``
     - Four ``ddc_lane`` and four ``fakeram_256x128`` instances.
   * - Parasitics
     - ``fulda_ddc_slow.spef``, ``fulda_ddc_typical.spef``, ``fulda_ddc_fast.spef``
     - Copies of the one extraction, because ASAP7 has one set of extraction rules.
   * - Constraints
     - ``fulda_ddc.func.sdc``, ``fulda_ddc.shift.sdc``
     - Functional and scan shift modes, as written from the routed top. They read no
       other file.
   * - Lane
     - ``ddc_lane.lef``, ``ddc_lane.v``, ``ddc_lane_slow.lib`` and ``ddc_lane_slow.spef``
       with their typical and fast twins
     - The lane views that the top was built with. Its layout is in ``fulda_ddc.gds``.
   * - Floorplan
     - ``fulda_ddc_floorplan.png``
     - The figure below, drawn from the same build.

The standard cells and the SRAM's abstract and single typical timing view come from
the ASAP7 kit and are not in the folder. The hand-off fails, and writes no manifest,
when a file is missing, when ``fulda_ddc.gds`` holds no lane layout of the lane
abstract's size (the top's GDS merges the lane only if the lane was routed when the
GDS was written), when the abstract lacks an obstruction on one of M1 to M7, or when
a view was written from a database, SPEF or lane view that has changed since.

.. figure:: images/fulda_ddc_floorplan.png
   :width: 100%

   Floorplan of run top-21 with the ``clk_core`` trunk: the M7 drop from the pin to
   the root buffer, the M6 arms along the south band and the tap points, where the
   clock stage places the tap buffers and the regional gates. Drawn by
   ``make floorplan-picture`` from ``build/fulda_ddc/1_floorplan.odb``.

Each Liberty view is written in a session with one corner loaded, so its
clock-to-output arcs belong to that corner alone. The views are written without an
input driving cell, and the integrator's own driver is added at the chip level.
They model the functional mode, so ``scan_en`` and ``test_mode`` have no arcs. Every
pin has a 320 ps slew limit, as in the cell libraries. The fast view serves hold, and
its clock-to-output arcs are moved to the earliest arrival at each port. ``scan_out``
has no hold check in the functional mode and keeps the latest arrival.

A view holds the block's clock insertion and its port paths in single arcs, without the
5% derate that the chip's timing applies inside them. The lanes' views inside this
block read paths across the lane boundary 13 to 40 ps better than flat timing of both
levels did (run top-16, ``runs/top_trunk_area_eco.rst``), and the block's own views
fold its insertion of about 530 ps the same way. Paths into and out of the block
should keep about 40 ps of setup margin at the chip level, or be timed flat from the
netlists and SPEF above.

Pins
----

Pins are grouped by edge as given in the specification under Floorplan. The pins of
sub-converter *K* lie above lane *K*, whose region starts at x = 135, 261.58, 388.16
and 514.74 um for *K* = 0 to 3 and is 122.58 um wide. ``clk_core``, ``clk_cfg`` and ``rst_core_n``
are at the middle of the north edge, and ``out_data`` and ``out_valid`` at the middle of
the south edge. Every port that switches has a buffer inside the block.

Clocks
------

``clk_core`` and ``clk_cfg`` must come from the same generator. ``clk_cfg`` is its
divide-by-two, and its rising edges must coincide with every second rising edge of
``clk_core`` at the block pins. The paths between the two are timed as single-cycle
paths with the edges taken as aligned, so an offset between them at the pins is taken
from the 25 ps setup uncertainty and the 8 ps hold uncertainty.

Each ``clk_subK`` must have the same frequency as ``clk_core`` (same source). Its phase
may drift slowly. The elastic buffer tolerates a drift of five cycles in one direction
and six in the other, counted from the last alignment. Beyond that the lane reports an
error and the block realigns itself, with ``out_valid`` low for 16 outputs.

Resets
------

All resets are active low and asynchronous, and each must be applied with every clock
running. The minimum lengths are 16 cycles of its own clock for ``rst_subK_n`` and
``rst_core_n`` and 8 ``clk_cfg`` cycles for ``rst_cfg_n``. The resets may be released
in any order. The effect of each reset alone is given in the Interface chapter.

At power-up all resets are asserted together. The sub-converters must then start their
valid streams after every ``rst_subK_n`` has been released.

Sub-converter requirements
--------------------------

- ``subK_data`` and ``subK_valid`` change no earlier than 60 ps and are stable no later
  than 355 ps after the rising edge of ``clk_subK`` at the block pins.
- The four sub-converters raise valid on the same sample index, when starting and after
  every stop.
- A gap in valid of at most 15 cycles is allowed. Its words are read as zero and the
  outputs that depend on them have ``out_valid`` low.
- A sub-converter that stops holds valid low for at least 32 cycles. All four stop and
  restart together.
- After a reset of any ``clk_subK`` domain, the four streams must stop together for at
  least 32 cycles and restart on one sample index before the output becomes valid again.

Transmitter and firmware
------------------------

The transmitter captures ``out_data`` and ``out_valid`` on ``clk_core``. They are
valid 400 ps before the next rising edge and held 30 ps after it. The block delivers
two complex samples every cycle and marks each pair with ``out_valid``.

The AXI4-Lite master must present its inputs within 890 ps of a ``clk_cfg`` edge and
receives the outputs 890 ps before the next edge. The slave serves one transaction at a
time, so a master with several outstanding requests waits. A reset of the slave
(``rst_cfg_n``) abandons a transaction under way, so the master must be reset with it.

Scan
----

The block has a functional mode and a scan shift mode. In shift mode ``test_mode`` and
``scan_en`` are held at 1, every clock root runs at 200 MHz and every clock gate is
open. The 56 chains and their clocks are listed in the Interface chapter under Scan.
The tester drives ``scan_in`` and samples ``scan_out`` with 2,500 ps of input and
output delay against the chain's clock. The block has no capture-mode constraints, and
the ASAP7 scan flop inverts the data from one flop to the next.

Supply
------

The block has one supply (``VDD``, ``VSS``) at the kit's nominal 0.70 V. The top grid
ends in straps on M7, which the chip grid must feed from above. Static IR drop is
limited to 3% in total, 2% of it at the top and 1% inside each lane. The analysis takes
each SRAM as 5 mW, an estimate.

Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Functional mode
     - Shift mode
   * - ``clk_core``
     - 888.89 ps
     - 5,000 ps
   * - ``clk_cfg``
     - 1,777.78 ps, edge-aligned with ``clk_core``
     - 5,000 ps
   * - ``clk_sub0`` to ``clk_sub3``
     - 888.89 ps, asynchronous
     - 5,000 ps
   * - Uncertainty
     - setup 25 ps, hold 8 ps
     - setup 25 ps, hold 8 ps
   * - Derates
     - 5% early and late on cells and nets, 10% on the SRAM
     - same
   * - Samples
     - 60 to 355 ps after ``clk_subK`` at the pins
     - not timed
   * - Output
     - 400 ps output delay, -30 ps minimum, on ``clk_core``
     - not timed
   * - AXI4-Lite
     - 890 ps input and output delay on ``clk_cfg``
     - not timed
   * - Scan ports
     - not used
     - 2,500 ps against the chain's clock
   * - Case analysis
     - none
     - ``test_mode`` = 1, ``scan_en`` = 1

The port budgets count from the mean clock arrival at the block's registers, except the
sample inputs, which count from the clock at the pins. The only timing exceptions are
the bounds on the asynchronous crossings (one core period, hold removed), each with its
reason in the constraint file.

Known limits
------------

- The SRAMs have only a typical timing and power view, so their timing is derated by
  10% at every corner and figures that depend on them are estimates.
- The snapshot SRAMs are not reset. Their contents are undefined until the first
  capture.
- A ``clk_subK`` reset, or a sub-converter that stops alone, breaks the tie between
  buffer address and sample index in that lane. The output stays invalid until the four
  streams stop and restart together.
- A ``clk_subK`` reset that starts and ends while the core is in reset is not seen by
  the alignment control. The streams must then be restarted together.
- An AXI transaction accepted in the first 7 ``clk_core`` cycles after ``rst_core_n``
  falls, before the slave sees the reset, completes with SLVERR and has no effect.
- The top is below its 52% utilisation target, because the strip is sized by the row
  of lanes and not by the top's cell area.
- The longest exchange hop (lane 0 to lane 3, about 324 um) and the path from the
  register file to lane 3 (about 400 um) exceed the 300 um allowed for a top hop in one
  period. Their timing is a known risk until the routed top meets it.
- The lanes are built with a 5-tap derivative filter, which limits the skew
  correction to the band from 0 to 0.275 of the 9 GS/s sample rate.
- The sign-off status of the delivered views is given in the README.
