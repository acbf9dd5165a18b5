# Fulda-DDC

Fulda-DDC is the mismatch-correcting digital down-converter behind a 9 GS/s RF-sampling
ADC built from four time-interleaved sub-converters. Each sub-converter delivers two
12-bit samples per 1.125 GHz cycle. The block removes the offset, gain and timing-skew
mismatch between the sub-converters with a blind estimation loop, mixes the corrected
stream to complex baseband, decimates it by four in two half-band stages and sends two
complex 16-bit samples per cycle to the JESD204C transmitter. Four 256 x 128 SRAMs hold
a 1,024-cycle snapshot of the corrected samples for the calibration firmware, which
reads it over AXI4-Lite.

The design is implemented in ASAP7 at 1.125 GHz as two levels: the lane partition
`ddc_lane`, hardened once and placed four times, and the top `fulda_ddc` with the
exchange networks, estimator, decimator, snapshot, AXI4-Lite slave and clock trunk.

![fulda_ddc after placement](doc/images/fulda_ddc_placed.png)

The picture shows the placed top of run top-11 (647.51 x 108.00 um): the four SRAMs in facing pairs
in the west block, the four lanes, and the `clk_core` trunk corridors (M7 drop at the
middle of the north edge, M6 arms along the south band). Standard cells are too small
to draw at this scale. It is written by `make readme-picture` from
`build/fulda_ddc/3_place.odb`.

## Status

The lane is signed off at the current revision. Run lane-16, built by `make signoff`
in a clean clone, gave SIGNOFF PASS with `signoff run signoff/ddc_lane.toml --record`
(26 checks passed; setup +21.1 ps at SS, hold +6.2 ps at FF, 120.58 x 77.76 um,
9,376.5 um2 against the outline goal of 9,410 um2), and run lane-17, a second clean
clone, gave the same figures at every stage and SIGNOFF PASS again (27 passed).

The top is not signed off at this revision. Its ECO on the routed top was reworked
(`runs/top_eco_route.rst`): run top-28's second pass had stopped on a pin without an
access point (DRT-1231) and every route after it in the same session ended at exactly
1,492 violations. The route now runs in a session of its own, restarted in a new
session after DRT-1231, the long wires are buffered before `repair_design`, the nets of
neighbouring cells keep their wires, and the ECO runs in three passes. Trials of the
second pass on run top-28's first pass then routed clean in one call (runs top-33 and
top-34), with -11.6 ps of setup on one lane path (read with the flow's 40 ps lane
margin) and three pins over the 320 ps slew limit left for a third pass. Two flow
margins were found to take the SDC's uncertainty off the side they did not name: the
ECO read 828 registers behind the lanes without the 25 ps of setup uncertainty, and
every top stage read the hold into the lanes without its 8 ps; both now set both sides.
Run top-32, a clean clone moved to the ECO's commits `adc4f53` and
`e249bdb` when its ECO started, routed clean at -80.9 ps and was in its first ECO pass
at this commit. Runs lane-18 and top-35, a fresh clone at commit `5017d67`, were started
before the last change to the ECO's fallback route (commit `bf8d154`), so the top's
sign-off from one commit is still to be run at the current revision.

Since the last top sign-off (run top-16 at commit `2bc8d33`, frozen RTL and fixed
outlines) the RTL has changed: each lane sends its wrapped exchange slot one cycle early
on `xo_next` and `yo_next`, and the top registers it below the sending lane (review row
C1; rows E1 to E6 of `doc/design_review.rst`; `make exchange-latency`). Both outlines are
derived at the floorplan from the cell areas at the 54% and 52% targets
(`doc/specification.rst`, Outline at RTL freeze): 120.58 x 77.76 um for the lane and
644.76 x 107.46 um (69,285.9 um2, goal 69,320 um2) for the top. The top's placement
moves each lane's control registers below the lane's pins
(`flow/scripts/top_lane_cones.tcl`, `runs/top_lane_cones.rst`), and its ECO runs in three
passes, each with its route in sessions of its own and a full route on a new global
route if the route stalls.
`signoff/pending` is empty.

The SRAM Liberty is a typical-only view, so figures that rest on it are estimates.

The lane is built with TAPS 5. The first synthesis gave 34,371 cells at TAPS 9 and
32,258 at TAPS 5 against the 26,000-cell estimate, and 5 is the tap count nearest the
estimate (`runs/lane_taps5_outline.rst`). The fourteen multipliers alone take about
26,000 cells, so no tap count reaches the estimate. The top synthesises to about
44,000 cells without the pipelined estimator's 11,485 against the 20,000 estimate,
most of it in the two half-band decimators.

