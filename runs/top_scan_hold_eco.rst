Scan-input hold against the flat clock reference (run top-43)
=============================================================

Run top-43 continues run top-42 (``relayout_rtl_mends.rst``) from the database of its
third ECO pass, ``6_eco.odb``, in the same clone, at commit ``6d39e01``. It answers the
one miss of the project's flat timing on run top-42: shift-mode hold at FF on
``scan_in[50]``. The lane is run lane-20, unchanged. Setup is at SS and hold at FF
unless stated.

The miss
--------

Flat timing on run top-42's sign-off netlists and stitched extraction
(``make checks-flat-timing``):

.. code-block:: text

   FAIL hold shift fast: WNS -2.7 ps, TNS -2.7 ps, 1 failing endpoints

   Startpoint: scan_in[50] (input port clocked by clk_core)
   Endpoint: u_decimator/part[0].hb2[0].u_sum/middle_q[17]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
    Delay   Time   Description
      0.0    0.0   clock clk_core (rise edge)
    258.5  258.5   clock network delay (propagated)
      0.0  258.5 v input external delay
      0.5  259.1 v scan_in[50] (in)
     17.1  276.1 v port_input_011552/Y (BUFx2_ASAP7_75t_R)
     20.3  296.5 v wire12338/Y (BUFx12f_ASAP7_75t_R)
     27.9  324.3 v wire12337/Y (BUFx12f_ASAP7_75t_R)
      6.9  331.2 v u_decimator/part[0].hb2[0].u_sum/middle_q[17]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
           331.2   data arrival time
      0.0    0.0   clock clk_core (rise edge)
    320.8  320.8   clock network delay (propagated)
      8.0  328.8   clock uncertainty
      5.0  333.8   library hold time
            -2.7   slack (VIOLATED)

Sign-off read +11.0 ps on the same path. The shift mode gives each scan input a
minimum delay of 0 against the mean clock arrival at the registers of its clock
(``constraints/fulda_ddc.interfaces.sdc``, ``at_mean_arrival``). The top reads the
lanes as views, and the sign-off helper leaves hardened blocks out of the mean, so
sign-off and the flow count the top's registers alone. Flat timing sees every register.
A one-off flat session on run top-42 (``sta`` with ``scripts/flat_design.tcl`` in shift
mode, each register's clock latency taken as the sign-off helper takes it; not kept as
a check) measured the ``clk_core`` means:

=============  ==========================  ==========================
Corner         top's 8,726 registers       all 21,162 registers
=============  ==========================  ==========================
FF             291.5 ps                    277.6 ps
SS             478.8 ps                    456.9 ps
=============  ==========================  ==========================

The lanes' registers arrive earlier (lane means 257.7 to 277.1 ps at FF), so flat
timing puts the scan inputs' data 14 ps earlier at FF and 22 ps earlier at SS than
sign-off does. The 258.5 ps in the path above is the early arrival at flat timing's
reference register, not the mean. The ECO passes repair scan-input hold with a 10 ps
margin against the top's reference (``flow/scripts/top_eco.tcl``, step 3d), which
leaves too little against the flat one. The same session listed the scan inputs under
10 ps of flat hold at FF: ``scan_in[50]`` -2.7, ``[48]`` +1.4, ``[44]`` and ``[55]``
+3.7, ``[53]`` +4.2, ``[49]`` +4.8, ``[43]`` +5.2 and ``[52]`` +8.9 ps. All are top
chains into the decimator, the estimator, the registers and the output stage. No
clk_sub chain is near: the top has no register of its own on a clk_sub, so those
inputs count from the clock edge at 0, which is earlier than any flat mean.

The mend
--------

A stage after the third ECO pass, ``6_eco_scan`` (``flow/scripts/top_eco_scan_hold.tcl``,
rules in ``flow/top.mk``), times every scan input against the flat reference and buffers
the first scan flops below 10 ps, as step 3d does against the top's:

- ``flow/scripts/lane_clock_means.tcl`` reads the lane's hand-off netlist and SPEF
  from its views, one corner a session, and writes the lane's register count and mean
  clock arrival from each clock pin (run lane-20: 3,109 ``clk_core`` registers at
  111.9 ps at FF and 189.2 ps at SS; 439 ``clk_sub`` registers at 58.2 and 93.9 ps).
