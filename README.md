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

The picture shows the placed top (639.41 x 106.65 um): the four SRAMs in facing pairs
in the west block, the four lanes, and the `clk_core` trunk corridors (M7 drop at the
middle of the north edge, M6 arms along the south band). Standard cells are too small
to draw at this scale. It is written by `make readme-picture` from
`build/fulda_ddc/3_place.odb`.

## Status

The design is **not signed off**. Its RTL is frozen at commit `fab76c4`; later RTL
changes need a reason from a report, a review or a failing test. Since the freeze the
top's `scan_in` and `scan_out` have one more bit (56), for a fifteenth top `clk_core`
chain: run top-9 stitched 615 flops into each of fourteen (`FLW-0065`), over the
limit of 600. The estimator now also skips a decision when the lane set changes from 20
cycles before its burst to its update, because a lane enabled in mid-burst stepped gain
and skew on partial sums (review row C5). The lane partition is
routed to GDS and signed off: `signoff run signoff/ddc_lane.toml` gives SIGNOFF PASS
with 26 checks passed on run lane-7 (`runs/signoff_runs.rst`). The top is
placed, has its clock trunk and routes globally with no overflow (run top-9), but its
clock balance does not hold with routed parasitics, so its detailed route, GDS and
full `signoff` run are not made yet. Open items stand in `signoff/pending`, and the
review rows that are still open in `doc/design_review.rst` (C1 and C2). The SRAM
Liberty is a typical-only view, so figures that rest on it are estimates.

The lane is built with TAPS 5. The first synthesis gave 34,371 cells at TAPS 9 and
32,258 at TAPS 5 against the 26,000-cell estimate, and 5 is the tap count nearest the
estimate (`runs/lane_taps5_outline.rst`). The fourteen multipliers alone take about
26,000 cells, so no tap count reaches the estimate. The top synthesises to about
44,000 cells without the pipelined estimator's 11,485 against the 20,000 estimate,
most of it in the two half-band decimators. The outlines that the utilisation targets
give with the frozen cell areas are derived in `doc/specification.rst` (Outline at
RTL freeze).

## Targets and results

Setup is at SS (0.63 V, 100 C) with 5% derates and 25 ps uncertainty, hold at FF with
8 ps. Lane figures come from `signoff` on run lane-7 (`runs/signoff_runs.rst`,
`runs/lane_clock_tree_route.rst`),
top figures from run top-9 (`runs/top_route.rst`), both listed in `runs/index.rst`.

| Target | Limit | ddc_lane | fulda_ddc | Run |
|---|---|---|---|---|
| Setup, SS, func | 0 ps | +6.5 ps | -477.4 ps at global route (-4.5 ps placed) | lane-7 sign-off, top-9 |
| Hold, FF, func | 0 ps | +3.4 ps | -290.9 ps at global route (+4.6 ps at the clock stage) | lane-7 sign-off, top-9 |
| Setup / hold, shift | 0 ps | +356.2 / +3.4 ps | not run | lane-7 sign-off |
| Sample inputs valid after clk_sub | 60 to 355 ps | met (port budgets) | in SDC | lane-7 sign-off |
| Output delay / hold on clk_core | 400 / 30 ps | lane budgets met | in SDC | lane-7 sign-off |
| AXI4-Lite delays on clk_cfg | 890 ps | | in SDC | `signoff --early` |
| clk_core insertion | 595 ps | 227.7 ps mean arrival in the lane | 671.4 ps mean at global route | lane-7 sign-off, top-9 |
| clk_core skew, partition / block | 80 / 100 ps | 26.0 ps | not measured routed | lane-7 sign-off |
| Regional gate clock pins | within 30 ps | 0.2 ps (lane's two gates) | about 220 ps (top gates 210 to 216, lane pins 432 to 437) | lane-6, top-9 clock stage |
| clk_sub insertion / skew | 350 / 80 ps | 142.3 / 5.2 ps | | lane-7 |
| Gate enables against their own gate clock | met | met, over 400 ps to spare | decimator gate moved with its enable | lane-6, top-8 |
| SLVT share | at most 32% | 1.7% | 6.5% | lane-7 global route, top-9 clock stage |
| Utilisation | 54% lane, 52% top | 51.3% | 55.3% of the area outside the lanes and halos (52.1% with the halos) | `scripts/check_utilisation.tcl` on lane-7 and top-9 clock stage |
| Plain channels | at most 12 um | | 4 um between lanes, 12 um between SRAM pairs | `scripts/check_utilisation.tcl` |
| Routing layers | M1-M5 lane, M1-M7 top | M2-M5 used | set | lane-7 sign-off |
| Static IR drop | 1% lane, 2% top (3% total) | 0.25% | not run | lane-7 sign-off |
| DRC / LVS | clean | 0 / pass | not run | lane-7 sign-off |
| Throughput in / out | 8 / 2 samples per cycle | | 8.000 / 2.000 | bench `+test=workload` |
| Testbench | every run passes | 11 of 11 (tested in place) | 11 of 11, also from seeds 1 to 9 and all ones | `signoff run --only bench` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff run --only mutants` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 99.8% / 99.6% | `signoff run --only coverage` |
| Accumulator gates open on one cycle | one cycle | | 14 of 14 bursts, all four lanes on one edge | `tests/acc_gate_tb.v` (`make acc-gate`) |
| Cells | 26,000 lane, 20,000 top (estimates) | 34,148 routed | 61,431 after the clock stage | lane-7, top-9 |

The top's timing at global route comes from its clock balance: the trunk and taps were
balanced on placement parasitics, and with routed parasitics the decimator's gated
branches arrive about 300 ps later than that estimate. The next pass balances the trunk
again on global-route parasitics and shortens the top's gated path so that the eleven
gate clock pins can meet (`runs/top_route.rst`).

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
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state reset, flat timing, trunk report, utilisation, SLVT share |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records, `signoff.csv` with the recorded sign-off figures |

The routed lane is pictured in `doc/images/ddc_lane_routed.png` (run lane-6, written by
`flow/scripts/route_picture.tcl`; lane-7 differs from it by 48 repair buffers).

## Use

The tools are those of the machine image: OpenROAD-flow-scripts (synthesis only),
OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 with NumPy, and the installed
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model tests, own tests, `signoff run --only lock,design,bench` and `--only mutants,coverage` at both levels, the lane flow through placement, the floorplan check and `signoff run --early` at both levels (20 to 35 minutes on 15 cores, most of it in the top's mutants and the accumulator-gate build) |
| `make lint` | Verilator lint of both levels |
| `make bench` | every bench run at TAPS 5, 9 and 13 (`tests/run_bench.sh --all`) |
| `make model-test` | the reference model's own tests and the filter responses |
| `make place` | both levels through placement (lane first, then the top) |
| `make lane-final lane-views` | the lane to GDS and its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) in `build/ddc_lane/views` |
| `make top-final` | the top to GDS, with its netlist and the SDC of both modes |
| `make checks` | the project's own sign-off scripts on the final databases (`CHECK_STAGE=4_cts` for the clock stage) |
| `make early` | `signoff run --early` at both levels |
| `make signoff` | rebuilds both levels to GDS, then runs `signoff` on each and `make checks` |

`build/` holds every result and is rebuilt by `make` from the committed files.
