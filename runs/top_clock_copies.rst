Top gate copies and the enlarged outline
========================================

Run top-10 rebuilt the top from synthesis with three changes against run top-9: a
fifteenth top ``clk_core`` scan chain, a west block and south band 8.1 um and 1.35 um
larger (``top_floorplan.tcl``), and a clock stage in which each of the top's three
clock gates is copied into every region that holds at least 64 of its registers.
Figures are at SS for setup and FF for hold. Logs are in ``build/fulda_ddc/logs``,
probes in ``build/fulda_ddc/scratch3``.

Cause
-----

In run top-9 one decimator gate fed 4,732 registers along the whole strip through a
drive buffer and gated arm buffers. With global-route parasitics the drive net alone
took 358 ps at FF (``diag.log``), because it crossed about 300 um, partly on M2 and
M3::

     3  104.1   22.0   21.6  161.6 ^ clk_decimator_drive_buffer/Y (BUFx16f_ASAP7_75t_L)
     2   19.9   36.7  358.0  519.6 ^ clk_decimator_arm_west_buffer/Y (BUFx16f_ASAP7_75t_L)

The top's gates also sat about 220 ps before the lanes' clock pins, since the gated
path behind them was about 400 ps long against the lane's 189 ps.

Fix
---

Each gate copy stands at its region's tap point on the trunk, beside the lane's
``clk_core`` pin or at the west block's tap, and its clock pin hangs on a tap of the
same arm as the lane pin. The gated tree below a copy spans one region, as a lane's
does. The copies share the original gate's enable and test inputs, and the enable
flop and its inverter stand at the mean x of the copies. Placement gave five copies
of the decimator's gate and one each of the estimator's and the snapshot's:

=========================  ==========  ==============
Copy                       Registers   Clock tap x
=========================  ==========  ==============
``u_decimator_gate`` lane0  1,209       204.4 um
``u_decimator_gate`` lane1  1,097       331.0 um
``u_decimator_gate`` lane2  1,184       457.6 um
``u_decimator_gate`` lane3    956       584.2 um
``u_decimator_gate`` west     286       122.0 um
``u_estimator_gate`` west   1,102       122.0 um
``u_snapshot_gate`` west      256       122.0 um
=========================  ==========  ==============

The balance pads the eleven gate clock pins to the latest of them, then the register
groups to the latest group. A lane's tap takes at most one pad in the second pass, so
the lane pins stay within the 30 ps of the copies, and the copies then take at most
one pad towards the latest pin.

Two variants were tried on the way and dropped. Clocking the memories from one buffer
beside them, about three tree levels ahead of the snapshot registers, cut hold buffers
from 3,944 to 2,431 on a trial placement (``build/top_try``), but the memories would
then stand about 130 ps before the top's registers in the trunk report's skew, so they
hang on the snapshot tree's leaves as before. Routing the clock nets above the leaves
on M6 and M7 alone (``set_routing_layers -clock M6-M7``) spread the gate pins over
57.7 ps at global route against 29.3 ps with M4 to M7, and left more overflow after
three iterations (694 against 566, ``probe_M6.log``, ``probe_M4.log``).

Figures
-------

=================================  ==============  ==============  ==============
Figure                             placement       clock stage     global route
=================================  ==============  ==============  ==============
setup WNS, SS                      +0.8 ps         -48.0 ps        -409.9 ps
setup TNS, SS                      0.0 ps          -354.2 ps       -18,955.3 ps
hold WNS, FF                       -17.6 ps        +3.9 ps         -48.7 ps
cells                              (placed)        57,995          57,995
hold buffers                                       3,944
top utilisation (flow)             46.2%           47.9%           48.2%
gate clock pins (SS)                               270.1 - 289.3   265.7 - 297.1
register group means (SS)                          459.1 - 492.5   454.7 - 533.3
=================================  ==============  ==============  ==============

The clock-stage points use placement parasitics, the global-route points the routed
ones (``5_1_grt_clock_points.rpt``, global route without repair). The 14 top chains of
run top-9 held 615 flops. Chain 55 brings them to 574 (``FLW-0062``).

Global route without repair converged with no overflow after 20 congestion
iterations (9 minutes 31 seconds), but the detours took setup to -409.9 ps. The worst
paths were the func-mode scan inputs of lanes 2 and 3, which cross the strip from the
west edge, the decimator's second half-band sums, and the register read data::

   u_lane3/scan_in[7] (ddc_lane)                                1151.09 1561.03 -409.94
   u_decimator/part[0].hb2[1].u_sum/pair_sum_q[117]$_DFF_P_/D   1293.83 1589.95 -296.13
   u_registers/response_data_q[13]$_SDFFE_PP0P_/D               1317.00 1576.50 -259.49

The decimator path starts on a 306 ps slew at ``held_q[48]`` and loses 347 ps in one
buffer and its wire. The global route stage therefore repairs on its own parasitics
before the database is written.

