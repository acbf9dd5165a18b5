The ECO's route on the routed top (runs top-30 and top-31)
==========================================================

Run top-28's second ECO pass ended at 1,602 router violations (``clean_rebuild.rst``).
Two trials on its databases looked for the cause in the ECO's own route, before any
change to the placement.

Cause
-----

The route stage of run top-28 converged from the global route's guides to no
violation in seven iterations (36,047, 5,330, 4,232, 207, 3, 2, 0), and the first ECO
pass, which routed 1,620 nets again with 1,018 nets of their neighbours, converged in
eight (18,094 to 0). The south band below lane 1 is dense, but it routes.

The second pass failed in two steps:

- its first router call stopped with ``DRT-1231`` on ``u_x_exchange/send_q[16]/SE``.
  The stage destroyed the wires of that scan-enable net and called the router again,
  and that call stalled at 1,488 violations;
- the fallback then destroyed every signal wire, the clock nets' included, and routed
  the top again on the stored guides. Those guides are the global route's for every net
  that neither pass touched, and boxes over the pins for the rest. After two passes had
  added, moved and removed some 1,500 cells, they no longer fit: the full route was at
  1,602 violations after its last iteration, 1,442 of them in the south band between
  x = 240 and 360 um (320 shorts and 240 end-of-line keep-outs on M2).

Run top-30: full route on a new global route
--------------------------------------------

Trial on run top-28's final ECO database (the 1,602-violation one), at seven threads,
with ``fb_trial.tcl`` (not committed): the incremental global router started as the
ECO starts it, every signal wire destroyed (61,730 nets, clock nets included),
``global_route -congestion_iterations 20 -allow_congestion`` with the route stage's
layer adjustments, then ``detailed_route`` with no iteration limit.

- Global route: no overflow (0 / 0 / 0 on every layer), 879,274 um of wire.
- Detailed route: 27,394, 4,103, 3,085, 82, 7, 7 and 0 violations in seven iterations,
  32.5 minutes.
- Timing in the flow's view (40 ps more setup uncertainty and 10% late derate at the
  lanes' clock pins): setup -62.2 ps, TNS -515.2 ps, hold -40.3 ps at FF.

The route closes from a new global route. The timing does not hold, because the clock
nets were routed again as well: the worst hold paths are scan paths between lane 1's
control registers (``lane[1].u_control/frequency_q[18]`` to ``frequency_q[9]``,
-40.3 ps), whose clock arrivals now lie 259.5 and 359.6 ps from the source, and the
worst setup path (``u_estimator/delta_lane[0]`` to
``u_estimator/u_gain_common/delta_q[17]``) launches 52 ps after it captures. The first
pass had ended at +1.5 ps of hold.

Flow change (commits ``c17e535`` and ``f7d3573``)
------------------------------------------------

- When the ECO's router calls stall, every signal net except the clock nets loses its
  wires, the global router routes the top again, and the detailed router routes from
  its guides. The clock nets keep their wires, so the tree keeps the latencies the
  passes timed (``FLW-0139``).
- New and resized cells are legalised with one free site on either side
  (``FLW-0141``), so that none closes up against a locked neighbour.
- After each pass's route and extraction, the threshold swaps of step 2 run once more
  on the new parasitics (``FLW-0142``). A swap keeps the footprint and pins, so the
  routes and the parasitics stay valid.

Run top-31: second pass with the changed script
-----------------------------------------------

Trial of the second pass on run top-28's first ECO pass (``6_eco_1``), with the script
of commit ``c17e535``: the padding gave 446 neighbour nets to route again (461
without), and the router still stopped after two iterations (13,015 and 1,952) with the
same error on the same pin::

    [ERROR DRT-1231] Pin u_x_exchange\/send_q\[16\]$_DFF_P_/SE does not have access point

The free site around new cells therefore does not prevent it, and the cause of the
missing access point at that pin was not found. The trial was stopped there and run
again with the script of commit ``f7d3573`` (clock nets kept in the fallback):

- the same error on the same pin after 13,015 and 1,952 violations;
- the call after it: 14,528, 3,450, 2,482, 1,739, 1,537, 1,502 and then 1,492 for
  five iterations;
- a second call: 1,492 for ten iterations (25 minutes);
- the fallback, in the same session: every signal wire but the clock nets' destroyed,
  a new global route, and a full detailed route: 28,728, 3,744, 2,620, 1,567 and then
  1,492 for seven iterations;
- the swaps on the pass's extraction (``FLW-0142``) took 26 cells to SLVT and one to
  RVT, and left setup at +11.5 ps, TNS 0 and hold at +1.3 ps in the flow's view.

Three routes of different scope ending at exactly 1,492 violations, in one session,
against a clean full route in a new session (run top-30), point at the router's state
after the aborted call rather than at the placement. The markers name the scan-enable
nets of the exchange registers (``net11380``, ``net11377``, ``net11372``), each with
30 to 100 scan-enable pins across the south band, which the pass had taken in to route
again because one of their cells stood within 0.5 um of a new cell.

Flow change (this record's commit)
----------------------------------

- The ECO's route runs in a session of its own (``flow/scripts/top_eco_route.tcl``),
  started by the edit session once its edits are written to
  ``6_eco_1_unrouted.odb`` or ``6_eco_unrouted.odb``. A router call that stops with
  DRT-1231 destroys the named net's wires, writes the edits again and starts a new
  route session, at most six deep. The fallback full route and the fill, extraction,
  swaps and reports follow in the route session.
- A call whose last three iterations leave the same count counts as stalled, and the
  fallback follows without a second call.
- The nets of neighbouring cells keep their wires: the free site around new cells
  prevents the close-up that made them lose their access points, and routing them again
  took in the large scan-enable nets.
- The hold margin behind the lanes (``flow/scripts/top_eco_hold_margin.tcl``) and the
  threshold swaps (``flow/scripts/top_eco_swaps.tcl``) are shared by both sessions.
