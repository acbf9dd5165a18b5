Accumulator gates on the routed netlists (lane-15 with top-21)
==============================================================

The accumulator gate test (``tests/acc_gate_tb.v`` on the bench of
``tb/fulda_ddc_tb.v``, ``+test=loop``) now also runs on the gate-level netlists of
both levels. ``make acc-gate-netlist`` (``scripts/acc_gate_netlist.sh``, target in
``flow/acc_gate_netlist.mk``) writes the netlists from the lane's and the top's
databases with ``scripts/write_netlist.tcl`` and simulates the top netlist with its
four instances of the lane netlist. The cell models come from the ASAP7 typical
Liberty through yosys ``read_liberty``, as in the scan shift check. The clock gate
cells, which ``read_liberty`` leaves out, get a latch model, and
``tests/cell_models.v`` supplies ``ICGx2_ASAP7_75t_R`` and the behavioural
``fakeram_256x128`` that the RTL bench uses for the snapshot memories. The bench ties
``scan_en`` and ``test_mode`` to 0. The simulation has no delays.

The netlist variant of the test is selected by ``+define+ACC_GATE_NETLIST``. Only the
gate probe changes, because ``ctl_acc_run`` is a port of the lane at both levels:

=================  =============================================  ==============================================
Probe              RTL                                            Netlist
=================  =============================================  ==============================================
gated clock        ``dut.u_laneK.u_accumulator_gate.clk_gated``   ``dut.u_laneK.\u_accumulator_gate/u_icg .GCLK``
run request        ``dut.u_laneK.ctl_acc_run``                    ``dut.u_laneK.ctl_acc_run`` (lane input port)
=================  =============================================  ==============================================

The script stops before the build when the lane netlist has no clock gate cell
``u_accumulator_gate/u_icg`` or no ``ctl_acc_run`` input, or the top netlist lacks one
of ``u_lane0`` to ``u_lane3``. It passes when the test prints ``ACC GATE PASS`` and
no ``ACC GATE FAIL``, and the bench's own checks end in ``BENCH PASS``, which shows
that the netlists pass the same checks as the RTL on that run.

Netlists
--------

Run lane-15's ``final.odb`` (34,868 cells without taps and fill) and run top-21's
routed top (60,372 cells, four lanes, four memories) give about 200,000 cells. Run
top-21 has no ``final.odb``: its second ECO pass was stopped while routing, before it
wrote ``6_eco.odb``. The record run took the database of its first ECO pass
(``6_eco_1.odb``), and the development run the detailed route (``5_route.odb``). The
clock gate cells are the same in both (two ``ICGx2_ASAP7_75t_R`` in the lane, seven
in the top)::

   ICGx2_ASAP7_75t_R \u_accumulator_gate/u_icg  (.ENA(\u_accumulator_gate/enable_q ),
       .GCLK(gate_delay2_clock4488),
       .SE(test_mode),
       .CLK(clk_core));

The target reads ``build/ddc_lane/final.odb`` and ``build/fulda_ddc/final.odb`` unless
``ACC_GATE_LANE_DATABASE`` and ``ACC_GATE_TOP_DATABASE`` name others, and builds in
``build/acc_gate/netlist`` (``ACC_GATE_NETLIST_BUILD``). The record run was::

   nice -n 10 make -f Makefile -f flow/acc_gate_netlist.mk acc-gate-netlist acc-gate-netlist-bad \
       ACC_GATE_LANE_DATABASE=.../ddc_lane/final.odb ACC_GATE_TOP_DATABASE=.../fulda_ddc/6_eco_1.odb

Result
------

Every burst opens the four gates on one edge, three cycles after ``ctl_acc_run``
rises at the lane pins, exactly as on the RTL::

   acc gate burst 0: first gated edge in cycle 2141 in lanes 1111, ctl_acc_run rose in cycle 2138 2138 2138 2138
   ...
   acc gate burst 13: first gated edge in cycle 13414 in lanes 1111, ctl_acc_run rose in cycle 13411 13411 13411 13411
   BENCH PASS
   ACC GATE PASS 14 bursts
   acc_gate_netlist: PASS

================================  ==========  ==========  ========  =========================
Design                            Bursts      Build (s)   Run (s)   Result
================================  ==========  ==========  ========  =========================
RTL (``make acc-gate``)           14          85          2.2       ACC GATE PASS, BENCH PASS
lane-15 with top-21 ``5_route``   14          260         4.7       ACC GATE PASS, BENCH PASS
lane-15 with top-21 ``6_eco_1``   14          261         4.8       ACC GATE PASS, BENCH PASS
================================  ==========  ==========  ========  =========================

Every build ran three jobs, split and at ``-O0`` as the RTL bench is built. For the
netlists Verilator takes 140 to 160 s and 2.5 GB to read and convert the 17.5 MB of
sources, and the compiler 100 to 120 s for the 163 split files. The simulation runs the
13,500 cycles at about 2.5 us/s in 34 MB. The same binary also passes ``+test=workload`` (``BENCH PASS``,
7 bursts), which was run once by hand. On the RTL, ``tests/run_bench.sh --acc-gate``
gives the same log as before the netlist variant was added, and ``--acc-gate-bad``
still fails on its copy (56 faults in 14 bursts).

Bad input
---------

``make acc-gate-netlist-bad`` builds the same test on a copy of the top netlist in
which lane 2's ``ctl_acc_run`` passes through one more register (a
``DFFHQNx1_ASAP7_75t_R`` and an inverter on lane 2's clock tap), and passes only when
the test reports that the gates did not open on one edge::

   >     .ctl_acc_run(late_acc_run),
   >  DFFHQNx1_ASAP7_75t_R late_acc_run_flop (.CLK(clk_core_tap_u_lane2), .D(\lane[2].ctl_acc_run ), .QN(late_acc_run_n));
   >  INVx1_ASAP7_75t_R late_acc_run_inverter (.A(late_acc_run_n), .Y(late_acc_run));

   acc gate burst 0: first gated edge in cycle 2141 in lanes 1011, ctl_acc_run rose in cycle 2138 2138 2139 2138
   ACC GATE FAIL: the four accumulator gates did not open on one edge
   ACC GATE FAIL: gates 1011 open in cycle 2141 while others are closed
   ACC GATE FAIL: gates 0100 open in cycle 2397 while others are closed
   BENCH FAIL 20 errors
   ACC GATE FAIL 56 faults in 14 bursts
   acc_gate_netlist bad: PASS, the test fails on the copy with lane 2's ctl_acc_run a cycle late

It failed in all 14 bursts on both top databases (build 287 s and 256 s, run 5 s).

Not covered
-----------

The simulation has no delays, so it shows the cycle on which each gate opens and not
the arrival of the four gated clocks, which the trunk report checks. The probe is the
clock gate cell's output, not the accumulator flops behind the lane's tree. Verilator
starts every flop at 0, and only the loop run is judged. The target needs the routed
databases of both levels, so it is not part of ``make ci``. It has not yet run on a
``final.odb`` of the top. The Makefile does not include ``flow/acc_gate_netlist.mk``
yet, so the run named it with ``-f``.
