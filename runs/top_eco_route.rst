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
-------------------------------------------------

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

Run top-33: second pass, route in a session of its own
------------------------------------------------------

Trial of the second pass on run top-28's first ECO pass with the script of commit
``adc4f53`` (route session started from the edit session, neighbours' nets kept):

- 132 cells added, 239 nets to route again, no neighbour nets;
- one router call, no DRT-1231: 8,583, 1,420, 630, 145, 46, 3 and 0 violations;
- 13 more cells to SLVT on the pass's extraction.

The route closes without the scan-enable nets. Two things were left:

- twelve pins over the 320 ps slew limit, read again in a new session on the pass's
  database: 545.8 ps at ``place9945/A`` and 330 to 403 ps at eleven others. Each is a
  two-pin net of 33 to 39 fF, 90 to 125 um long in the south band, driven by a BUFx2 or
  BUFx3: ``wire19576`` and ``wire19574``, which ``repair_design`` made in the first pass,
  and the placer's buffers ahead of two hold buffers that the first pass placed at their
  loads. ``repair_design`` sizes the nets it makes without parasitics (``EST-0027``), and
  the long-wire step, which ran after it, read those nets without wires;
- setup in the new session: -12.5 ps into ``u_align/ready_q[3]`` (from lane 3's
  ``sts_ready``, with the flow's 40 ps at the lanes' clock pins) and -4.2 ps into
  ``u_align/address_q[0]``. The route session's own figure read -1,252.8 ps of WNS
  (``sta::worst_slack``) with -4.2 ps as its worst reported path; the session that
  reads the written database and SPEF afresh does not show it, and its cause was not
  found. The flow's figures after an in-session extraction are therefore to be read
  against a fresh session's, and sign-off reads the layout on its own.

Run top-32: clean rebuild at commit ``f7d3573``, moved to ``adc4f53`` and ``e249bdb``
----------------------------------------------------------------------------------------

A fresh clone at commit ``f7d3573`` built with ``make -j2 signoff FLOW_THREADS=7
THREADS=7`` (build under ``/var/cache``):

- lane-17: every stage's figures equal lane-16's, and its sign-off ran beside the top's
  stages (``signoff-lane``): SIGNOFF PASS, 27 passed (record included);
- the top's synthesis, floorplan, power grid, placement and tree gave run top-28's
  figures, but the placed database differs: detailed placement ended at 588,093.6 um of
  HPWL against 588,093.8. From there the runs part: global route before repair
  -100.5 ps, TNS -1,820.5 ps, hold -121.8 ps (top-28: -88.5, -1,689.5, -62.9); after
  repair -159.0 ps, TNS -1,578.5 ps, hold +3.0 ps; detailed route clean in its iterations
  at -80.9 ps, TNS -345.3 ps, hold +4.8 ps (top-28: -91.1, -632.3, -10.6). The
  placement is therefore not repeatable to the last bit at a pinned thread count,
  while the lane's is.

The clone was moved to commit ``adc4f53`` (route in a session of its own) when its ECO
stage started, before the first pass had written anything, and ``make`` started again;
every stage before the ECO kept its content stamp. The first pass's route session
stopped with DRT-1231 on
``u_decimator/part[0].hb1[3].u_sum/final_stage.final_q[51]/SE``, and its second
session (a new process) routed on without that error (12,136 to 45 violations in five
iterations) until the kernel stopped it for lack of memory: the edit session and the
first route session still held their databases while the second ran, beside a trial.
The clone was then moved to commit ``e249bdb``, where ``flow/top.mk`` runs the route
sessions one after the other, and ``make`` started again from the ECO. Its first
pass's first route session stopped again with DRT-1231 on the same pin, and the second
session routed on (524 violations after its first call of ten iterations, still
falling). The run goes on with that commit's two passes: the third pass (commit
``d3f685a``) and the margins below came after its ECO had started, so run top-32 reads
the flow of commit ``e249bdb``.

Run top-34: second pass, long wires first
-----------------------------------------

Trial of the second pass on run top-28's first ECO pass with the long-wire step ahead
of ``repair_design`` (commit ``e249bdb``'s ``top_eco.tcl``; its route session was
still started from the edit session):

- the long-wire step buffered 107 pins on the first pass's routes, after which
  ``repair_design`` found one slew miss (62 before, run top-33);
