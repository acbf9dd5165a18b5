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

Trunk report on the routed top
------------------------------

``make checks-trunk CHECK_STAGE=final`` ran on the signoff netlists and SS parasitics
of lane-8 and of run top-11 after the first ECO version (``scripts/trunk_report.tcl``,
flat, propagated clocks). It gave:

=======================================  ============  =========  ======
Item                                     Figure        Limit      Result
=======================================  ============  =========  ======
``clk_core`` insertion (latest sink)     580.1 ps      595 ps     PASS
``clk_core`` skew, block-wide            106.2 ps      100 ps     FAIL
``clk_core`` skew in the top             95.3 ps       80 ps      FAIL
``clk_core`` skew in each lane           24.9 ps       80 ps      PASS
``clk_cfg`` insertion / skew             539.2 / 5.8   595 / 80   PASS
``clk_sub`` insertion / skew             110.6 / 4.0   350 / 80   PASS
regional gate clock pins                 21.7 ps       30 ps      PASS
gates: 2 in each lane, copies 1, 5, 1    as expected              PASS
=======================================  ============  =========  ======

The top's sinks arrive from 484.8 to 580.1 ps; the latest are behind the snapshot
gate (493.3 to 580.1 ps). The same run on a copy of the top netlist in which the
estimator's gate instance was renamed out of its wrapper (bad input) failed as it
should: ``FAIL u_estimator_gate has 0 copies (at least 1 expected)``.

Run top-13 (to global route)
----------------------------