## Targets and results

These are the figures of the last sign-off, of the frozen RTL before the exchange
change and of the fixed outlines (122.58 x 78.57 um and 647.51 x 108.00 um). Setup is
at SS (0.63 V, 100 C) with 5% derates and 25 ps uncertainty, hold at FF with
8 ps. Lane figures come from `signoff` on run lane-9 (`runs/lane_pin_width.rst`, the figures of
lane-8) unless another run is named, top figures from `signoff` on run top-16
(`runs/top_trunk_area_eco.rst`), all listed in `runs/index.rst`.

| Target | Limit | ddc_lane | fulda_ddc | Run |
|---|---|---|---|---|
| Setup, SS, func | 0 ps | +4.3 ps | +11.9 ps (TT +200.2, FF +230.1 ps) | lane-9 sign-off, top-16 sign-off |
| Hold, FF, func | 0 ps | +3.0 ps | +2.5 ps (TT +5.7, SS +7.9 ps) | lane-9 sign-off, top-16 sign-off |
| Setup / hold, shift | 0 ps | +356.2 / +3.0 ps | +684.5 / +7.9 ps at SS, +2.5 ps hold at FF | lane-9 sign-off, top-16 sign-off |
| Sample inputs valid after clk_sub | 60 to 355 ps | met (port budgets) | in SDC | lane-8 sign-off |
| Output delay / hold on clk_core | 400 / 30 ps | lane budgets met | in SDC | lane-8 sign-off |
| AXI4-Lite delays on clk_cfg | 890 ps | | in SDC | `signoff --early` |
| clk_core insertion | 595 ps | 226.5 ps mean arrival in the lane | 530.7 ps latest sink, flat | lane-8 sign-off, top-16 (`scripts/trunk_report.tcl`) |
| clk_core skew, partition / block | 80 / 100 ps | 26.3 ps (26.1 ps flat) | 56.8 ps in the top, 68.8 ps block-wide | lane-8 sign-off, top-16 (`scripts/trunk_report.tcl`) |
| Regional gate clock pins | within 30 ps | 0.2 ps (lane's two gates) | 15.9 ps, flat at SS on the stitched SPEF | lane-6, top-16 (`scripts/trunk_report.tcl`) |
| clk_sub insertion / skew | 350 / 80 ps | 142.3 / 5.2 ps | 130.7 to 140.4 / 4.0 ps, flat | lane-7, top-16 (`scripts/trunk_report.tcl`) |
| Gate enables against their own gate clock | met | met, over 400 ps to spare | decimator gate moved with its enable | lane-6, top-8 |
| SLVT share | at most 32% | 1.3% | 7.9% | lane-9, top-16 final (`scripts/check_slvt.tcl`) |
| Utilisation | 54% lane, 52% top | 52.2% | 51.98% of the area outside the lanes and halos | `scripts/check_utilisation.tcl` on lane-9 and top-16 final |
| Plain channels | at most 12 um | | 4 um between lanes, 12 um between SRAM pairs | `scripts/check_utilisation.tcl` |
| Routing layers | M1-M5 lane, M1-M7 top | M2-M5 used | set | lane-8 sign-off |
| Static IR drop | 1% lane, 2% top (3% total) | 0.27% | 1.53% (10.7 mV; memory power an estimate) | lane-9 sign-off, top-16 sign-off |
| DRC / LVS | clean | 0 / pass | 0 / pass (routing check: no marker) | lane-9 sign-off, top-16 sign-off |
| Throughput in / out | 8 / 2 samples per cycle | | 8.000 / 2.000 | bench `+test=workload` |
| Testbench | every run passes | 11 of 11 (tested in place) | 11 of 11, also from seeds 1 to 9 and all ones | `signoff run --only bench` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 14 of 20 (lane-8 RTL) | 28 of 30, 17 of 20 | `signoff run`, lane-9 and top-16 |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 100% / 99.8% | `signoff run`, lane-9 and top-16 |
| Accumulator gates open on one cycle | one cycle | | 14 of 14 bursts, all four lanes on one edge | `tests/acc_gate_tb.v` (`make acc-gate`) |
| Scan shift through every chain | all chains | 10 of 10 | 56 of 56 | `make checks-scan CHECK_STAGE=final`, lane-9 and top-16 |
| No control output unknown after reset | none | | none in 1,344 cycles on 15 output groups | `make checks-reset` |
| Flat timing, both modes, SS and FF | 0 ps | | setup +5.0 ps (func SS); hold +2.5 ps at FF, +7.9 ps at SS; shift +356.2 ps setup | `scripts/flat_timing.tcl` on the stitched SPEF, lane-9 with top-16 |
| Cells | 26,000 lane, 20,000 top (estimates) | 34,855 routed | 59,289 routed (49,988 synthesised), 8,900.9 um2 | lane-9, top-16 |

Flat timing (`scripts/flat_timing.tcl`) reads paths across a lane boundary 13 to 40 ps
worse than the top does with the lanes' views, which fold each lane's clock insertion
into single arcs without the 5% derate. The top's ECO therefore works with 40 ps more
setup uncertainty at the lanes' clock pins and 10% late derate on their arcs
(`runs/top_trunk_area_eco.rst`); sign-off reads the SDC alone.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `ddc_lane.v` and `fulda_ddc.v` are the levels |
| `model/` | bit-accurate reference model, coefficient generator, loop and filter studies |
| `tb/fulda_ddc_tb.v` | self-checking top testbench run by `signoff` |
| `tests/` | case generator, own tests (accumulator gates), generated cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis configuration and the project's own Tcl stages |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state reset, flat timing (with `flat_spef.py`, which joins both levels' extraction into one flat SPEF), trunk report, utilisation, SLVT share |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records, `signoff.csv` with the recorded sign-off figures |