Run top-11
----------

Run top-11 rebuilt the top from synthesis with three more changes: the lane views of
run lane-8 (quarter-scale derivative, ``lane_derivative_scale.rst``), the func-mode scan
ports bounded to one core period in place of port budgets (``fulda_ddc.func.sdc``),
and the global route stage's repair without a wire length limit, which had kept
``repair_design`` busy for over 40 minutes in run top-10. Global route with repair
took 35 minutes (``make top-grt``, four threads).

=================================  ==============  ==============  ==============
Figure (top-11)                    placement       clock stage     global route
=================================  ==============  ==============  ==============
setup WNS, SS                      +6.5 ps         +2.7 ps         -135.6 ps
setup TNS, SS                      0.0 ps          0.0 ps          -851.1 ps
hold WNS, FF                       -20.4 ps        +6.3 ps         -14.0 ps
cells                              52,339          57,666          61,115
cell area                          8,061.4 um2     8,624.1 um2     8,996.3 um2
hold buffers                                       3,234
top utilisation (flow)             46.3%           48.2%           49.5%
SLVT share                         7.9%            7.4%            7.2%
gate clock pins (SS)                               270.1 - 290.8   249.0 - 300.2
register group means (SS)                          459.1 - 504.5   438.0 - 529.4
=================================  ==============  ==============  ==============

Before repair the global route read -353.9 ps and -93.8 ps of hold. After it the worst
paths are the func-mode scan outputs of lanes 2 and 3 against their one-period bound,
and the decimator's held samples::

   scan_out[36] (output)                                      888.89  948.34  -59.45
   u_decimator/part[0].held_q[57]$_SDFF_PP1_/D               1300.07 1374.69  -74.62

The clock balance does not hold to global route. The lane 3 region reaches its pins
about 25 ps earlier than estimated, and the eleven gate clock pins spread over 51.2 ps
(``5_1_grt_clock_points.rpt``) against 20.7 ps at the clock stage and the 30 ps rule.
The pads are chosen on placement parasitics, and a balance on global-route parasitics
is the next step for the clock stage.

Detailed route
--------------

The detailed route of run top-10 reached 3 violations and then stopped in
``top_route.tcl`` at ``DPL-0050`` (no fillers of the one threshold that the script
named), before it wrote its database. The route stage now places the fillers of all
three thresholds ahead of routing, as the lane does.

Run top-11's detailed route (``make top-route``, twelve threads) took about 90
minutes. It fell from 27,334 violations after the first pass to 3,222 and then to
between 40 and 66 over the next 30 iterations, and ended with 15
(``5_route_drc.rpt``). All 15 are of one kind, on M5 wires of the trunk nets that
carry the double-width rule::

   violation type: Rect Only
       srcs: net:clk_core_root
       bbox = (293.1840, 4.0210) - (293.2080, 4.0480) on Layer M5

The rule covers M4 to M7, and the kit allows only plain rectangles on M5, which the
wide wire's jogs break. The rule belongs on M6 and M7 only, where the trunk runs, and
the three nets (``clk_core_root``, ``clk_cfg_arm_west``, ``clk_cfg``) need routing again.

With the router's own extraction the routed top reads +167.4 ps of setup at SS and
-46.8 ps of hold at FF, on the NCO words from ``u_nco`` to the lanes' control copies
(five endpoints)::

   Startpoint: u_nco/frequency_q[27]$_DFF_P_
   Endpoint: lane[1].u_control/phase_copy.phase_q[27]$_DFF_P_
           -46.8   slack (VIOLATED)

The setup figure is 303 ps better than at global route, far more than the usual gap
between the two estimates, so it is not taken as a result until the sign-off
extraction confirms it.

The clock stage's rule now covers M6 and M7 only, which takes effect from the next
run of the clock stage.

The first ECO round on this route stopped after repair, in the incremental global
route over its 963 rerouted nets (334 cells added)::

   [ERROR GRT-0116] Global routing finished with congestion.

It had used the shared layer adjustment of 0.25 instead of the global route stage's
0.20. The ECO stage now sets 0.20 and lets the detailed router take the congestion
that is left.

The second round added 333 cells and opened 959 nets, and the incremental global
route then stopped with a segmentation fault::

   Error: checkConnectivity break, net scan_in[47]
   make: *** [flow/top.mk:131: build/fulda_ddc/6_eco.odb] Segmentation fault

The open net is a scan input that the repair had rebuffered. The incremental router
fails on the routed top in two ways now (GRT-0228 in run top-9, this fault here), so
the top's ECO round has to do without it: threshold swaps as in the lane, and new
buffers with their nets' wires destroyed and routed by the detailed router alone.

Not finished
------------

The ECO round did not finish, and no hand-off views were made from this route, so the GDS, the trunk report and flat timing on routed
parasitics, and the top's full signoff run are open.
