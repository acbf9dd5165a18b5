Trunk spacing, lane margin and hold buffer removal (run top-16)
===============================================================

Run top-16 continues run top-15 (``top_views_eco.rst``) with two more ECO passes on the
database of its seventh, now the stage ``6_eco_7``. It answers the three items that run
top-15 left open: two routing markers at the ``clk_cfg`` trunk, flat setup misses into
lane 3, and a top utilisation 12 um2 over its limit. Setup is at SS and hold at FF
unless stated.

Trunk spacing
-------------

Sign-off's routing check marked ``net10825`` on M6, 0.064 um from ``clk_cfg_root`` over
3.4 um (x = 234.3 to 237.7 um, y = 12.1 um). The trunk rule (``flow/scripts/top_cts.tcl``)
gives M6 and M7 three times the minimum width (0.096 um) at double spacing (0.064 um).
The technology LEF's spacing table of both layers asks 0.072 um beside a wire wider
than 0.033 um::

    SPACINGTABLE
     PARALLELRUNLENGTH 0.0
     WIDTH 0.0 0.032
     WIDTH 0.033 0.072 ;

The router took the rule's spacing for the whole requirement, and ``drt::check_drc`` on
the database, with the rule's spacing raised to 0.072 um or with the rule taken off the
trunk nets, marked nothing there; only sign-off's check, which reads the wires back
from DEF, saw it. The ECO now raises
the rule's spacing to the table's value for the rule's width (``FLW-0123``, 64 to 72
database units on M6 and M7), reads every signal wire on M6 and M7 near the trunk and
routes again each net closer than that to a trunk wire (``FLW-0125``: ``net10825``
only). The tree stage of run top-16 still wrote the old rule; the tree stage now sets
the table's spacing itself (``FLW-0128``), and the ECO finds nothing left to raise
(``runs/top_make_rebuild.rst``).

Lanes' setup margin
-------------------

