Clean rebuild at the derived outlines (runs lane-16 and top-28)
===============================================================

Runs lane-16 and top-28 were built by ``make signoff FLOW_THREADS=7 THREADS=7`` in one
clone of the repository, with ``build/`` linked to a folder of its own under
``/var/cache``. The clone was made at commit ``137faa2``, whose ``make signoff`` built
the lane (run lane-16), the top's synthesis, floorplan and power grid, and was stopped
during the top's global route (run top-23). The clone was then brought to commit
``ca06b6d`` (control registers placed by their lane pins) and ``make signoff`` was
started again. It found the content stamps of every lane stage and of the top's first
three stages unchanged and rebuilt from the top's placement on. Before its ECO stage
started, the clone was brought to commit ``6f37485``, which changes only
``flow/scripts/top_eco.tcl`` (a full route on the stored guides when the ECO's route
stalls) besides records and the pending list, so the ECO ran with that commit's
script. No stage was run by hand, and every stage input of the build equals that of
commit ``6f37485``. The run is therefore not a single ``make signoff`` from an empty
build folder; the fresh clone that was started beside it (a second lane-16) was stopped
for lack of time.

Lane (run lane-16)
------------------

Every figure of run lane-16 equals run lane-15's, stage by stage, so the lane flow
repeats exactly at a pinned thread count. ``signoff run signoff/ddc_lane.toml --record``
on it gave SIGNOFF PASS (26 passed; not applicable: lock, which has no locked copy in a
clone, frozen, macros, antenna, rebuilt, levels, faults, and record, whose figures it
wrote).

=======================  =========  =========  =========
Worst path (ns)          SS         TT         FF
=======================  =========  =========  =========
setup, func              +0.0211    +0.2088    +0.2662
hold, func               +0.0272    +0.0165    +0.0062
setup, shift             +0.3579    +0.5246    +0.6166
hold, shift              +0.0272    +0.0165    +0.0062
=======================  =========  =========  =========

- setup, func, SS: ``skew[9]`` to ``u_skew/lane_slot[0].u_skew/sum_row[11]``;
- hold, func and shift, FF: ``u_derivative/derivative[0]`` to the scan input of
  ``skew[3]``;
- setup, shift, SS: ``u_buffer/storage_valid[3]`` to ``u_buffer/read_data[13]``.

The outline is 120.582 x 77.76 um (9,376.5 um2, goal 9,410 um2) at 53.75%
utilisation, with 34,868 cells, no router or DRC violation, 0.33% (2.3 mV) of static
IR drop, 29.9 ps of clock skew and 22.6 mW.

Top (run top-28)
----------------

=============================  =========  =========  =========  =======
Stage                          Setup      TNS        Hold       Cells
                               (ps)       (ps)       (ps)
=============================  =========  =========  =========  =======
placement                      -1.0       -1.5       -30.8      52,023
clock tree                     +0.8       0          +5.4       57,352
global route, before repair    -88.5      -1,689.5   -62.9
global route                   -55.6      -430.8     +3.1       61,842
detailed route (0 violations)  -91.1      -632.3     -10.6      61,842
ECO, first pass (0 violations) -127.8     -172.9     +1.5       60,776
=============================  =========  =========  =========  =======

Setup is read with the flow's 40 ps of extra uncertainty and 10% late derate at the
lanes' clock pins. The control paths into lane 3 that led run top-21 (-173.9 ps at
global route) are gone from the worst list. At detailed route the worst endpoints are
``u_align/address_q[3]`` (-91.1 ps, from lane 3's ``sts_wr_ptr``), lane 3's phase
copy behind its adder (-52.4 ps) and the first half-band sums of ``u_decimator``
(-44.0 ps). The worst hold path is ``u_axi/data_q[12]`` on ``clk_cfg`` (-10.6 ps).

The ECO's first pass took 146 cells on setup paths and 13 clock cells to SLVT, after
which ``repair_timing`` found no setup miss. It added 78 slew buffers, 25 functional
hold buffers, 201 behind the lanes and 60 at the scan inputs, and removed 1,430 hold
buffers that global route's 15 ps had left over their margin, so 1,620 nets were routed
again (clean after five iterations). Once they were extracted, setup read -127.8 ps
but TNS only -172.9 ps, on five endpoints. The worst is ``u_align/address_q[0]``
behind lane 3's ``sts_wr_ptr`` register, whose long wire runs behind one BUFx2 (281 ps
into the next buffer). New cells are timed without parasitics until their nets are
routed, and the second pass repairs on the first pass's routes.

The second pass took 32 more cells to SLVT, added 38 slew buffers and 64 long-wire
buffers, and routed 239 nets again with 461 nets of their neighbours. Its detailed
route stopped after two iterations (13,146 and 2,059 violations) on a scan-enable pin
without an access point::

    [ERROR DRT-1231] Pin u_x_exchange\/send_q\[16\]$_DFF_P_/SE does not have access point

as run top-21's second pass had, on ``u_x_exchange/send_q[10]``. The stage destroyed
that net's wires and called the router again. That call fell from 14,642 to 3,561
violations in two iterations and then stalled at 1,488 (545 end-of-line keep-out, 535
shorts on M2 to M6) for six iterations that took seconds each, as run top-21's had
stalled at 4,090. After its next call, the stage routes every signal net again on the
stored guides (``FLW-0139``).

The full route did not converge either: 50,366, 11,269, 8,699, 3,133, 2,358, 2,128,
1,931 and 1,780 violations in its first eight iterations (the route stage had reached
0 in seven), and it was still running when this record was written. The stalled call's 1,488 markers lie
in the south band at y of 10 to 30 um, most of them between x = 260 and 340 um
(230 in the 10 um square at x = 300, 172 at x = 290). That is below lane 1's control
pins (x = 281 to 314 um) and the start of its exchange pins, where
``flow/scripts/top_lane_cones.tcl`` stacks lane 1's control registers with the
placer's repeaters of their wires (310 cells, in 2 um columns) beside the exchange
registers. The cells named most often are the exchange's hold and send registers and
``lane[1].u_control/offset_q[7]``. The congestion is therefore of the placement's
making: the first pass still routed there, and the second pass's 132 cells and 700
rerouted nets did not. The cones need a wider spread, and the placer's repeaters on
their wires should be removed rather than moved with them.

The full route ended at 1,602 violations after its last iteration (``FLW-0140``), with
+3.2 ps of setup and -1.4 ps of hold in the flow's view. ``make signoff`` went on with
that database through the final stage and the views. The lane's sign-off in it gave
SIGNOFF PASS again (27 passed, its record check among them, since its figures equal
lane-16's), and the top's sign-off was still running when the session ended, so the
top has no sign-off verdict from this build. Its routing check could not have passed
with 1,602 router violations. The cause and the fix are in ``top_eco_route.rst``.