Placement: +34.5 ps setup, -20.3 ps hold (ideal clocks), 52,052 cells, 46.2% of the
top's own area. Clock stage: +6.7 ps, +6.5 ps, 57,564 cells. Global route before
repair: -355.8 ps, -61.5 ps. The first repair round ended on its estimates at -89.3 ps
(three endpoints in lane 3's control copy) and +3.0 ps hold; the second at -23.9 ps
and +8.0 ps. The second round's incremental route then ended with congestion
(GRT-0115; at first without ``-allow_congestion``, which stopped the stage with
GRT-0116 and cost a rerun of it), and the detours it left read -545.2 ps of setup,
-47.4 ps of hold and 98 slew misses: the worst, ``lane[3].u_control/skew_q[5]`` to
``u_lane3/ctl_skew[5]``, has 770 ps of wire on one 92 fF net. Regional gate clock
pins lie within 50.4 ps on these estimates (run top-11: 51.2 ps at global route,
33.8 ps routed). The ECO stage therefore also runs ``repair_design`` and
``repair_timing -setup`` on the extracted parasitics, and the buffered nets get
guides over their pins' box.

Run top-13 detailed route (ten threads, about 55 minutes) ended with no violation.
The trunk rule on M6 and M7 only took away the Rect Only violations of run top-11.
With its SPEF per corner the routed top reads -169.5 ps of setup (TNS -1,271.0 ps),
worst on the detoured net into ``u_lane3/ctl_skew[5]``, and -7.3 ps of hold.

Run top-13 ECO and final database
---------------------------------

``make top-final`` (ten threads) ran the ECO stage on the routed top:

- gate pins 260.8 to 310.5 ps before, 268.0 to 291.9 ps (23.9 ps) after seven clock
  swaps; 228 setup swaps, no hold swap;
- 17 input ports given a buffer; ``repair_design`` found 122 slew misses and put 59
  buffers in 112 nets; ``repair_timing`` resized 9 cells; 8 functional and 27
  shift-mode hold buffers;
- 111 cells added, 233 nets and 248 nets of neighbouring cells routed again; the
  detailed route ended with no violation and no DRT-1231 (about 45 minutes, most of
  it in one single-threaded region of the third guide-tile iteration).

A test of the same stage on run top-11 (four threads) met DRT-1231 at a scan-enable
pin beside a new cell in its second iteration without the neighbours' nets, and with
them at another such pin; the stage then destroyed that net's wires and routed again
in the same session, which passed the point where it had stopped. The test was
stopped there for memory, so its end was not seen.

===========================  ===================  ===================
Figure (SPEF per corner)     5_route              6_eco / final
===========================  ===================  ===================
setup WNS / TNS              -169.5 / -1,271.0    -72.1 / -84.1 ps (final TNS -101.8)
setup endpoints below 0      n/a                  2
hold WNS                     -7.3 ps              +0.2 ps
slew misses at SS            n/a                  50
router violations            0                    0
cells / cell area            60,357 / 8,984.5     60,468 / 8,993.1 um2
regional gate clock pins     50.4 ps (GRT)        23.8 ps
register group means         n/a                  54.0 ps apart
===========================  ===================  ===================

The worst path is still the detoured net into ``u_lane3/ctl_skew[5]``: one stage
of 65.2 fF takes 315.9 ps and leaves a 702 ps slew at ``place11362/A``, which
``repair_design`` on the extracted slews did not buffer. Own checks on the final
databases: ``scripts/check_utilisation.tcl`` 52.2% lane (PASS), 52.3% top
(FAIL, limit 52%); ``scripts/check_slvt.tcl`` 1.3% lane, 7.8% top (PASS).

The partial sign-off of run top-11 also found the double-width trunk rule against
the deck: ``M4.W.3``, ``M5.W.3`` and ``M6.W.3`` (a width may not be an even multiple
of the minimum width, 13, 11 and 6 markers) and ``M5.AUX.3`` (8 markers), all on
the trunk nets near x = 323 um and 268 um. Run top-13 keeps the rule's double width
on M6 and M7, so its M6 trunk wires break ``M6.W.3`` in the same way; a width of
three times the minimum, or a spacing-only rule, is for the next clock stage.

Sign-off of run top-13
----------------------

``signoff run signoff/fulda_ddc.toml --record -j 14`` on the final database (about
37 minutes) gave SIGNOFF FAIL with 23 checks passed; its 16 figures are in
``runs/signoff.csv``. Passed: lock, placement, size, grid, design, structure,
crossings, equiv, parasitics, corners, macros, bench, coverage (100% lines, 99.8%
branches), power (161.0 mW, of which 110.8 mW is the memories' estimate), constrained,
exceptions, sdc, routing, ir (1.53%, 10.7 mV, after the grid halo change), lvs,
mutants (28 of 30, 17 of 20 in control logic), rtl and goals. Failed, each with a row
in ``signoff/pending``:

- drc: 4 markers, ``M5.W.3`` and ``M6.W.3`` on the double-width trunk wires;
- slack: func SS setup -72.1 ps (3 endpoints, the detoured lane 3 control net); shift
  hold -54.9 ps at SS and -55.7 ps at FF (4 first flops behind scan inputs); func hold
  at FF +0.0 ps, at SS +7.6 ps;
- clocks: 90.6 ps of clock slew at TT on 9 snapshot flops (limit 60 ps);
- electrical: 50 slew misses at SS, 8 scan outputs without a buffer;
- gatesim: only the stale pending row for the final netlist, whose runs now pass;
  the row is removed;
- levels: the lane's run predates the estimator change of review row C5 in the RTL
  that the lane's run lists; the lane is run again on this RTL.

Own checks on the same netlists and parasitics (lane-8 and top-13): the trunk report
above (gate pins 28.0 ps PASS; insertion 601.8 ps, skew 140.5 ps in the top and
148.6 ps block-wide FAIL, all from the snapshot tree, which reaches 484.0 to
601.8 ps with the memories on its leaves); flat timing FAIL (func SS setup -90.9 ps,
func FF hold -19.2 ps over 63 endpoints where lane 2's mixer outputs meet
``u_decimator/newest_q``, shift hold -60.1 ps at SS and -61.7 ps at FF).

Scan shift and reset on the final databases
-------------------------------------------

``make checks-scan CHECK_STAGE=final`` first failed on the top with ``SCAN FAIL:
unparsed line in the chain table: 55 566 566``: the bench ``tests/scan_shift_tb.v``
still had 55 top chains, and the fifteenth top ``clk_core`` chain (index 55) fell
outside it. With 56 chains it passed on both levels: the lane's 10 chains and the
top's 56 (chain 55: 566 flops, chain 54 on ``clk_cfg``: 99 flops) shift their bits
out as shifted in. ``make checks-reset`` passed: 1,344 ``clk_core`` cycles on 15
output groups with no unknown after reset.

The lane was run again on the current RTL, since the top's ``levels`` check found
its earlier run older than ``rtl/ddc_estimator.v``: SIGNOFF PASS, 27 checks passed,
``record`` within 2% of ``runs/signoff.csv``.

A second whole run of ``signoff run signoff/fulda_ddc.toml -j 12`` on the same
database, after the lane's new run and with the pending rows above, gave SIGNOFF
OPEN: 26 checks passed (gatesim and levels among them now, record within 2% of the
first run's figures) and drc, slack, clocks and electrical open, with the same
figures as the first run.
