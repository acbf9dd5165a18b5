Derived outlines and the ECO's fixes at their stages (runs lane-11 to lane-15, top-19 to top-21)
================================================================================================

Three changes were made together, because both levels had to be rebuilt for each:

- the wrapped exchange slot goes through a register below the sending lane (review row
  C1), which adds ``xo_next`` and ``yo_next`` to the lane;
- both outlines are derived at the floorplan from the synthesised cell area and the
  utilisation targets (``flow/scripts/lane_floorplan.tcl``,
  ``flow/scripts/top_floorplan.tcl``; the derivation is in the specification, Outline
  at RTL freeze);
- the fixes that the nine ECO passes of runs top-14 to top-16 made on the routed top
  are made at the stages where their causes arise, and the ECO runs in two passes.

All runs below were made by ``make`` in scratch clones with pinned thread counts (six
or seven), with the scripts of the commits named. None of them is a clean rebuild of
one commit.

``signoff run signoff/ddc_lane.toml -j 6`` on run lane-15 passed 25 checks, among them
bench, gatesim, equiv, slack (setup +21.1 ps, hold +6.2 ps), electrical, drc, lvs, ir,
mutants and coverage, and failed two, neither on the layout: ``goals``, because the
pending row of the outline goal no longer has a miss under it (9,376.5 um2 against
9,410 um2), and ``record``, whose recorded figures are run lane-9's (core, die and wire
length). The run was not recorded, and lock was not applicable in the clone.

Lane
----

=========  ==============================  ===========  =========  ========  ===========  ======
Run        Change                          Outline      Setup      Hold      Utilisation  Router
                                           (um)         (ps)       (ps)                   DRC
=========  ==============================  ===========  =========  ========  ===========  ======
lane-11    frozen RTL, derived outline,    120.96 x     +7.3       +3.8      53.4%        0
           hold margin 10 ps               77.76
lane-12    hold margin 15 ps               120.96 x     +4.6       +10.3     54.0%        0
                                           77.76
lane-13    changed RTL, hold 13 ps         121.39 x     +14.2      +5.9      53.2%        0
                                           78.03
lane-14    outline from lane-13's growth   120.58 x     +13.0      +5.2      53.7%        0
                                           77.76
lane-15    slew margin 30% at global       120.58 x     +21.1      +6.2      53.8%        0
           route                           77.76
=========  ==============================  ===========  =========  ========  ===========  ======

Setup and hold are the ECO stage's figures at SS and FF, utilisation that of
``scripts/check_utilisation.tcl``. Every run had no global-route overflow.

Run lane-11's incremental global route, after the repair on global-route parasitics,
stopped with::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (52, 122) usage=65535 limit=2500

The usage of 65535 is a wrapped counter in the router, not congestion (the first
route of the same session had no overflow, with M2 at 50%). The stage now catches the
error and routes every net again from the start (``FLW-0133``). Runs lane-11 and
lane-12 took that path; runs lane-13 to lane-15 did not meet the error.

Flat timing reads hold inside the lane 4 to 6 ps worse than the lane alone, so the lane
needs about 6 ps of its own. With 10 ps of hold margin in the tree and global-route
stages, run lane-11 kept 3.8 ps once routed; its ECO found six endpoints under 6 ps but
no cell to swap, since they are scan paths from flop to flop. With 15 ps, run lane-12
kept 10.3 ps for 786 more hold buffers and read 54.0% utilisation, at the limit. The
flow uses 13 ps, and the ECO's threshold swap takes every hold path under 6 ps.

The changed RTL synthesised 0.7% larger than the frozen RTL (4,266.1 against
4,236.4 um2), most of it a different mapping of the same logic. With the 1% allowance
of run lane-11 the lane became 121.39 x 78.03 um (9,472.2 um2), over the 9,410 um2
goal. The outline now takes run lane-13's growth and a 0.5% allowance, which gives
120.58 x 77.76 um (9,376.5 um2).

Run lane-14 at that outline left 26 slew misses of up to 331.9 ps against the 320 ps
limit, all on the 96 loads of one control net in the lane's south-west corner and the
NAND gates behind them. Global-route repair had held that net under its 20% margin on
the estimated wires. Run lane-15 takes a 30% slew margin there and has no electrical
miss.

Top
---

Runs top-19 and top-20 used run lane-9's views (the frozen RTL) and the derived top
outline for that lane (649.62 x 108.27 um); run top-21 used the changed RTL and run
lane-15's views (644.76 x 107.46 um, 69,285.9 um2).

With the lanes' margins applied, placement read +3.5 ps of setup in runs top-19 and
top-20 and -1.0 ps in run top-21, where run top-18 without them had read +44.7 ps. Placement
gave 18 input and 18 output ports their buffers after the chains were stitched, which
the ECO's step 3a had done before.

The derived outline put three taps under the trunk's root buffer site, where the
placement check found them outside the rows (``DPL-0004``, run top-19). They now move
east of the site in the floorplan (``FLW-0132``).

