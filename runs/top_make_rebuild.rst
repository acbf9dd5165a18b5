Rebuild by make and the resizer fault (runs lane-10, top-17 and top-18)
=======================================================================

Run top-16's database is the product of ECO passes run with successive versions of
``flow/scripts/top_eco.tcl``. Two rebuilds test what the committed scripts give:

- runs lane-10 and top-18: ``make signoff FLOW_THREADS=7 THREADS=7`` in a clean clone
  at commit ``d9c5f85``, with ``build/`` empty;
- run top-17: ``make -o build/fulda_ddc/5_route.odb top-final top-views
  FLOW_THREADS=8`` in a clean clone at the same commit, with ``build/`` holding run
  lane-9 and run top-15's stages up to the routed top (``5_route``), so that only the
  nine ECO passes, the final stage and the views are made.

Commit ``d9c5f85`` makes each ECO pass a target of its own (``stamps/6_eco_N.done``),
so that a rebuild that stops resumes at the pass it stopped in, and has the tree stage
set the trunk rule's spacing to the M6/M7 spacing table (``FLW-0128``), which run
top-16 did in its ECO.

Lane (run lane-10)
------------------

The lane took about 40 minutes from synthesis to its views. Its DEF, final netlist, LEF
and the three Liberty views are byte for byte those of run lane-9, and its SPEF differs
only in its date line. The ECO stage read +4.3 ps of setup and +0.1 ps of hold, as
lane-9's did.

Resizer fault
-------------

Run top-17's ECO passes read (setup at SS with the lanes' ECO margins, hold at FF; the
figures after each pass are on its own extraction):

=====  ===========  ==========  ===============================================
Pass   Setup (ps)   Hold (ps)   Changes
=====  ===========  ==========  ===============================================
1      -53.7        +3.2        32 resized, 271 cells added, 230 hold buffers
                                removed, 1,042 nets routed again
2      -29.5        +2.0        133 cells added, 32 hold buffers removed
3      -73.2        +2.7        4 resized, 16 cells added, 10 removed
4      -18.3        +2.7        5 cells added, 2 removed
5      -45.4        +2.8        4 resized, 1 cell added, 2 removed
6      stopped      --          signal 11 at the first cell swap of repair_timing
=====  ===========  ==========  ===============================================

From pass 3 on, one endpoint was left: ``u_estimator/acc_q[165]``, at the end of a
416 um chain of seven buffers from lane 3's ``acc_data[21]`` pin (first buffer at
x = 526 um) to the estimator's flop (x = 110 um) along the south band, with
segments of 104, 125 and 65 um.
The sixth pass stopped in its first move on that path::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::SizeUpMove::doMove(sta::Path const*, float)

This is the fault that stopped run top-16's eighth and ninth passes, and for which the
ECO makes its hold buffers and their removal in the database. Sessions on the fifth
pass's database (``FLOW_ECO_PASS="6_eco_5 ..."``, four threads) showed:

=====================================================  =================================
Session                                                Result
=====================================================  =================================
the stage up to ``repair_timing``                      signal 11, first move
``repair_timing`` ahead of ``repair_design``           signal 11, first move
every route guide destroyed first (622,398)            signal 11, first move
``global_route -start_incremental`` ahead of           no fault: 20 cells resized, the
``repair_timing``                                      path from -37.0 to +6.0 ps
``repair_design`` after that                           RSZ-0074: the guides of
                                                       ``net12106`` reach 1 of 26 pins
=====================================================  =================================

So the resizer starts the global router's view of the nets by itself, and on these
databases that view lacks a net, which the first swap on it then reads. Commit
``585738f`` starts the incremental router explicitly between ``repair_design`` and
``repair_timing``; it is never ended, since the stage makes its own guides for the nets
it routes again.