- 139 cells added, 246 nets routed again in one call with no DRT-1231: 9,032, 1,593,
  633, 164, 91, 12 and 0 violations;
- 8 more cells to SLVT on the pass's extraction.

Read again in a new session on the written database and SPEF: setup -11.6 ps into
``u_align/ready_q[3]`` (lane 3's ``sts_ready``, read with the flow's 40 ps at the lanes'
clock pins), no other setup miss, and three pins over the slew limit: 463.2 ps at
``eco_hold_52/A``, 369.7 ps at ``place9026/A`` and 320.4 ps at ``eco_hold_50/A``. The
route session's own figures were +9.7 ps of setup and +1.4 ps of hold, so its
in-session timing again read differently from a new session's. The flow now runs three
passes (commit ``d3f685a``), so that the last pass's long-wire step sees these pins on
real routes.

Clock uncertainty set on pins (found on run top-34's database)
--------------------------------------------------------------

The route session of run top-34 read +9.7 ps of setup where a new session on its
database read -11.6 ps. Sessions on that database (``diagA`` to ``diagD``, not
committed) found the cause in the flow's own margins: an uncertainty set on a pin
replaces the clock's for that pin on both sides, and the side that the command leaves
out reads 0.

- ``flow/scripts/top_eco_hold_margin.tcl`` set ``-hold 13`` on the clock pins of the
  828 registers behind the lanes, which then lost the SDC's 25 ps of setup
  uncertainty: worst setup +9.7 ps with the file as it was, -11.6 ps once ``-setup 25``
  was set on the same pins. Every ECO pass since the hold margin came in (run top-16)
  read those registers 25 ps too well on setup.
- ``flow/scripts/top_lane_margins.tcl`` set ``-setup 65`` on the lanes' clock pins,
  which then lost the SDC's 8 ps of hold uncertainty: the worst hold path into
  ``u_lane0`` read +66.0 ps with no uncertainty line, and +58.0 ps with ``-hold 8``
  set. Placement, the tree, global route and the ECO have repaired hold into the lanes
  8 ps short since the margin came in (run top-16).

Both files now set the other side to the SDC's value (commit of this record). Sign-off
reads the SDC alone and was not affected; the top's hold into the lanes and setup
behind them are therefore to be read at sign-off.

Next clean run (runs lane-18 and top-35)
----------------------------------------

A fresh clone at commit ``5017d67``, which holds every change above, was started with
``make -j2 signoff FLOW_THREADS=7 THREADS=7`` in a build folder of its own under
``/var/cache``. Its lane repeats lane-17's inputs; its top stages all change, since
the lanes' hold uncertainty is read by placement, the tree and global route.

Run top-32's first pass: the south band again
---------------------------------------------

The first pass's second route session (the one after DRT-1231) fell from 25,721 to 524
violations in its first call of ten iterations, reached 681 after a second call and
709 after a third. Of the 607 markers after the second call, 448 lie in the
20 um square at x = 300 to 320 um, y = 10 to 30 um, below lane 1's control pins
(shorts and end-of-line keep-outs on M2 to M4). The first global route of the same
run had flagged four gcells at x = 293 to 306 um, y = 5 um, before its congestion
iterations cleared them. Cell area in that square is 58% after placement (50 to 55% in
the band around it), so the crowding is in the wires into and past lane 1's pins, not
in the cells. After the third call the stage fell back to the full route on a new
global route, which was running at this record.

Run top-36: two free sites around each moved control cell (trial)
-----------------------------------------------------------------

A trial at commit ``5017d67`` gave every cell that ``top_lane_cones.tcl`` moves two
free sites on either side for the legaliser. The first global route then flagged 72
gcells, 70 of them at x = 260 to 380 um (run top-32: 4). The trial was stopped there
and the change is not committed. Run top-35's first global route, at the same commit
without the change, flagged 71 gcells, 68 of them at x = 240 to 380 um. The free sites
therefore made no difference. Why runs top-35 and top-36 flag some 70 gcells where runs
top-28 and top-32 flagged 3 and 4 was not found: the commits differ by the hold
uncertainty at the lanes' pins, which the placement's and the tree's repairs read, and
the placements of top-28 and top-32 already differed at the same commit. The count
before the congestion iterations is therefore no measure of a change that small.

Run top-32's first pass: the full route in the same session
-----------------------------------------------------------

The fallback full route of run top-32's first pass ran in the route session that had
made the three stalled calls (a session that met no DRT-1231). It ended at exactly the
709 violations of the call before it, as run top-31's had ended at its calls' 1,492.
A route after a stalled call in the same session therefore gains nothing, whatever the
calls ended on. The fallback now writes the database and starts a new session in full
mode (status 3), as after DRT-1231. That change was made after the run and has not yet
run; run top-35's build started before it.

Run top-37: the fallback's full route in a new session (trial)
--------------------------------------------------------------

Commit ``bf8d154``'s fallback was tried at commit ``d50ba08`` on run top-32's first pass,
from the database that its stalled session had written before its same-session full
route (``6_eco_1_unrouted.odb``, with the mode file set to ``full``), with seven
threads in a folder of its own. The new session destroyed every signal wire but the
clock nets', routed globally and called the router once:

=========  ===========
Iteration  Violations
=========  ===========
1          29,112
2          2,314
3          1,358
4          115
5          5
6 and 7    1
8          0
=========  ===========

The session took 34 minutes with its extraction and reports. Read in the same session after its
extraction, with the flow's lane margins: setup +6.9 ps at SS, hold +2.2 ps at FF, no
endpoint below 0 ps of hold, and 52 threshold swaps on setup paths. The same square
below lane 1 that held the stalled calls' 709 violations routed clean once the router
started from a new global route in a new session, as run top-30 had. The trial then
went on with the second and third passes of commit ``d50ba08`` on that database.

Run top-37's second pass: extraction rewrites the routed wires
--------------------------------------------------------------

The second pass of commit ``d50ba08`` on top-37's first pass made 189 cells and gave
363 nets new guides. Its incremental route then counted 1,149,029 violations at 30%
of the router's first iteration and 2,919,058 at its end, printed
``Error2: bp.y() >= ep.y()`` on zero-length segments and
``Error: sub1_data[7] 2 pin not visited #guides = 8``, and stopped with signal 11
after ``Error: checkConnectivity break, net sub1_data[7]``. flow/top.mk ended the
stage on the status (139).

The first pass had ended with 52 threshold swaps on its own extraction (FLW-0142),
and the route session then wrote the database again, after ``extract_parasitics``.
On the routed database of run top-38 (below), the routed wires held 7,988,959 wire
entries before ``extract_parasitics`` and 3,483,266 after it in the same session:
the extraction rewrites the session's wires and drops the router's patches, as the
comment in ``flow/scripts/top_route.tcl`` already noted for the route stage. Every
pass since commit ``f7d3573`` that made a swap after its route therefore wrote wires
that the next pass's router could not read, and the last pass would have handed such
wires to the GDS.

Fix (commit ``c0a0fdf``): the swaps are written into the database as it was written
before the extraction, read into a database of its own in the same session, by
comparing every cell's master with the session's. A trial on run top-38's routed top
with two swaps wrote 7,988,959 wire entries and both new masters. A route session that
stops on any status other than 3 now goes on in full mode in a new session, rather
than ending the stage.

Run top-38: the clean rebuild resumed
-------------------------------------

The build of runs lane-18 and top-35 (a clone of commit ``5017d67``) had stopped in
the top's global route when its session ended. The clone was moved to commit
``d50ba08``, which differs from ``5017d67`` only in ``flow/scripts/top_eco_route.tcl``
and documents, and ``make -j2 signoff FLOW_THREADS=7 THREADS=7`` was started again.
The stamps hash each stage's inputs, so the lane and the top's stages up to the tree
were kept, and the lane's sign-off ran again (SIGNOFF PASS ddc_lane, 27 passed).

- Global route: no overflow after 13 congestion iterations. The repair on its
  parasitics ended at -9.1 ps of setup (one endpoint, ``lane[3].u_control/skew_q[14]``)
  and +15.0 ps of hold with the flow's margins, after 538 + 299 slew buffers and
  289 hold buffers.
- Detailed route: no violation after eight iterations (31 minutes 48 seconds).
  Read after its extraction: setup -110.7 ps (TNS -820.9 ps) at SS, hold -116.2 ps at
  FF, 54 pins over the 320 ps slew limit.

The hold miss is in the clock tree. The branch ``clknet_2_1_0_clk_core_tap_lane1``
(one BUFx12f to 14 leaf buffers over 53 um of the south band below lane 1) carried
100 fF of wire in its SPEF, against 49 fF in run top-32, and its global route had
taken 38 guide boxes on M6 and 14 on M7 against 12 and 4 in run top-32. Its leaf
inputs had 435 to 439 ps of slew at SS, and the registers behind leaf 1 had their
clock at 439.4 ps at FF where the lane that drives them had its clock pin at 133.2 ps
(``u_lane0/bb_data[47]`` to ``u_decimator/newest_q[47]``: -116.2 ps of hold). The
latest ``clk_core`` arrival at SS was 692.7 ps, over the 595 ps insertion target.
At the tree stage the same branch had no slew miss: the detour came with the global
route in the crowded band.

Fix (commit ``06a6b31``, ``flow/scripts/top_eco_clock_nets.tcl``): each pass splits
a clock net with a load over 300 ps of slew at SS where its loads lie furthest apart,
and puts a buffer of the driver's cell at the centre of the group whose removal leaves
the driver's net the shorter span; both nets are routed again by the pass, inside the
box of their pins. The split runs after the incremental global router has started, so
that the two nets' parasitics come from their global routes. On the routed database,
the ten western leaves went behind the new buffer at (291.6, 21.5) um, and
``u_decimator/newest_q[47]``'s clock came to 292.2 ps at FF and its hold to +32.4 ps.

The ECO was started twice on this database: at commit ``c0a0fdf`` (stopped in its
first pass's route when the clock branch was found) and at commit ``06a6b31``. The
second is the run's ECO. Its first pass split the branch (FLW-0153), swapped 161
cells on setup, made 376 hold buffers in the functional mode, 181 behind the lanes
and 70 at the scan inputs, removed the hold buffers over their margin, and gave
2,092 nets to the route. The first route session stopped on DRT-1231 at
``lane[1].u_control/offset_q[8]/SE`` (the scan-enable net that held the south band's
markers in run top-32) and the second went on in a new session: 24,097 violations after
the first iteration, 2,686 after the ninth, about four minutes an iteration.

Run top-38's first pass: the incremental route in the south band
----------------------------------------------------------------

After its first call of ten iterations, the second route session had 1,912
violations left, all 1,715 markers of its report at x = 280 to 340 um, y = 10 to
30 um (837 in x = 320 to 340 um, y = 10 to 20 um): end-of-line keep-outs and shorts on
M2 to M4. The pass's placed database holds, in the 20 x 18 um window at x = 320 to
340 um, y = 8 to 26 um, 251.4 um2 of cells (70% of the window, fill left out) with
4,633 signal pins: 569 cells of the top's flattened logic, 175 of the decimator, 54 of
the exchange registers, 313 of the pass's hold buffers and 146 older ones, 331
repeaters (repair, long-wire and slew buffers), 82 clock buffers and clock loads, and
above 37 of the ``out_data`` port pins on the edge below. The pass's hold buffers form chains of 8 to
13 BUFx2 ahead of ``u_decimator/newest_q``, ``u_x_exchange/send_q``,
``u_y_exchange/send_q`` and the exchange ``hold_q`` registers, which take lane outputs
below lane 1. The tree stage leaves the top's register groups 40 to 100 ps behind
the lanes' registers at SS (``flow/scripts/top_cts.tcl``, trunk balance), so every
such path needs that much hold delay, and the ECO counts 9 ps a buffer at FF where a
BUFx2 gives 13 to 19 ps.

The second call started at 3,807 violations. The ECO was stopped there, and the pass's
route policy changed (commit ``95d24af``): a pass that routes more than 1,000 nets
again takes the full route on new global routes at once, in its first route session;
smaller passes keep the incremental route. The ECO of run top-38 was started again at
that commit.

Run top-39: hold delay cells in the first pass (trial)
------------------------------------------------------

A trial of the first pass at commit ``06a6b31``, with the ECO's hold chains made of
HB4xp67 (36 to 41 ps at FF against 13 to 19 ps for a BUFx2 at the same loads, 1.4 times
the area) and counted at 30 ps a cell, made 138 functional, 139 lane and 23 shift-mode
hold cells (run top-38: 376, 181 and 70 BUFx2). In the window above it left 238.3 um2
of cells (66%) and 4,183 signal pins (top-38: 251.4 um2 and 4,633): the hold cells are
a tenth of the window's pins, and the rest is the band's own logic, repeaters and
clock cells. Its incremental route, after the same DRT-1231 restart, went from 23,007
violations after the first iteration to 321 after the tenth (run top-38 with BUFx2
chains: 24,097 and 1,912), and the second call stood at 363 to 371 after nine more
iterations. The platform bars the HB cells with every other ``*xp*`` cell, and their
pin access in this band was not tried at sign-off; the change is not committed.

Run top-38's first pass with the full route
-------------------------------------------

At commit ``95d24af`` the first pass made the same edits (2,092 nets to route again,
FLW-0155) and routed them in full mode in its first session: 29,051 violations after
the first iteration, then 2,478, 1,373, 121, 14, 2, 2 and none after the eighth. The
session wrote its 79 threshold swaps into the database as routed (FLW-0151). Read after
its extraction with the flow's margins: setup +8.0 ps at SS, hold -63.5 ps at FF.

The hold miss is the split branch again. The full route took the new net
``eco_clock_0_net19365`` (one BUFx12f to ten leaf buffers) to 56 fF, and its wire to
``clkbuf_leaf_13_clk_core_tap_lane1`` to 58.1 ps at SS: the registers behind that leaf
had their clock at 369.6 ps at FF against 253.1 ps for those behind leaf 14 on the same
branch (scan path ``u_x_exchange/send_q[50]`` to
``u_x_exchange/to_lane[1].from_relative[1].used.to_slot[0].hold_q[5]``, -63.5 ps), and
the latest ``clk_core`` arrival at SS was 614.0 ps, over the 595 ps insertion target.
The next slowest clock wires on that database take 26.3 to 47.4 ps at SS (the SRAMs'
clock nets and the trees' first nets in the west block). A second split of that net at
the 50 ps mark was tried in a session on the pass's database: the leaf stayed on the
original net and still read 85.0 ps from its driver, since its route is the one to
change, and a new estimate of the unsplit net's parasitics
(``est::estimate_parasitic_net``) stopped that session with signal 11. Neither is
committed. The second pass (856 nets, incremental route) went on at commit
``95d24af``, which repairs the hold of those paths with buffers and leaves the latency.


Run top-38's second and third passes
------------------------------------

The second pass (commit ``95d24af``) found no clock net over the slew limit, gave 856
nets to the route, and routed them incrementally in one call: 15,449 violations after
the first iteration, 92 after the seventh, none at the end of the call; its eighth
iteration ran on one thread for about 25 minutes at 18.6 GB. One hold swap was written
into the database as routed. Read after its extraction with the flow's margins: setup
+7.6 ps at SS (TNS 0), hold +0.4 ps at FF, 9,153.0 um2 of cells. The third pass made
11 cells (two hold buffers behind the lanes) and gave 25 nets to an incremental route.

Run top-38's end and sign-off
-----------------------------

The third pass routed its 25 nets clean (723 violations after the first iteration, 34
after the second, 12 after the third, none at the end). Read after the last extraction
with the flow's margins: setup +7.6 ps at SS, hold +0.3 ps at FF, 61,902 cells,
9,154.2 um2, 6.3% SLVT. The make's own ``signoff run signoff/fulda_ddc.toml -j 7``
failed only its ``record`` check, on run top-16's figures in ``runs/signoff.csv``::

   fail cell_area_um2: 9154.2, recorded as 8900.9 (within 178)
   fail wire_length_um: 7.6487e+05, recorded as 7.8917e+05 (within 1.58e+04)
   SIGNOFF FAIL fulda_ddc (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

``signoff run signoff/fulda_ddc.toml --record -j 7 --out build/signoff_record``, started
beside it on the same build, wrote the figures::

   SIGNOFF PASS fulda_ddc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lane's sign-off in the same make (commit ``95d24af``)::

   SIGNOFF PASS ddc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's own folder, which has no
locked limits beside it to compare. The DRC check took 2,204 s and the mutants 2,305 s
of the top's run.

Worst paths at sign-off (extracted parasitics, the SDC alone):

========  ======  ======  =========  ==================================================================================
Level     Mode    Corner  Slack      Path
========  ======  ======  =========  ==================================================================================
lane      func    SS      +21.1 ps   ``skew[9]`` to ``u_skew/lane_slot[0].u_skew/sum_row[11]`` (setup)
lane      func    SS      +27.2 ps   ``u_accumulators/acc_data[13]`` to ``u_accumulators/mean_total[21]`` SI (hold)
lane      func    FF      +266.2 ps  ``u_mixer/corrected_16[30]`` to ``yo_data[30]`` (output setup)
lane      func    FF      +6.2 ps    ``u_derivative/derivative[0]`` to ``skew[3]`` SI (hold)
lane      shift   SS      +357.9 ps  ``u_buffer/storage_valid[3]`` to ``u_buffer/read_data[13]`` (setup)
lane      shift   FF      +6.2 ps    as func FF (hold)
top       func    SS      +7.6 ps    ``u_registers/lane_enable_q[3]`` to ``u_registers/decisions_q[15]`` (setup)
top       func    SS      +14.2 ps   ``u_decimator/part[1].hb1[0].u_sum/pair_sum_q[38]`` to ``final_stage.final_q[10]`` SI (hold)
top       func    FF      +289.7 ps  ``u_y_exchange/send_q[126]`` to ``u_snapshot/stage_q[126]`` (setup)
top       func    FF      +0.3 ps    ``u_registers/response_data_q[15]`` to ``u_axi/rdata_q[15]`` (hold)
top       shift   SS      +758.5 ps  ``u_axi/u_reset/stage2_reg`` to ``u_registers/u_cfg_state/stage1_reg`` (setup)
top       shift   FF      +0.3 ps    as func FF (hold)
========  ======  ======  =========  ==================================================================================

Top figures: 644.76 x 107.46 um (69,285.9 um2 against the goal of 69,320 um2), static
IR drop 1.50% (10.5 mV, the SRAMs' 5 mW each an estimate), 160.9 mW in the workload,
no DRC marker, LVS traced, mutants 28 of 30 (17 of 20 in control logic), coverage 100%
of lines and 99.8% of branches, ``out_data`` output setup +180.2 ps at SS and hold
+23.4 ps at FF. Sign-off's clock figures: 517.6 ps of ``clk_core`` latency and
185.6 ps of skew, with every port register group within its skew limit and no clock
pin over 60 ps of slew at TT.

The project's own checks on run top-38
--------------------------------------

``make checks`` ran in the same make, on the same build:

- scan shift: PASS, 10 chains in the lane and 56 in the top, every bit out as shifted in;
- four-state reset: PASS, 1,344 ``clk_core`` cycles on 15 output groups, no unknown;
- flat timing on the stitched SPEF: PASS, func setup +7.6 ps at SS and +289.7 ps at FF,
  hold +14.2 ps at SS and +0.3 ps at FF; shift setup +357.9 ps at SS and +616.6 ps at
  FF, hold as func;
- SLVT share: PASS, 0.4% of the lane's cells and 6.3% of the top's;
- trunk report: FAIL. Flat at SS the top's 8,722 ``clk_core`` sinks arrive from 419.6
  to 617.0 ps::

     FAIL clk_core insertion 617.0 ps (at most 595)
     FAIL clk_core skew block-wide 197.5 ps (at most 100)
     FAIL clk_core skew in top 197.5 ps (at most 80)

  The lanes' skew is 29.7 ps each, ``clk_cfg`` 554.0 ps with 4.1 ps of skew, the
  ``clk_subK`` 121.6 to 143.2 ps with 6.5 ps, and the regional gate pins lie within
  19.3 ps. The late sinks are those behind the split branch's detoured net (first
  pass, above);
- utilisation: FAIL for the top, 52.1% (9,271.0 um2 of cells and 5,617.9 um2 of SRAMs
  in 28,557.2 um2 outside the lanes and halos) against 52%; the lane 53.8% against 54%.
  The ECO's hold chains (above) are the growth since placement;
- floorplan check on both final databases: 9 of 9 passed at each level.

The make therefore ended with ``make: *** [Makefile:77: signoff] Error 1``. These
misses are the project's own targets, which ``signoff`` does not judge; they are not
rows of ``signoff/pending``, whose rows name the command's own items.
