Top routed timing, ECO and first sign-off reading
================================================

This record covers the routed top of run top-11 read again with its parasitics per
corner, the ECO stage written on it, a partial ``signoff`` run of that database, run
top-12 (global route) and the changes that run top-13 carries. Setup is at SS and
hold at FF unless stated; the SDC derates by 5% and adds 25 ps of setup and 8 ps of
hold uncertainty.

Parasitics of one corner
------------------------

The route stage of run top-11 extracted the routed database in its session and
reported +167.4 ps of setup and -46.8 ps of hold. ``extract_parasitics`` annotates
one corner in such a session. The SPEF written from the same database and read with
``read_spef -corner`` for each corner gives (``flow/scripts/top_clock_points.tcl``
and ``find_timing_paths`` on ``5_route.odb``):

=======================================  ==========================  ===================
Figure, run top-11 routed                in-session extraction       SPEF per corner
=======================================  ==========================  ===================
setup WNS / TNS                          +167.4 ps / 0               -111.8 ps / -1,274.9 ps
setup endpoints below 0                  0                           33
hold WNS                                 -46.8 ps                    -14.6 ps
hold endpoints below 0                   587                         39
regional gate clock pins                 102.9 - 202.7 ps            283.4 - 317.3 ps (33.8)
register group means                     259.9 - 383.0 ps            475.0 - 536.5 ps (61.5)
=======================================  ==========================  ===================

The route, ECO and final stages now write the SPEF and read it back for each corner.
The 33 setup misses were the functional-mode ``scan_out`` bound of lanes 2 and 3
(-111.8 ps: ``u_lane3/scan_out[8]`` to ``scan_out[38]``, repeaters 150 to 200 um
apart, up to 201 ps a stage), decimator held samples (-66.3 ps), a half-band sum
(-59.0 ps), ``u_align`` (-31.3 ps) and lane 3's control copy (-30.2 ps).

ECO stage
---------

The incremental global route of the earlier ECO failed on the routed top (GRT-0116,
then a segmentation fault in ``checkConnectivity``), and its repair ran on
global-route estimates (776 hold endpoints against 39 on the SPEF).
``flow/scripts/top_eco.tcl`` now works on the SPEF alone:

1. Threshold swaps, which keep footprints and wires: the buffers serving one regional
   gate pin move to SLVT where the pin is late and to RVT where it is early; cells on
   failing setup paths move to SLVT where their hold slack is 10 ps or more; cells on
   failing hold paths move to RVT where their setup slack is 30 ps or more.
2. New cells with every other cell locked: buffers behind input ports that meet logic
   directly, ``repair_design`` on the extracted slews, chains of RVT buffers ahead of
   hold endpoints (about 9 ps each at FF), in the functional mode and, with the shift
   mode's scan input delays and case analysis set for the round, at the scan inputs.
3. The nets whose cells changed lose their wires; a net with no route guide gets
   guides over its pins' box (M2 and M3, with M4 and M5 beyond 20 um); the detailed
   router completes them on the routed database, fill follows, and the SPEF is
   written again.

On run top-11 (four threads):

=============================  ==============  ==============  =====================
Figure                         before          swaps only      swaps and 39 buffers
=============================  ==============  ==============  =====================
gate clock pins                33.8 ps         22.3 ps         22.3 ps
setup WNS / TNS                -111.8 / -1,274.9  -111.8 / -343.1  -109.8 / -334.4 ps
hold WNS                       -14.6 ps        -13.7 ps        +0.1 ps
swaps (clock, setup, hold)     n/a             3, 124, 17      3, 124, 17
DRC after detailed route       15              15              3 (Rect Only, M5 trunk)
=============================  ==============  ==============  =====================

The detailed route of the ECO took about 25 minutes and stopped at the three Rect
Only violations on the M5 trunk wire that run top-11 carries from its clock stage.
In that first version the hold buffers' new nets were looked up under the names
given to ``insert_buffer``, which appends a number to them, so they got no guides
and stayed unrouted; the partial sign-off run below found them (35 open nets). The
stage now takes each new net from the load pin.

Partial sign-off of run top-11
------------------------------

``signoff run signoff/fulda_ddc.toml --only layout,decks,timing,logic`` on run
top-11's final database (its RTL and netlist, before the C5 change), four cores:

=============  ======  ===============================================================
Check          Result  Finding and what followed
=============  ======  ===============================================================
placement      PASS
size           PASS
grid           PASS
structure      FAIL    ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant (OKAY
                       and SLVERR only): listed under ``[[allow]]`` with the reason
crossings      PASS
equiv          PASS
parasitics     FAIL    35 unrouted ECO nets (above)
electrical     FAIL    166 pins over the 320 ps slew limit at SS, the worst
                       ``lane[3].u_control/acc_select_q[0]`` at 737.6 ps; 19 scan
                       inputs with no port buffer
slack          FAIL    func SS setup -109.8 ps (``scan_out`` bound), -0.8 ps on one
                       lane control path; shift hold -87.9 ps SS, -72.2 ps FF at
                       15 first flops of top chains from ``scan_in``
corners        PASS
lvs            FAIL    the same 35 open nets
power          PASS
macros         PASS
routing        FAIL    the 35 open nets; 18 Rect Only on M5 of ``clk_cfg`` and
                       ``clk_core_root``
exceptions     PASS
sdc            PASS
ir             FAIL    VSS 59.8% (419 mV) on the VSS rail at y = 24.3 um, the south
                       band's top row, along all four lanes
=============  ======  ===============================================================

The VSS rail at y = 24.3 um lies 1.05 um below the lanes. The lanes' power grid
halo of 1.0 um kept the core's M5 straps above that rail, so it had 7 vias between
x = 150 and 640 um (counted on ``2_pdn.odb``) and was fed from its ends. With a
halo of 0.5 um below the lanes, ``top_pdn.tcl`` gives it 340 vias.

The slew misses were already in run top-11's global route report (143 pins): the
first repair round's ``repair_timing`` removed buffers, and its hold buffers and
legalisation (up to 40.8 um) changed nets after ``repair_design``.

Run top-12 (global route)
-------------------------

Run top-12 took the C5 change from synthesis (placement +16.2 ps, 52,012 cells;
clock stage -5.7 ps, +3.9 ps hold, 57,977 cells). Its first global route stopped the
stage: the congestion report file listed 24 gcells one track over, while the
router's final report had no overflow on any layer. The stage now takes the
router's own verdict (no ``-allow_congestion``). The second attempt buffered the
364 nets between the scan ports and the lanes to 80 um (351 buffers), and ended its
repair round at -80.4 ps and +5.1 ps on its estimates, but read -180.2 ps setup,
-41.0 ps hold, 166 slew misses and -87.0 ps on the ``scan_out`` bound once the round's
nets were routed. The scan-net pass did not shorten the stages and was dropped; the
run was stopped before detailed routing.

Run top-13
----------

Run top-13 starts from synthesis with:

- the lanes' power grid halo of 0.5 um below them (``top_pdn.tcl``);
- the functional-mode ``scan_out`` bound at two core periods (1,777.78 ps), with the
  reason in ``constraints/fulda_ddc.func.sdc``: the port is not sampled in that mode,
  and its paths begin with the lane's own insertion and ``scan_out`` arc;
- a second repair round at global route, on the routes of the first, and no buffer
  removal in either round;
- the ECO stage above.