Run top-18's second pass (clean clone) stopped in its detailed route with
``FLW-0098``: the router had stopped with DRT-1231 on
``u_x_exchange\/to_lane\[1\]...hold_q\[14\]$_DFF_P_/SI``, but the stage found no
such line when it read its log at that moment (the line is in the log as written at the
session's end). Commit ``585738f`` reads the pin from the router's output captured in
the session (``utl::teeStringBegin``); it also unescaped the divider in the cell's
name, and the second pass of the rerun stopped with ``FLW-0098`` again, now naming the
pin: the database names this cell with the escaped divider as well (``u_estimator``'s
cells have a plain one). Commit ``b1d82c6`` looks the cell up as the router writes it
and, failing that, with the divider unescaped.

Run top-17
----------

Passes 6 to 9 of run top-17 then ran with commit ``585738f`` on the fifth pass's
database (eight threads, 5 to 18 minutes a pass):

=====  ===========  ==========  ===============================================
Pass   Setup (ps)   Hold (ps)   Changes
=====  ===========  ==========  ===============================================
6      +5.7         +2.9        20 resized, 1 cell added, 1 hold buffer removed,
                                10 nets routed again
7      +5.3         +2.9        1 hold buffer removed, 2 nets routed again
8      +0.7         +2.9        1 cell added, 1 removed, 3 nets routed again
9      +10.4        +2.9        3 resized, 1 removed, 6 nets routed again
=====  ===========  ==========  ===============================================

The last pass ends with 59,173 cells (8,888.6 um2 without fill and decap), 8.0% SLVT
and 49.1% of the top's own area by the stage's count. Passes 1 to 5 ran with commit
``d9c5f85`` and passes 6 to 9 with ``585738f``, so run top-17 too is the product of two
versions of the ECO script; they differ in the incremental router's start ahead of
``repair_timing`` and in the reading of a DRT-1231 pin, which no pass of run top-17 met.

``signoff run signoff/fulda_ddc.toml -j 14 --record`` in the clone on run top-17 gives
SIGNOFF PASS with 28 checks passed (not applicable: lock, whose reference copy of the
limits lies outside the clone, frozen, antenna, rebuilt, faults, record), in 19
minutes:

===========================  ==================  ==================
Figure                       run top-16          run top-17
===========================  ==================  ==================
setup, func, SS / TT / FF    +11.9 / +200.2 /    +10.4 / +200.2 /
                             +230.1 ps           +231.8 ps
hold, func, FF / TT / SS     +2.5 / +5.7 /       +2.9 / +6.0 /
                             +7.9 ps             +6.8 ps
setup, shift, SS             +684.5 ps           +684.3 ps
static IR drop VDD / VSS     1.39% / 1.53%       1.39% / 1.53%
power                        160.9 mW            160.9 mW
cell area                    8,900.9 um2         8,888.6 um2
wire length                  789,174 um          787,067 um
===========================  ==================  ==================

The worst setup path at SS runs from ``u_decimator/part[0].hb1[3].u_sum/high_q[14]``
to ``u_decimator/part[0].held_q[49]`` (+10.4 ps), and the worst hold path at FF from
``u_decimator/part[0].hb1[2].u_sum/centre_q[13]`` to
``lane[1].u_control/phase_copy.phase_q[11]`` (+2.9 ps). ``u_estimator/acc_q[165]``,
whose path stopped the sixth pass, is not among the ten worst ``clk_core`` endpoints of
the last pass's own report (``reports/6_eco_setup_end.rpt``, +10.4 to +20.5 ps with
the lanes' margins).

``make checks`` in the clone on run top-17 with lane-9 (four threads) passes every own
check: flat timing setup +10.4 ps at SS (func), hold +2.9 ps at FF and +6.8 ps at SS,
shift setup +356.2 ps at SS; ``clk_core`` insertion 531.4 ps, skew 58.5 ps in the top
and 69.2 ps block-wide, regional gate clock pins within 16.4 ps, ``clk_sub`` 130.7 to
140.4 ps with 4.0 ps of skew; scan shift through all 56 top chains and 10 lane chains;
the four-state reset simulation; utilisation 51.9% of the top's own area (9,005.3 um2
of cells with fill and decap left out, limit 52%), plain channels of 4 and 12 um; SLVT
8.0% of the top's cells.

``runs/signoff.csv`` keeps run top-16's figures, since run top-16 is the signed-off top
of this revision; run top-17's are in the table above.

Run top-18
----------

The clean clone's top is routed: placement +44.7 ps of setup and -27.8 ps of hold
(ideal clocks), clock tree +6.4 / +7.6 ps, global route after repair -136.8 / +2.2 ps,
detailed route -73.4 / -5.0 ps at 49.6% of the top's own area (run top-15: -101.1 /
-2.5 ps). Its first ECO pass read -34.1 ps of setup with the lanes' margins and +2.4 ps
of hold, with both commit ``d9c5f85`` and ``585738f``. The second pass stopped twice on
the DRT-1231 pin (above); the rebuild was started again at commit ``b1d82c6``, and its
ECO runs from the first pass, since the stage's script changed. Its first pass read
-34.1 / +2.4 ps again, and in the second the router stopped on the same pin, which the
stage now found (``FLW-0099``: its net loses its wires and the route runs again). The
ECO had not ended when this revision was written, so the top has no complete rebuild by ``make`` from a clean
checkout yet.