- The stage joins these to the top's own means, each lane at the arrival at its clock
  pin, and sets each scan input's minimum delay to the gap between the flat mean and
  the reference register's arrival, one corner at a time: -16.9 ps at FF and -24.3 ps
  at SS on ``clk_core``, 0 on ``clk_cfg`` and the clk_subs.
- Its flat means (275.9 ps at FF, 453.7 ps at SS) lie 1.7 and 3.2 ps before the flat
  session's, since the lane's clock pins are driven there without the top's slew; the
  estimate errs to more margin.

The stage's log, on run top-42's ``6_eco.odb``:

.. code-block:: text

   [INFO FLW-0179] before, slow: 5 scan inputs below 10.0 ps against the flat reference, worst 1.8 ps
   [INFO FLW-0179] before, fast: 9 scan inputs below 10.0 ps against the flat reference, worst -5.2 ps
   [INFO FLW-0179] after, slow: 0 scan inputs below 10.0 ps against the flat reference, worst 26.9 ps
   [INFO FLW-0179] after, fast: 0 scan inputs below 10.0 ps against the flat reference, worst 12.2 ps
   [INFO FLW-0183] 16 hold buffers at the scan inputs
   [INFO FLW-0184] 25 nets to route again
   [INFO FLW-0120] detailed route call 1: 0 violations left

The edits took 2 minutes and the incremental route 15. The trunk clearance stage and
the final stage then ran as in run top-42 (``make top-final top-views``): one net
beside the trunk routed again under the clearance rule, and the same three leaf
buffers of port registers to SLVT.

Sign-off and checks
-------------------

``signoff run signoff/fulda_ddc.toml --record`` at ``6d39e01`` gave SIGNOFF PASS
fulda_ddc with 29 checks passed, and ``signoff run signoff/ddc_lane.toml --record`` at
the same commit SIGNOFF PASS ddc_lane with 27 (run lane-20's layout). The top's
figures are within 0.3 ps and 0.1% of run top-42's:

===================================  ============================  ============================
Figure                               top-42                        top-43
===================================  ============================  ============================
setup, SS / TT / FF                  +11.2 / +196.1 / +246.8 ps    +11.2 / +195.8 / +246.7 ps
hold, FF / TT / SS                   +1.9 / +8.7 / +13.6 ps        +1.9 / +8.7 / +13.6 ps
shift setup at SS, hold at FF        +685.4, +1.9 ps               +685.4, +1.9 ps
clk_core latency, skew, port skew    496.7, 73.7, 39.0 ps          496.7, 73.7, 39.0 ps
cells routed, cell area              61,411, 9,089.8 um2           61,427, 9,090.9 um2
IR drop, power                       1.50%, 162.0 mW               1.50%, 162.0 mW
===================================  ============================  ============================

The project's own checks ran on both final databases and sign-off's netlists and
extraction (``make checks``): the scan shift (10 and 56 chains), the four-state reset
check, utilisation (53.9% and 51.9%) and the SLVT share (0.5% and 8.6%) pass, and flat
timing now passes in both modes:

.. code-block:: text

   PASS setup func slow: WNS 6.6 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func slow: WNS 13.6 ps, TNS 0.0 ps, 0 failing endpoints
   PASS setup func fast: WNS 232.5 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func fast: WNS 1.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS setup shift slow: WNS 501.3 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold shift slow: WNS 13.6 ps, TNS 0.0 ps, 0 failing endpoints
   PASS setup shift fast: WNS 702.1 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold shift fast: WNS 1.9 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: PASS

Shift-mode hold at FF is now the functional path that limits both modes
(``u_x_exchange/send_q[80]`` into an exchange hold register, +1.9 ps in sign-off as
well), and at SS it rose from +7.4 to +13.6 ps. ``make acc-gate-netlist`` on the
routed netlists of lane-20 and top-43 passed (31 bursts).

The trunk report misses the same target as on run top-42, since the stage changed no
clock net:

.. code-block:: text

   FAIL clk_core skew block-wide 111.7 ps (at most 100)
   PASS clk_core skew in top 78.5 ps (at most 80)
   PASS clk_core insertion 560.8 ps (at most 595)

It spans the top's latest register (560.8 ps at SS) and lane 2's earliest (449.1 ps).
It stands in ``signoff/pending``, so the design is not signed off. No layout change
for it was made in this run. A mend either feeds the lanes' ``clk_core`` pins about
12 ps later, and they are also regional gate clock pins (18.6 ps apart, against 30
ps), or pulls the top's latest registers in, which starts again from the clock tree.