The flat timing of run top-15 failed by up to 22.9 ps at SS on paths from
``lane[3].u_control`` into lane 3's ``offset`` and ``skew`` registers, which the top
passed with +15.9 to +24.5 ps at ``u_lane3``'s ``ctl_offset`` and ``ctl_skew`` pins
(33 to 40 ps apart). The lane's view folds the lane's clock insertion (about 190 ps)
and the input wire and gate into one setup arc, without the 5% derate that flat timing
applies to both, and at a fixed input slew where the pins saw up to 199 ps. The ECO
session now sets 65 ps of setup uncertainty (the SDC's 25 ps and 40 ps more) at the
lanes' ``clk_core`` and ``clk_sub`` pins; sign-off reads the SDC alone. With it, eight
endpoints read below 5 ps, and the threshold swaps took 52 cells on their paths to SLVT.

``repair_timing`` was left with nothing to do on purpose. On this database its
threshold swap on the path into ``u_lane3/ctl_skew[10]`` stopped the pass twice with
signal 11 in the global router's net callback::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

A session with only the seventh pass's database, the 40 ps margin, ``repair_design``
and ``repair_timing`` stopped the same way, with and without the trunk change. The
resizer's ``remove_buffers`` and ``insert_buffer`` stopped there as well (below), while
``replace_cell`` from Tcl and edits made straight in the database did not. The swap
step now works to the 5 ps margin of ``repair_timing``.

The ``scan_in`` bound
---------------------

The worst flat miss of run top-15 was the functional-mode bound of ``scan_in[31]``
into ``u_lane3/nco_phase_q[2]/SI``: 925.2 ps against one core period, -52.0 ps. The
top read the same path with +192.0 ps at ``u_lane3/scan_in[1]``, because the bound
ignores clock latency and the view's setup arc subtracts the lane's insertion.
``scan_in`` is held by the tester in that mode and no scan flop selects it, so the
bound is now two core periods, as ``scan_out``'s already was
(``constraints/fulda_ddc.func.sdc`` gives the reason).

Hold buffers over their margin
------------------------------

Of the top's 3,907 hold buffers, 535 had over 30 ps of hold slack on run top-15: each
pass adds buffers on the timing of its time, which the later passes change. The ECO now removes a hold buffer when each of its
loads keeps 15 ps of hold without it, or 20 ps where the load's worst hold path starts
at a lane (the margin of the lanes' hold repair). The loads join the buffer's input net,
which is routed again. Their parasitics are missing until then, so the loss is read
from the driver's output to the load, which counts the wires on both sides of the
buffer as lost. Trials on the seventh pass's database, all at one margin:

==========  ==================  ====================
Margin      buffers removed     worst hold after
==========  ==================  ====================
20 ps       100                 +2.5 ps
15 ps       308                 +2.5 ps
10 ps       677                 -7.9 ps
==========  ==================  ====================

The buffer's own delay as the loss, in the first trial, left -15.7 ps. Four attempts
of the eighth pass failed before the one adopted:

- removal ahead of ``repair_design``, and then after every repair, with the threshold
  swaps working to 0 ps: signal 11 in ``GlobalRouter::addDirtyNet`` at the first
  threshold swap of ``repair_timing``, both times (the fault above);
- swaps to 5 ps, removal after the repairs, nets destroyed in the database and joined
  nets kept as objects: the pass routed clean and wrote its database, then stopped
  after its last report with ``wrong # args: should be "open fileName ?access?
  ?permissions?"``, which no command of the script could give. A removal up a chain
  deletes the net that an earlier one joined, and the joined nets were read again
  later. They are now kept by name and looked up again. A ninth pass on its routes
  found 62 endpoints behind the lanes under their 20 ps margin, which the 15 ps of the
  removal had left, and stopped with signal 11 at the resizer's ``insert_buffer``, so
  the removal now keeps 20 ps behind the lanes;
- removal by the resizer's ``remove_buffers``: signal 11 in the same callback.

The pass adopted removed 233 buffers (15 ps, or 20 ps behind the lanes), routed 227
nets again, and the router finished its first call with no violation. A ninth pass on
its routes found one hold endpoint behind a lane under the 20 ps margin and stopped
with signal 11 at the resizer's ``insert_buffer`` for it. Hold buffers are now made in
the database (``odb::dbInst_create``, the load moved to a new net), as the output port
buffers already were. The eighth pass ran as ``6_eco_7`` to ``6_eco_8`` with the
version of the script before that change and the derate below.

Flat timing of the eighth pass's sign-off netlists and parasitics (the run before the
ninth pass; ``signoff`` on it passed every check but routing, which failed only on
the pending row of run top-15, nothing failing under it):

- func SS setup: -5.1 ps at one endpoint, the wrapped exchange slot of review row C1,
  ``u_lane0/u_mixer/corrected_16[0]`` into
  ``u_y_exchange/to_lane[3].from_relative[1].used.to_slot[1].hold_q[0]``, which the
  top read with +7.6 ps. The lane-3 misses and the ``scan_in`` bound were gone.
- func FF hold +2.5 ps, func SS hold +7.9 ps, shift mode passes at both corners.

Paths out of a lane start with the view's clock-to-output arc (488 ps on that path),
which holds the lane's clock insertion and output path as one number. The ECO session
now also gives the lanes' arcs 10% of late derate in place of the SDC's 5%
(``set_timing_derate -late -cell_delay 1.10`` on ``u_lane*``), which took that path to
-16.7 ps there. The ninth pass, the stage ``6_eco``, moved five cells of the path to
SLVT, added one hold buffer behind a lane and removed two, and routed four nets clean
in one call.

==================================  ==================  ==================  ==================
Figure (ECO's own timing)           pass 7 (top-15)     pass 8              pass 9
==================================  ==================  ==================  ==================
cells                               59,523              59,290              59,289
cell area                           8,917.9 um2         8,901.0 um2         8,900.9 um2
SLVT share                          7.8%                7.9%                7.9%
setup, with the lanes' margins      -24.1 ps            +7.6 ps             +8.3 ps
hold                                +2.5 ps             +2.5 ps             +2.5 ps
router violations                   0                   0                   0
==================================  ==================  ==================  ==================

The setup of pass 7 and pass 8 is read with the 40 ps at the lanes' clock pins only,
that of pass 9 with the lanes' derate as well.

Sign-off
--------

``signoff run signoff/fulda_ddc.toml --record`` on the ninth pass's final database:
**SIGNOFF PASS** with 29 checks passed (not applicable: frozen, antenna, rebuilt,
faults, record).

- slack: setup +11.9 ps at SS (``u_estimator/total_q[29]``), +200.2 ps at TT,
  +230.1 ps at FF; hold +2.5 ps at FF, +5.7 ps at TT, +7.9 ps at SS; shift mode
  +684.5 ps of setup at SS and the same hold.
- routing: no marker, the trunk neighbour included. drc: no marker. lvs passes.
- electrical, clocks (clock slew 26.5 ps), equiv, rtl, gatesim, crossings, ir (1.39%
  on VDD, 1.53% on VSS, 10.7 mV), power (160.9 mW), mutants (28 of 30, 17 of 20) and
  coverage (100% of lines, 99.8% of branches) pass. ``runs/signoff.csv`` holds this
  run's figures.

Worst paths of the top at sign-off, with extracted parasitics (the lanes by their
views):

=====  ======  =========  ===============================================================
Mode   Corner  Slack      Path
=====  ======  =========  ===============================================================
func   SS      +11.9 ps   ``u_estimator/total_rows_q[71]`` to ``u_estimator/total_q[29]``
                          (setup)
func   SS      +7.9 ps    ``u_decimator/part[1].hb1[0].u_sum/middle_q[126]`` to
                          ``final_stage.final_q[64]`` (hold)
func   TT      +200.2 ps  ``u_output/valid_q`` to ``out_valid`` (setup)
func   TT      +5.7 ps    ``u_decimator/part[1].previous_q[125]`` to
                          ``u_decimator/newest_q[249]`` (hold)
func   FF      +230.1 ps  ``u_output/valid_q`` to ``out_valid`` (setup)
func   FF      +2.5 ps    ``u_decimator/part[1].previous_q[47]`` to
                          ``part[1].hb1[1].u_sum/centre_q[15]`` (hold)
shift  SS      +684.5 ps  ``u_axi/u_reset/stage2_reg`` to
                          ``u_registers/u_cfg_state/stage1_reg`` (setup)
shift  TT      +747.9 ps  as shift SS (setup)
shift  FF      +782.9 ps  as shift SS (setup)
shift  all     as func    the same hold paths and figures as func
=====  ======  =========  ===============================================================

The worst setup path is the estimator's final adder, launched and captured behind the
estimator's clock gate (times in ns, from ``timing/func/SS/setup.rpt``)::

   0.5008 ^ u_estimator/total_rows_q[71]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
   0.6011 v u_estimator/total_rows_q[71]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
   0.6391 v load_slew15679/Y (BUFx10_ASAP7_75t_L)
   ...
   1.1938 v u_estimator/_16392_/Y (MAJx2_ASAP7_75t_R)
   1.3161 v u_estimator/total_q[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   1.3169 ^ u_estimator/total_q[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.0119   slack (MET)

The project's own checks on this database:

=================================  ==========================  ==========================
Check                              run top-15                  run top-16
=================================  ==========================  ==========================
scan shift, 56 top chains          pass                        pass
four-state reset                   pass                        pass
utilisation, top                   52.04% (fail)               51.98% (9,017.6 um2 of
                                                               cells, limit 52%)
SLVT share, top                    7.8%                        7.9%
trunk: clk_core insertion          530.7 ps                    530.7 ps
trunk: skew in the top / block     56.8 / 68.8 ps              56.8 / 68.8 ps
trunk: regional gate clock pins    15.9 ps                     15.9 ps
flat timing, func SS setup         -52.0 ps, 8 endpoints       +5.0 ps
flat timing, func SS / FF hold     +15.1 / +2.5 ps             +7.9 / +2.5 ps
flat timing, shift SS / FF         pass                        pass (+356.2 ps setup,
                                                               +2.5 ps hold at FF)
=================================  ==========================  ==========================

With the lane's sign-off of run lane-9, both levels pass the command and every check
of the project's own, and ``signoff/pending`` is empty.

Known weaknesses
----------------

- The resizer's edits (``repair_timing``'s moves, ``insert_buffer``,
  ``remove_buffers``) stop with signal 11 on the databases of the seventh pass and
  later. The ECO's threshold swaps (``replace_cell``) and its hold buffers and
  removals (made in the database) avoid them, but ``repair_design``,
  ``repair_timing`` and the long-wire and useful-skew steps, which use the resizer,
  would stop a further pass wherever they found work. They found none in pass 9.
  The same fault stopped the sixth pass of run top-17; the ECO now starts the
  incremental global router ahead of ``repair_timing``, which avoided it there
  (``runs/top_make_rebuild.rst``).
- The database is the product of passes run with successive versions of
  ``flow/scripts/top_eco.tcl`` (passes 1 to 3 of run top-14,
  4 to 7 of run top-15, 8 and 9 here). ``make`` from a clean checkout runs all nine passes
  with the version committed; that build (run top-18) had not ended when this record
  was last changed, and run top-17 reran the nine passes on run top-15's route
  (``runs/top_make_rebuild.rst``).