Run top-19 repaired hold to 15 ps at the clock tree, with 5 ps more on the 892
registers that the lane outputs reach. It took 4,790 hold buffers where run top-18
had taken 2,824, 1,800 of them more in the south band, and its first global route was
still in its congestion iterations after an hour (run top-18's had needed none). The
tree stage is back at 10 ps (2,915 hold buffers in run top-20), global route repairs
to 15 ps, and the 5 ps behind the lanes is kept for the ECO alone.

Run top-20's first global route then stopped with 3 overflow on M6, in three gcells
over lane 1 where two south-band nets had detoured between the M6 straps, with M6 at
34% and M7 at 6% of their resources. M6 and M7 now route with an adjustment of 0.10.

Run top-20's repair rounds ended at +0.4 ps and then -29.7 ps of setup. The long-wire
buffers placed after them, and the reroute that followed, left -229.2 ps on the path
from ``lane[3].u_control/offset_q[6]`` into ``u_lane3/ctl_offset[6]`` (412.6 ps on
one wire). Placed ahead of both rounds, the wire step took 762 buffers on the
unrepaired routes, and its first ``insert_buffer`` stopped with signal 8 in
``dpl::Opendp::pointOffMacro`` before the session had legalised anything. The wire
step now runs between the two rounds, after the first round's legalisation.

Run top-21 (changed RTL, lane-15's views) placed at -1.0 ps and came out of the tree at
+7.1 ps of setup and +5.9 ps of hold, with 3,164 hold buffers. Its global route had
no overflow, and its stage read:

==============================================  ===========  =========
Step                                            Setup (ps)   Hold (ps)
==============================================  ===========  =========
first global route, before repair               -71.2        -33.6
first round, after ``repair_timing -setup``     -9.3         --
long-wire step                                  298 buffers
second round, after ``repair_timing -setup``    +0.4         --
after the last incremental route                -173.9       +5.9
==============================================  ===========  =========

The worst paths run between the west block and lane 3, about 500 um: from
``lane[3].u_control`` into ``u_lane3``'s ``ctl_gain``, ``ctl_offset`` and ``ctl_skew``
pins (-173.9 to -49.6 ps) and from lane 3's status outputs into ``u_align`` (-98.6 to
-47.2 ps). On the worst, one wire of 52.5 fF behind a BUFx3 takes 310.9 ps; the
repairs had sized that path on the routes before the last incremental route, which
moved it. The placer had put these registers in the west block, although the
specification places every register at a lane boundary below its lane.

Run top-22 tried three ways of holding the 816 registers that take a lane output or
drive a lane input (none is shared between lanes) below their lanes, with run top-21's
synthesis and lane-15's views, and none reached the end of placement:

- one region per lane over the south band below it: the global placer keeps every
  other cell out of a region, so it raised its density from 0.62 to 0.88 (GPL-0302);
- regions of eight rows under each lane: the global placer stopped with GPL-0307
  (divergence);
- each register placed FIRM at the x of its lane pin, in four and then eight rows under
  the lane's halo: ``place_fixed`` found no free site for
  ``u_y_exchange/send_q[41]`` near x = 208.7 um under lane 0. Most of lane 0's 212
  boundary registers (about 1.2 um wide each) are exchange registers whose pins lie
  within about 40 um of the lane's south edge, so eight rows within the search reach of
  10.8 um fill up; they need more rows, or a wider spread.

None of these is in the committed flow. Run top-21's route is therefore the flow's
figure with these registers left to the placer. It has no router violation after its
last iteration, and its report (the SDC alone, SS and FF) reads:

==========================  ===========  ==========  =========  ===========
Run                         Setup (ps)   TNS (ps)    Hold (ps)  Cells
==========================  ===========  ==========  =========  ===========
top-18, old flow            -73.4        -326.0      -5.0       n/a
top-21, this flow           -109.3       -748.0      -0.2       60,919
==========================  ===========  ==========  =========  ===========

The worst endpoints are again registers that take a lane output far from the lane:
``u_decimator/part[0].held_q[29]`` (-109.3 ps), ``u_align``'s status registers of lane
3 (-109.1 to -44.1 ps), and ``u_lane3/ctl_gain[8]`` (-72.5 ps). Hold is 4.8 ps better
than run top-18's before the ECO.

Run top-21's first ECO pass read -112.5 ps of setup with the lanes' margins. Its
threshold swaps (19 on the gate clock paths, which took the eleven gate pins from
266.8-313.8 ps to 266.8-290.8 ps, and 455 on setup paths) left one setup endpoint under
5 ps, and ``repair_timing`` then found no setup miss. It added 1 functional hold
buffer, 15 behind the lanes and 83 at the scan inputs, and removed 726 hold buffers
over their margin, so global route's 15 ps of hold left many more than were needed.
Its detailed route of 950 changed nets and 576 neighbouring ones was running when
this record was written, so the pass has no routed figure here.

Resizer fault
-------------

The ECO keeps the incremental global router started ahead of ``repair_timing``
(commit ``585738f``). The smallest case found that shows the fault is four steps on
the fifth ECO pass of run top-17 (``6_eco_5.odb``): read the database with the
libraries and the functional SDC, read its SPEF for each corner, and call
``repair_timing -setup``. Both sessions stopped at the first move:

=========================================  ===============================================
Session                                    Result
=========================================  ===============================================
lanes' margins, ``-setup_margin 5``        signal 11 in ``GlobalRouter::getPinGridPositions``
                                           from ``UnbufferMove`` (buffer removal), WNS
                                           -45.4 ps at ``u_estimator/acc_q[165]``
no margins, ``-setup_margin 45``           the same, WNS -25.6 ps over 56 endpoints
=========================================  ===============================================

With ``-skip_buffer_removal`` the first move is a cell swap, which stopped in
``GlobalRouter::addDirtyNet`` instead (``runs/top_make_rebuild.rst``). In every case
the resizer reaches the global router's view of a net on a routed database that has
no global-route session.
