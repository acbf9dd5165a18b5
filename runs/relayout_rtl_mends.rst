A new layout after the alignment, register, snapshot, estimator and buffer mends (runs lane-19, top-40 and top-41)
===================================================================================================================

Seven faults were mended in the RTL, one constraint and one sign-off reason, and
both levels were laid out again from a clean clone (``/var/cache`` build, eight
threads a level).

Faults and their tests
----------------------

Each bench check below was run on the RTL before the mends (commit ``cf3b742``'s five
modules with the new bench, ``signoff run --only bench``) and failed, and passes on
the mended RTL with all eleven runs.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Fault
     - Mend
     - Check and its line before the mend
   * - A ready fall between a start's decision and its first read left the start
       going (``ddc_align``)
     - a ready fall of a lane that counts clears the start pipeline
     - ``sub_reset_at_start`` (resets): "clk_sub1 reset with its ready fall in D+1:
       out_valid high for 41 cycles" (D+1 to D+4); ``realign_at_stop`` (startup):
       "STATUS 0002ff00, expected no lane ready, not aligned, no error bit and the
       snapshot armed" (D+1 to D+4)
   * - The four-cycle ready count ran across a change of the enabled lanes
       (``ddc_align``)
     - the count restarts when the lanes that count change
     - ``enable_change_at_start`` (startup): "first valid output in E+47, expected
       E+48 or later" and E+46 for a change in X+3
   * - A write cut off by rst_cfg_n before its handshake took effect
       (``ddc_axi_slave``)
     - issue is qualified by the synchronised reset
     - ``write_cut_by_cfg_reset`` (resets): "STEP_GAIN reads 00000bad after a write of
       00000BAD cut off 300 ps after S+1" and "STATUS 0002003f after a COMMAND.arm cut
       off"
   * - A SNAPSHOT read of vector 1023 moved an idle snapshot to done
       (``ddc_snapshot``)
     - ``last_write`` needs ``write_q``
     - ``snapshot_read_in_idle`` (resets): "then STATUS 0003003f, expected OKAY and
       state 0"
   * - The estimator's skip window missed the words of the sums before the burst
       (``ddc_estimator``)
     - an age counter keeps the status of the 15 cycles before the burst decision
     - ``skip_before_burst`` (loop): "gap of one word in a-17: DECISIONS went from 14
       to 16, expected 15", the same for a-11, a-6 and a realign in a-7
   * - The elastic buffer's valid bit was sampled by 25 ``clk_core`` flops, which a
       clk_sub reset could split (``ddc_elastic_buffer``)
     - ``read_word`` and ``read_valid`` sample the word and its bit once, and
       ``read_data`` and ``sts_gap`` are derived from them
     - ``make buffer-valid``: "storage_valid[14] is sampled by 25 clk_core flops"
       before, one after; ``make buffer-valid-bad`` passes only when the check fails
       on the former read port
   * - The func-mode scan_in crossing reason gave one core period
     - two core periods, as the SDC bounds it
     - the sign-off configuration's reason (no test)

The checks leave these cases out. Only E = X+2 and X+3 of the lane change are
driven, because the cycle that a later change meets is not fixed by the bench's
phases. The skip window has no case at either of its ends, and ``ctl_load`` is judged
through DECISIONS only. ``sub_reset_at_start`` does not judge the sticky bit of the
lane that is reset, which the Interface allows to be set.

Run lane-19
-----------

Commit ``db22ee9``, ``make signoff-lane FLOW_THREADS=8 THREADS=8``. The flow reached
GDS with its final report at -0.1 ps of setup and +3.6 ps of hold, and sign-off
failed only its slack check:

::

    FAIL  slack        35 of 36 items passed, 99 s
            fail setup/func/SS: -8.1e-05 ns (at least 0), skew[5]$_SDFFE_PP0P_/QN to
            u_skew/lane_slot[0].u_skew/carry_row[7]$_DFF_P_/D; 1 of 7085 endpoints miss

The lane's ECO swapped hold cells to the regular threshold and had no step for
setup. It now moves the cells of every setup path under 2 ps one threshold faster,
with the same footprint, where their output keeps 15 ps of hold (commit
``2fa152d``). Run again on the same routed lane: 13 cells swapped, setup +10.7 ps at
SS, hold +3.6 ps in the flow's view. The lane's views then differ from the earlier
ones in one arc of the slow view (86.867 against 86.874 ps), and the LEF is the
same. Sign-off of the lane at ``2fa152d``: SIGNOFF PASS ddc_lane, 28 passed (setup
+10.7 ps at SS, hold +5.1 ps at FF, utilisation 53.75%, IR drop 0.36%, mutants 27 of
30 and 14 of 20).

Run top-40
----------

Commit ``79c5988`` on run lane-19's first views. The clock tree stage stopped in its
last legalisation:

