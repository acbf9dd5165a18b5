Top floorplan and placement
===========================

The top was taken from synthesis to placement five times. Each run changed one cause
that the previous run showed.

Outline
-------

The plan's 540 x 90 um strip cannot hold the lanes as synthesised. The lane is
122.58 x 78.57 um (``lane_taps5_outline.rst``), so four lanes and three 4 um channels
make a 502 um row that is about 84 um tall with its halo and the north band. The top
synthesised flat to 44,042 cells (6,956 um2 after the scan swap). With 15% growth,
the taps and the four SRAMs (5,618 um2), 52% needs at least 26,000 um2 of core outside
the lanes. Keeping 6:1 gives 639.41 x 106.65 um, with a 135 um west block and a 24 um
south band. The top's own area is then 28,062 um2, and its utilisation after placement
is 47.1%. It stays under 52% because a shorter strip would break the 6:1 outline.

Runs
----

Run 1 kept the modules in synthesis. It left about 8,300 tie loads, pushed the SLVT
share to 52.5%, and stopped in the power grid stage::

   [WARNING PSM-0039] Unconnected instance u_lane0_26/VDD at (9.165um, 1.350um)
   Error: top_pdn.tcl, 60 PSM-0069

Flat synthesis removed the ties and brought SLVT to 6.7%. The new tie cells are now
left unplaced for the placer, and the grid stage passes.

Run 2 cut the scan chains into x-stripes, so the eastern chains ended about 600 um
from the west scan ports (``scan_out[47]`` at -624 ps). The chains now run east along
a band and return west.

Run 3 showed two causes. The lane clk_sub chain outputs (``u_lane3/scan_out[0]`` to
``scan_out[30]``) crossed the strip against a 400 ps functional output budget
(-124.2 ps), and HB1's final stage, two carry-save levels and a 33-bit prefix adder in
one cycle, was at -40.7 ps. Run 4 added the 55-chain scan plan and showed the same
scan outputs (-118.1 ps).

For run 5, ``scan_out`` got a 0 ps functional budget (the tester samples it only in
shift mode, where its 2,500 ps budget stands), and HB1's final rows are registered
before the adder, with one output padding stage removed so the latency stays at 36.

Results
-------

======================  ==========  ==========  ==========  ==========
Figure (placement)      run 2       run 3       run 4       run 5
======================  ==========  ==========  ==========  ==========
setup WNS, SS           -624 ps     -124.2 ps   -118.1 ps   -46.8 ps
setup TNS, SS           -37,693 ps  -273.6 ps   -368.8 ps   -553.2 ps
hold WNS, FF (ideal)    -8.5 ps     -8.3 ps     -7.6 ps     -9.1 ps
cells                   50,169      48,795      48,964      48,987
SLVT share              6.7%        6.1%        6.1%        5.4%
top utilisation         51.4%       46.6%       47.1%       47.1%
======================  ==========  ==========  ==========  ==========

The worst path of run 5 (-46.8 ps) runs from ``u_registers/lane_enable_q[2]`` in the
west block through three long-wire buffers (about 100 ps each) into the start-address
logic of ``u_align``::

   u_registers/lane_enable_q[2]$_SDFFE_PP1P_/QN    76.0
   place14180/Y (BUFx12f_ASAP7_75t_SL)            211.5
   place14179/Y (BUFx12f_ASAP7_75t_SL)            308.3
   u_align/address_q[2]$_SDFFE_PP0P_/D            886.6   slack -46.8

It misses the placement goal of -45 ps by 1.8 ps. The proposed fix is a local copy of
the lane enables registered beside the alignment logic. The next paths are the
estimator's step update (``u_estimator/magnitude_q``, -27 ps), for which a register
before the step rows is proposed.

Run 6 gave ``u_align`` its own copy of the lane enables, written with the same data
in the same cycle. The alignment paths left the worst list, but the new placement
moved the estimator, and its 52-bit difference adder, which synthesis mapped to a
chain of majority cells rather than the prefix structure of the RTL, became the worst
path::

   u_estimator/diff_rows_q[53]$_DFFE_PP_/QN         39.8
   _46103_/Y (MAJx3_ASAP7_75t_SL)                  606.7
   _46123_/Y (MAJx2_ASAP7_75t_SL)                  827.1
   u_estimator/diff_q[51]$_DFFE_PP_/D              924.6   slack -84.7

=======================  ============  ============
Figure (placement)       run 5         run 6
=======================  ============  ============
setup WNS, SS            -46.8 ps      -84.7 ps
setup TNS, SS            -553.2 ps     -1,235.2 ps
hold WNS, FF (ideal)     -9.1 ps       -9.5 ps
cells                    48,987        48,363
SLVT share               5.4%          6.2%
top utilisation          47.1%         46.9%
=======================  ============  ============

Run 6 misses the placement goal of -45 ps by 39.7 ps. The estimator computes one
decision over 64 steps, so the fix is in its sequence: a register between the
carry-save rows and the adder of the difference, and between the coefficient and the
step rows of the skew update, each taking one more step. That fix is not made in this
revision. Run 6 was made with a 0 ps functional ``scan_out`` budget, which the
committed constraints raise to 100 ps; the scan outputs have over 150 ps of slack
either way.

The floorplan check passes 9 of 9 items on run 5 and on run 6: every instance placed, 47.1%, the
eight macros (four SRAMs, four lanes) fixed in R0 or MY with 1 um halos, 403 pins on
their edges, channels of 4 and 12 um, layers within M1 to M7, every supply pin
connected, and 55 chains of at most 565 flops.

Not done: the clk_cfg corridor, the trunk's non-default rule, the clock trees, hold
repair, IR drop at the top and ``signoff --early`` on the placed top. The hold figure
is with ideal clocks, and the worst hold paths are SRAM ``wd_in`` pins against the
macro's 50 ps hold. The lane views used here come from the placed lane with ideal
clocks, so the lane's port timing is an estimate.
