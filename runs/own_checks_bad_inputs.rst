Own checks on bad inputs (lane-9 with top-16)
=============================================

Each of the project's own checks is run on an input that is wrong on purpose and must
fail on it. ``make checks-bad-inputs`` (``scripts/bad_inputs.sh``) makes the bad
inputs from the routed lane (``build/ddc_lane/final.odb``), the lane's RTL and
sign-off's netlists and SS parasitics of both levels, runs each check on its bad
input, and passes only where every check exits with an error and prints a FAIL line.
A case whose bad input cannot be made counts as failed.

Bad inputs
----------

=========================  ============================================================
Check                      Bad input
=========================  ============================================================
``check_slvt.tcl``         the routed lane with every cell that has an SLVT twin in SLVT
``check_utilisation``      the routed lane with its core a fifth lower (same cells)
``check_floorplan``        the same database
``scan_shift.sh``          the routed lane with one scan flop's SE tied low by a new
                           TIELO cell, so that in shift it takes D instead of SI
``reset_x.sh``             a copy of the RTL in which ``u_output``'s ``valid_q`` (the
                           ``out_valid`` register) has no reset and holds its value
``flat_spef.py``           the lane's SS SPEF cut off after half its lines
``flat_timing.tcl``        the flat SPEF stitched from a lane SPEF whose ``*R_UNIT`` reads
                           ``1 KOHM`` for ``1 OHM`` (every lane resistance a thousand
                           times too large); func mode at SS
``trunk_report.tcl``       the same flat SPEF
``exchange_latency_tb.v``  a copy of the RTL with one more register behind the
                           wrapped slot of ``u_x_exchange`` that lane 3 takes from
                           lane 0 (relative 1, slot 1)
=========================  ============================================================

Result
------

``make checks-bad-inputs`` on run lane-9 with run top-16 (sign-off outputs of both
levels in ``build/signoff``), about 6 minutes on two threads
(``build/checks/bad_inputs.rpt``)::

   PASS check_slvt: ... FAIL slvt ddc_lane: 100.0% of 34855 cells (at most 32.0%)
   PASS check_utilisation: ... FAIL utilisation ddc_lane: 65.2% (at most 54.0%)
   PASS check_floorplan: ... FAIL utilisation: 65.2% (at most 54.0%)
   PASS scan_shift: ... FAIL chain 4: 346 flops, 169 of 219 bits wrong, first at shift 347
   PASS reset_x: ... FAIL all resets together from an unknown start: 56 unknowns
   PASS flat_spef: ... FAIL flat_spef: .../lane_cut.spef:end: file ends inside a cap
        section, so it is truncated
   PASS flat_timing: ... FAIL setup func slow: WNS -127561.3 ps, TNS -534645747.4 ps,
        20193 failing endpoints
   PASS trunk_report: ... FAIL clk_core insertion 24947.3 ps (at most 595)
   bad_inputs: PASS

The script's first complete run gave ``bad_inputs: FAIL (3)``: its timing input then
set the lane SPEF's ``*C_UNIT`` to ``1 PF``, which sign-off's SPEF already uses, so the
input was not bad, and flat timing and the trunk report passed on it with the figures
of run top-16 (530.7 ps insertion). The script reported the three cases as failed, and
the input was changed to the resistance unit.

The exchange case needs only the RTL, so it has a target of its own. ``make
exchange-latency-bad`` copies ``rtl/`` to ``build/exchange_latency/exchange_bad/rtl``,
adds the register with ``sed``, builds ``tests/exchange_latency_tb.v`` on the copy and
runs ``+test=workload``. It passes only when the check reports that slot at four
cycles and no other fault, about 2 minutes on four threads::

   EXCHANGE FAIL x lane 3 relative 1 slot 1: 4 cycles (at most 3)
   EXCHANGE FAIL faults: 1
   exchange_bad PASS: the check fails on the copy with one register more

Earlier failures of the same checks on real inputs are in the run records: flat timing
on run top-15 (-52.0 ps) and on lane-8 with top-13 (-90.9 ps), the trunk report on
lane-8 with top-13 (148.6 ps block-wide skew) and on a netlist with the estimator's
gate renamed, the utilisation on run top-15 (52.04%) and on the top's clock-stage
database of ``runs/signoff_runs.rst`` (55.3%), and scan shift on a bench with too few
chains (``runs/top_routed_eco.rst``, ``runs/top_trunk_area_eco.rst``).

Not covered: the bad inputs are made from the lane alone (databases) or the lane's
parasitics in the flat stitch; no case makes a bad top database. The script needs the
routed levels and sign-off's outputs, so it is not part of ``make ci``. CI runs the
exchange check on the RTL (``make exchange-latency``) but not its bad case.
