Lane control and status registers placed by their pins (runs lane-16, top-21 ECO, top-23 to top-27)
=====================================================================================================

Run top-21 reached detailed routing with the worst paths between lane 3 and registers
in the west block, 500 um away. The top's placement now moves the registers that drive
a lane's control inputs, and those that take its status outputs, to the south band
below the lane's pins once global placement is done (``flow/scripts/top_lane_cones.tcl``).
Every run below was made by ``make`` with seven flow threads, in scratch clones, with
the commits named.

ECO of run top-21
-----------------

The first ECO pass took 455 cells to SLVT and 19 clock cells by threshold, after which
``repair_timing`` found no setup miss, added 72 slew buffers and one hold buffer,
and removed 726 hold buffers that global route's 15 ps had left over their margin.
Its detailed route ended clean, but once the 950 touched nets were routed and
extracted, setup was back at -104.2 ps::

    u_lane3/ctl_offset[5] (ddc_lane)     1150.73 1254.93 -104.20 (VIOLATED)
    u_lane3/ctl_offset[11] (ddc_lane)    1143.15 1221.11  -77.96 (VIOLATED)
    u_snapshot/stage_q[60]$_DFF_P_/D     1304.19 1344.16  -39.98 (VIOLATED)

The path into ``ctl_offset[5]`` starts at ``lane[3].u_control/offset_q[5]`` in the west
block and has 266 ps of wire behind one BUFx2. The second pass found no setup miss
again, added 61 long-wire buffers and 12 hold buffers and removed 62 hold buffers. Its
detailed route stopped twice on scan-enable pins without an access point
(``DRT-1231`` at ``u_x_exchange/send_q[10]`` and ``lane[1].u_control/frequency_q[16]``),
and the third call stayed at 4,090 violations (2,184 shorts) for three iterations, at
which point the run was stopped. The ECO's second pass no longer removes hold buffers,
since those removals gain no timing and each is a net routed again.

Clean rebuild of commit 137faa2 (runs lane-16 and top-23)
----------------------------------------------------------

``make signoff`` in a new clone of commit ``137faa2`` built run lane-16, whose figures
equal run lane-15's at every stage (final: setup +21.1 ps, hold +6.2 ps, cell area
8,919.9 um2 with fill), so the lane flow repeats exactly at a pinned thread count. Its
top, run top-23, read -71.2 ps and -1,696.2 ps of TNS before the global-route repair,
run top-21's figures, and was stopped there: run top-21 had shown where it would end.

Placement of the boundary registers
-----------------------------------

=======  ===========================================  =======  =======  ==============
Run      Cells moved after global placement            Place    Tree     Global route,
                                                       (ps)     (ps)     before repair
                                                                         (ps / TNS)
=======  ===========================================  =======  =======  ==============
top-21   none                                          -1.0     +7.1     -71.2 / -1,696
top-24   every lane pin's cone, three gates deep       -1.0     -13.9    -129.2 /
         (815 to 985 cells a lane)                                       -10,316
top-25   ``ctl_*`` and ``sts_*`` only, one gate,       -15.7    +0.4     -175.3 / -2,514
         repeaters counted as gates
top-26   ``ctl_*`` and ``sts_*``, one gate, repeaters  -5.5     -28.6    -132.7 /
         walked through, registers at the pins                           -18,684
top-27   as top-26, registers with logic beyond them   -1.0     -1.4     see below
         half way between pin and placer's site
=======  ===========================================  =======  =======  ==============

Setup is at SS with the flow's 40 ps of extra uncertainty and 10% late derate at the
lanes' clock pins, so it reads lower than sign-off would.

Run top-24 moved the estimator's accumulator registers as well, and its one-cycle logic
behind them then crossed the strip (-103.9 ps into ``u_estimator/diff_rows_q[86]``).
Run top-25 counted the repeaters that the placer's own repair puts on long wires as
gates, so the walk stopped short of the registers, and only the buffers and inverters
moved (``u_align/gap_q[2]`` stayed in the west block behind an AND gate that had moved).
Run top-26 moved the right registers, but ``u_align``'s status registers feed the
estimator's decision logic and through it 300 of ``u_registers``' enables, so the long
wire moved to the far side of the register, behind 300 ps of logic::

    u_registers/decisions_q[15]$_SDFFE_PP0P_/D  1326.40 1453.19 -126.79 (VIOLATED)
    u_registers/gain_q[42]$_SDFFE_PP0P_/D       1310.34 1425.09 -114.74 (VIOLATED)

Run top-27 keeps the control registers at the pins, since their far side is a register
of ``u_registers`` with no logic, and puts the 63 cones whose register has logic beyond
it half way between the pin and the placer's site.

Run top-28, the clean rebuild with the control registers alone moved, reached global
route at -55.6 ps (TNS -430.8 ps) and routed clean, but its second ECO pass could not
be routed below lane 1's control pins, where the moved registers and the placer's
repeaters of their wires are stacked (``clean_rebuild.rst``). The cones need a wider
spread before the flow can close on them.

Run top-29 tried a wider spread on the same placement: the placer's buffers on the
moved wires (382) removed rather than moved, and the other cells in columns 2 um wide
and at most twelve rows deep, overflowing to the neighbouring columns. It was stopped
after its first global route, which was worse on both counts:

=======  ===========================  ==========================  ================
Run      Congested gcells             Overflow                    Setup before
         (south band)                                             repair (ps / TNS)
=======  ===========================  ==========================  ================
top-28   3 (x = 320 to 360 um)        8                           -88.5 / -1,690
top-29   44 (x = 200 to 480 um)       65                          -173.4 / -1,435
=======  ===========================  ==========================  ================

The worst path of run top-29 is ``u_align/address_q[3]`` (-173.4 ps), behind the
status pointer of lane 3, which is not among the moved cells; why it lost 85 ps against
run top-28 was not analysed. The spread script is not committed. A better direction is to keep the
control registers out of the columns of the exchange pins, or to place them in the
band's lower rows, where no exchange register sits.