The routed top of run top-14 is pictured in `doc/images/fulda_ddc_routed.png` (written by
`flow/scripts/top_route_picture.tcl` as `build/fulda_ddc/reports/5_route.png`), and the
signed-off top of run top-16 after its ECO in `doc/images/fulda_ddc_final.png` (the same
script, `build/fulda_ddc/reports/final.png`, made by `make top-final`). The routed lane is pictured in `doc/images/ddc_lane_routed.png` (run lane-6, written by
`flow/scripts/route_picture.tcl`; lane-7 differs from it by 48 repair buffers).

## Use

The tools are those of the machine image: OpenROAD-flow-scripts (synthesis only),
OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 with NumPy, and the installed
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model tests, own tests, `signoff run --only lock,design,bench` and `--only mutants,coverage` at both levels, the lane flow through placement, the floorplan check and `signoff run --early` at both levels (833 s on the CI machine at commit `77b8443`, `runs/ci_time.rst`) |
| `make lint` | Verilator lint of both levels |
| `make bench` | every bench run at TAPS 5, 9 and 13 (`tests/run_bench.sh --all`) |
| `make model-test` | the reference model's own tests and the filter responses |
| `make exchange-latency` | the cycle count of every exchange slot from the sending lane's output register to the receiving lane's input register, at most three (`tests/exchange_latency_tb.v`); `make exchange-latency-bad` passes only when that check fails on a copy with one more register |
| `make place` | both levels through placement (lane first, then the top) |
| `make lane-final lane-views` | the lane to GDS and its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) in `build/ddc_lane/views` |
| `make top-final top-views` | the top to GDS, with its netlist and the SDC of both modes, then its hand-off views (LEF, Liberty per corner, SPEF, netlist, SDC) in `build/fulda_ddc/views` |
| `make checks` | the project's own sign-off scripts on the final databases (`CHECK_STAGE=4_cts` for the clock stage) |
| `make checks-bad-inputs` | each own check on an input made wrong on purpose, which it must fail (`scripts/bad_inputs.sh`, `runs/own_checks_bad_inputs.rst`) |
| `make early` | `signoff run --early` at both levels |
| `make signoff` | rebuilds both levels to GDS, then runs `signoff` on each and `make checks` |
| `make handoff HANDOFF_RUN=NAME` | collects the top's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC of both modes, with the lane's views, into `build/handoff` with a `MANIFEST` of checksums, run and commit |
| `make acc-gate-netlist` | the accumulator-gate test on the routed netlists of both levels (`runs/acc_gate_netlist.rst`); `make acc-gate-netlist-bad` passes only when it fails on a netlist with one stage more |
| `make floorplan-picture` | the top's floorplan with the `clk_core` trunk, root, taps and regional gates (`doc/images/fulda_ddc_floorplan.png`) |

`build/` holds every result and is rebuilt by `make` from the committed files.