::

    u_estimator_gate\/enable_q$_DFF_P_ (SDFHx2_ASAP7_75t_R) overlaps
        clk_estimator_tap_west_buffer (BUFx12f_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The estimator's gate has one copy, in the west block, so its enable flop and its
gated tap buffer are both put FIRM on the same row at the same x, side by side.
Repair then sized the flop from SDFHx1 to SDFHx2 over the buffer, and the legaliser
moves neither of two FIRM cells. The enable flops are released to PLACED before the
last legalisation (commit ``2fa152d``), and the clock cells stay FIRM.

Run top-41
----------

Commit ``2fa152d``, with run lane-19's views after the setup swap, from synthesis
(the top's stages hash the lane views, which had changed). The clock tree stage
passed (setup -2.7 ps and hold +5.3 ps in the flow's view, 47.6% utilisation outside
the lanes). The global route stopped after its 20 congestion iterations with one
overflow:

::

    M6             1011096        327709           32.41%             1 /  0 /  1
    [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
    [ERROR FLW-0081] global route left overflow (GRT-0116), see build/fulda_ddc/reports/5_1_congestion.rpt

The one gcell, at (262.8, 34.8) um over lane 1, had a capacity of 3 and a usage of 4
(``u_lane1``'s ``acc_data[85]`` and ``[90]`` and two repeater nets), with M6 at 32% and
M7 at 4% of their resources. M6 and M7 now route without adjustment, in the route
stage and in the ECO's full route (commit ``9b82bd6``). Restarted from the global
route at that commit, the router ended with no overflow on any layer and went on to
its repair (setup -49.4 ps and hold -21.1 ps on the first global routes, before
repair).

The run was stopped there. Its floorplan had derived a top outline of 646.38 x
107.73 um (FLW-0055), 69,634 um2 against the outline goal of 69,320 um2 in the
specification's limits, from run lane-19's lane of 120.80 x 77.76 um and the top's own
larger synthesis: one row of the 6:1 strip more than at RTL freeze. The lane had
grown 0.22 um because the elastic-buffer change synthesised 0.5% larger (33,519
against 33,341 cells), and its derived outline still met its own goal of 9,410 um2.
Both outlines are now fixed at their RTL-freeze figures, 120.58 x 77.76 um and
644.76 x 107.46 um, and the floorplan scripts report the derivation with a warning
when it needs more (commit ``2b2a5ec``). Run lane-19's figures above stand for a lane
that is no longer built.

Runs lane-20 and top-42
-----------------------

Commit ``2b2a5ec`` in the same clone: the lane from its floorplan (its synthesis is
unchanged), then the top from synthesis beside the lane's sign-off. The lane's
floorplan warned that its synthesis would need 8,969.0 um2 of core at 54% against the
frozen 8,952.7 um2 (FLW-0156), and the top's that its cells and SRAMs would need
28,703.1 um2 outside the lanes at 52% against the frozen 28,557.2 um2 (FLW-0157).

Run lane-20 routed clean in the route stage. Its ECO swapped 12 cells on the one setup
path under 2 ps and none for hold (setup +3.1 ps, hold +7.4 ps in the flow's view).
Sign-off at ``2b2a5ec``, ``signoff run signoff/ddc_lane.toml --record``, and again at
``a974d1c`` with the survivors' bench checks (the same verdict and figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-18 (``5017d67``)
     - lane-20 (``2b2a5ec``)
   * - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
   * - setup, SS / TT / FF
     - +21.1 / +208.8 / +266.2 ps
     - +3.1 / +223.9 / +290.0 ps
   * - hold, FF / TT / SS
     - +6.2 / +16.5 / +27.2 ps
     - +7.1 / +12.8 / +19.6 ps
   * - clk_core latency, skew
     - 229.8, 29.9 ps
     - 231.8, 29.6 ps
   * - cells routed, synthesised
     - 34,868, 33,341
     - 35,083, 33,519
   * - utilisation (own check)
     - 53.8%
     - 53.9%
   * - IR drop
     - 0.33%
     - 0.26%
   * - mutants, all / control
     - 27 of 30, 14 of 20
     - 27 of 30, 14 of 20

At ``2b2a5ec`` and ``a974d1c`` nine of the lane's mutants survived. Two have bench
checks now, and ``signoff run signoff/ddc_lane.toml --record`` at ``0f766a0`` gave the
same verdict and figures with 28 of 30 and 15 of 20 caught:

- a Booth multiple bit of slot 1's skew multiplier stuck at 1 (survivor 1) adds 2 to
  the partial-product rows, which shows only where skew x d + 2^12 lies one or two
  below a multiple of 2^13. The traffic skews never reached that. The impulse run now
  loads the ``rounding`` case (skews 4094, -1366, -4094 and 1366 on samples of -1, 0
  and 1, generated by ``tests/gen_cases.py``) and compares 16 snapshot vectors with the
  model (``skew_rounding_boundary``);
- the elastic buffer's start term stuck at 1 (survivor 92) reads before the first
  start. The resets run now holds lane 3 back after a core reset, so that no start is
  made, and expects zero samples in a capture (``no_read_before_start``).

The other seven change nothing at the top ports. The ``sts_error`` and ``enabled``
reset values inverted (survivors 98 and 102) show at the lane pins only during
``ctl_rst`` and its first cycle, when the alignment logic ignores them, and an extra
enabled word then carries zero samples. The enable sequence's previous enable
inverted, its flush counter held above zero, the datapath gate's enable stuck at 1
and the accumulator gate's test pin stuck at 1 (survivors 3, 90, 109, 93 and 13) all
hold the datapath clock gate open. The gate closes only after the last enabled word
has left and opens before the next one arrives, so an open gate clocks only words
whose samples are forced to zero, and the change is in clock activity alone.

Run top-42 reached the ECO without a fault, at the frozen outline of 644.76 x
107.46 um, in the flow's view (setup at SS with the flow's margins, hold at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Top utilisation
     - Note
   * - clock tree
     - +5.8
     - +4.0
     - 48.3%
     - no legalisation fault
   * - global route
     - +3.8
     - +9.9
     - 49.1%
     - no overflow on any layer
   * - route
     - -44.4 (TNS -78.9)
     - -0.8
     - 49.1%
     - clean after its iterations
   * - ECO, first pass
     - 
     - -3.8
     - 49.1%
     - full route of 1,155 nets, clean after seven iterations
   * - ECO, second pass
     - +11.2
     - +1.9
     - 49.1%
     - incremental route of 373 nets, clean (one DRT-1231, a second session)
   * - ECO, third pass
     - +11.2
     - +1.9
     - 49.2%
     - incremental route of 33 nets, clean
   * - final
     - +11.2
     - +1.9
     - 49.2%
     - 61,411 cells, 9,089.8 um2

The route's hold miss was -0.8 ps, where run top-38's route had read -116.2 ps behind
a clock branch detoured at global route. The first ECO pass split no clock net
(FLW-0154), made 2 functional hold buffers, 91 behind the lanes and 37 at the scan
inputs (run top-38's first pass: 376, 181 and 70, counted at 9 ps a buffer), removed
656 hold buffers over their margin, and gave 1,155 nets to the full route (FLW-0155).
The second pass made 47 hold buffers and 178 long-wire buffers and routed again the 27
nets that the first pass's full route had left too close to the trunk (FLW-0126); the
third made 8 hold buffers and 11 long-wire buffers. The first pass's setup figure is
left out: its route session read -1,276.3 ps from ``sta::worst_slack`` after the
in-session extraction while its worst reported path met, the effect already seen in
run top-31 (``top_eco_route.rst``).

The first sign-off of the final database (``signoff run signoff/fulda_ddc.toml
--record`` at ``0f766a0``) failed two checks, with 27 passed:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.046136 ns (at most 0.044444),
         u_output/data_q[20]$_SDFF_PN0_/CLK at 0.525, mean 0.4789; 5 of 65 port registers over
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M6: 1 in build/signoff/fulda_ddc/routing/violations.txt:
         clk_core_root and eco_wire_16_net18674 at 339.108 12.672 um

The five output registers share the leaf ``clkbuf_leaf_37_clk_core_tap_lane0``, which
the tree placed at the west end of the south band. No stage of the flow compared the
port registers with the mean arrival at all ``clk_core`` registers, which is how
sign-off reads them. The final stage now does so at the slow corner on the last
route's parasitics, and gives the leaf buffer of any port register more than 40 ps
from the mean the next faster or slower threshold, keeping the swap only where the
leaf's registers keep 5 ps of setup and hold (``flow/scripts/top_port_clock_balance.tcl``).
On run top-42 it swapped three leaves to SLVT:

.. code-block:: text

   clkbuf_leaf_39_clk_core_tap_lane0 to BUFx8_ASAP7_75t_SL: port registers 40.8 to 34.1 ps from the clk_core mean, setup 155.5, hold 11.9 ps
   clkbuf_leaf_38_clk_core_tap_lane0 to BUFx8_ASAP7_75t_SL: port registers 42.0 to 34.9 ps from the clk_core mean, setup 185.5, hold 12.9 ps
   clkbuf_leaf_37_clk_core_tap_lane0 to BUFx8_ASAP7_75t_SL: port registers 48.8 to 41.0 ps from the clk_core mean, setup 222.3, hold 14.9 ps

The flow reads the offsets 2.7 ps wider than sign-off (48.8 against 46.1 ps), so the
40 ps threshold leaves margin.

The spacing miss came from the third pass's route. Each pass looks for nets too close
to the trunk before its edits and routes them again, but nothing looked after the last
route. A stage of its own, ``6_eco_trunk``, now follows the third pass: it finds such
nets with the same measure (``flow/scripts/top_trunk_neighbours.tcl``), destroys their
wires and routes them in the passes' route session (``flow/scripts/top_eco_trunk.tcl``),
and the final stage stops if one is left (FLW-0169). On guides below M6 alone, the
router brought ``eco_wire_16_net18674`` back on M6 0.064 um from the trunk, and the
final stage stopped on it. That is the final stage's check seen to fail on a bad
input. The net routed again under a rule of its own, with the table's 0.072 um on M6
and M7, came back clear, and the final stage passed it.

Sign-off at ``d4e5db1`` (``signoff run signoff/fulda_ddc.toml --record``) passed:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS fulda_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-38 (RTL of ``95d24af``)
     - top-42 (``d4e5db1``)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup, SS / TT / FF
     - +7.6 / +203.6 / +289.7 ps
     - +11.2 / +196.1 / +246.8 ps
   * - hold, FF / TT / SS
     - +0.3 / +11.7 / +14.2 ps
     - +1.9 / +8.7 / +13.6 ps
   * - shift setup at SS, hold at FF
     - +758.5, +0.3 ps
     - +685.4, +1.9 ps
   * - clk_core latency, skew, port skew (sign-off)
     - 517.6, 185.6 ps, port groups within their limit
     - 496.7, 73.7, 39.0 ps
   * - cells routed, synthesised
     - 61,902, 50,109
     - 61,411, 50,900
   * - IR drop, power
     - 1.50%, 160.9 mW
     - 1.50%, 162.0 mW
   * - mutants, all / control
     - 28 of 30, 17 of 20
     - 29 of 30, 18 of 20

The top's mutants in this run are those drawn at ``9da4763``, with the same three
survivors (18, 91 and 97).

The project's own checks (``make checks`` on both final databases and sign-off's
netlists and extraction) passed the scan shift (10 and 56 chains), the four-state
reset check, utilisation (53.9% and 51.9%, against top-38's 52.1%) and the SLVT share
(0.5% and 8.6%), and missed two targets. ``make acc-gate-netlist`` on the routed
netlists of both levels passed (31 bursts, the four lanes' gates on one edge each time).

.. code-block:: text

   FAIL clk_core skew block-wide 111.7 ps (at most 100)
   PASS clk_core skew in top 78.5 ps (at most 80)
   PASS clk_core insertion 560.8 ps (at most 595)
   FAIL hold shift fast: WNS -2.7 ps, TNS -2.7 ps, 1 failing endpoints

The trunk is much nearer its targets than in run top-38 (617.0 ps of insertion, 197.5
ps of skew), since no clock net was split or detoured. The block-wide skew spans the
top's latest register (560.8 ps) and lane 2's earliest (449.1 ps); the top's tree would
have to be pulled in by about 12 ps, or the lanes' clock pins fed later, to meet it.
The shift-mode hold miss is on ``scan_in[50]`` into
``u_decimator/part[0].hb2[0].u_sum/middle_q[17]/SI``. Sign-off reads +11.0 ps there:
the input budget counts from the mean clock arrival, which sign-off takes over the
top's registers (291.5 ps at FF) and flat timing over every register, the lanes'
included (277.6 ps; the path's 258.5 ps is the early arrival at flat timing's
reference register). Run top-43 mends the hold miss (``top_scan_hold_eco.rst``); the
skew miss stands in ``signoff/pending``.

Survivors at the top
--------------------

``signoff run signoff/fulda_ddc.toml --only mutants,coverage`` at ``374dc8d`` passed
(28 of 30, 17 of 20) with five survivors. Two have bench checks now: the gain
pointer stuck in place (survivor 95) is caught by ``gain_remainder`` in the loop run,
which works each gain decision out from the power sums and the pointer rule of
Interface, Estimator ("GAIN_0 went from 9061 to 8fff, expected 9000 ... remainder 2
from pointer 2"), and a lane reset synchroniser whose first stage is never reset
(survivor 24) by ``sub_reset_first_word`` in the resets run, which starts a lane's
stream in the first clk_sub cycle after its reset ends and expects its third valid
word at address 0 (Interface, First access after a reset). The other three change
nothing at the top ports: the gain divider's ``fits`` stuck at 1 (survivor 91) gives
the same result for every divisor that U can have, and the datapath gate held open
in lanes 1 and 3 (survivors 18 and 97) changes only the gate's clock activity. Drawn
again at ``9da4763`` (``--only mutants,coverage``), the top's mutants passed with 29 of
30 and 18 of 20 caught, and the three survivors are 18, 91 and 97.
