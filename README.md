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

![fulda_ddc, routed](doc/images/fulda_ddc_top.png)

The picture shows the routed top of run top-43 (644.76 x 107.46 um): the
four SRAMs in the west block (the middle two abut), the four lanes, the top's cells in
the west block and the south band, the clock nets, and the `clk_core` trunk marked by
its M7 drop from the middle of the north edge and its M6 arms along the south band.
Signal wires and supplies are left out. It is written by `make readme-picture`
(`flow/scripts/readme_picture.tcl`) from `build/fulda_ddc/final.odb`.

## Status

The design is not signed off: `signoff/pending` lists one target that the project's
own checks miss, the `clk_core` skew across the block, 111.7 ps flat at SS against
100 ps (run top-43).

Both levels pass `signoff` at commit `6d39e01`. Run lane-20, laid out from commit
`2b2a5ec` in a clean clone (`make lane-final lane-views`), gave SIGNOFF PASS ddc_lane
with 27 checks passed (`signoff run signoff/ddc_lane.toml --record`): setup +3.1 ps at
SS, hold +7.1 ps at FF, 120.58 x 77.76 um. Run top-43, laid out in the same clone on
lane-20's views, gave SIGNOFF PASS fulda_ddc with 29 checks passed (`signoff run
signoff/fulda_ddc.toml --record`): setup +11.2 ps at SS, hold +1.9 ps at FF, 644.76 x
107.46 um. Its placement, tree, route and three ECO passes ran at the flow inputs of
`2b2a5ec` (run top-42, `runs/relayout_rtl_mends.rst`), and its last three stages at
`6d39e01`: the scan inputs' hold against the flat clock reference, the trunk
clearance and the final stage (`runs/top_scan_hold_eco.rst`).

The project's own checks ran on both levels of that build (`make checks`, `make
acc-gate-netlist`): the scan shift through all 66 chains, the four-state reset check,
flat timing in both modes at SS and FF, utilisation (53.9% and 51.9%), SLVT share and
the accumulator gates on the routed netlists pass, and the trunk report misses the
block-wide skew above.

Both outlines are fixed at their RTL-freeze figures, 120.58 x 77.76 um for the lane
and 644.76 x 107.46 um for the top (`doc/specification.rst`, Outline at RTL freeze).
Derived from the current synthesis at the 54% and 52% targets, the lane would be
0.22 um wider and the top one row taller, over the top's outline goal of 69,320 um2.

The SRAM Liberty is a typical-only view, so figures that rest on it are estimates.

The lane is built with TAPS 5, the tap count nearest the 26,000-cell estimate
(`runs/lane_taps5_outline.rst`). The fourteen multipliers alone take about 26,000
cells, so no tap count reaches it. The top synthesises to about 50,000 cells against
the 20,000 estimate, most of them in the pipelined estimator and the two half-band
decimators.

## Targets and results

Both columns hold this revision. The lane column holds run lane-20: `make lane-final
lane-views` in a clean clone of commit `2b2a5ec`, then `signoff run
signoff/ddc_lane.toml --record` at `6d39e01` (SIGNOFF PASS ddc_lane, 27 passed). The
top column holds run top-43 on lane-20's views, signed with `signoff run
signoff/fulda_ddc.toml --record` at `6d39e01` (SIGNOFF PASS fulda_ddc, 29 passed), and
the project's own checks on both runs (`make checks`), with the miss in bold
(`runs/top_scan_hold_eco.rst`). Setup is at SS (0.63 V, 100 C) with 5% derates and
25 ps uncertainty, hold at FF with 8 ps. Rows marked with another run name come from
that run.

| Target | Limit | ddc_lane, lane-20 | fulda_ddc, top-43 | Source |
|---|---|---|---|---|
| Setup, SS, func | 0 ps | +3.1 ps (TT +223.9, FF +290.0 ps) | +11.2 ps (TT +195.8, FF +246.7 ps) | sign-off |
| Hold, FF, func | 0 ps | +7.1 ps (TT +12.8, SS +19.6 ps) | +1.9 ps (TT +8.7, SS +13.6 ps) | sign-off |
| Setup / hold, shift | 0 ps | +501.3 ps at SS / +7.1 ps at FF | +685.4 ps at SS / +1.9 ps at FF | sign-off |
| Sample inputs valid after clk_sub | 60 to 355 ps | met (port budgets) | met | sign-off |
| Output delay / hold on clk_core | 400 / 30 ps | met (port budgets) | met | sign-off |
| AXI4-Lite delays on clk_cfg | 890 ps | | met | sign-off |
| clk_core insertion | 595 ps | 231.8 ps mean arrival at SS | 560.8 ps latest sink, flat (sign-off's latency figure 496.7 ps) | sign-off; `scripts/trunk_report.tcl` |
| clk_core skew, partition / block | 80 / 100 ps | 29.6 ps | 78.5 ps in the top, **111.7 ps block-wide, flat: missed** | sign-off; `scripts/trunk_report.tcl` |
| Regional gate clock pins | within 30 ps | 0.2 ps (lane's two gates, run lane-6) | 18.6 ps, flat | `scripts/trunk_report.tcl` |
| clk_sub insertion / skew | 350 / 80 ps | 119.0 ps mean arrival at SS / 14.8 ps port register skew | 123.0 to 146.5 / 6.9 ps, flat | sign-off; `scripts/trunk_report.tcl` |
| Gate enables against their own gate clock | met | met, over 400 ps to spare (run lane-6) | decimator gate moved with its enable (run top-8) | |
| SLVT share | at most 32% | 0.5% | 8.6% | `scripts/check_slvt.tcl` |
| Utilisation | 54% lane, 52% top | 53.9% | 51.9% of the area outside the lanes and halos (9,206.5 um2 of cells and 5,617.9 um2 of SRAMs in 28,557.2 um2) | `scripts/check_utilisation.tcl` |
| Plain channels | at most 12 um | | 4 um between lanes, 12 um between SRAM pairs | `scripts/check_utilisation.tcl` |
| Outline | 9,410 / 69,320 um2 | 120.58 x 77.76 um, 9,376.5 um2 | 644.76 x 107.46 um, 69,285.9 um2 | sign-off |
| Routing layers | M1-M5 lane, M1-M7 top | M2-M5 used | M1-M7 | sign-off |
| Static IR drop | 1% lane, 2% top (3% total) | 0.26% (1.8 mV) | 1.50% (10.5 mV; memory power an estimate) | sign-off |
| DRC / LVS | clean | 0 / pass | 0 / pass | sign-off |
| Power, workload | | 22.5 mW | 162.0 mW (memory power an estimate) | sign-off |
| Throughput in / out | 8 / 2 samples per cycle | | 8.000 / 2.000 | bench `+test=workload` |
| Testbench | every run passes | 11 of 11 | 11 of 11 | `signoff run --only bench` |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (93.3%), 15 of 20 (75%) | 29 of 30 (96.7%), 18 of 20 (90%) | sign-off |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 100% / 99.8% | sign-off |
| Accumulator gates open on one cycle | one cycle | | 31 of 31 bursts on the routed netlists of lane-20 and top-43, all four lanes on one edge | `make acc-gate-netlist` (`tests/acc_gate_tb.v`) |
| Scan shift through every chain | all chains | 10 of 10 | 56 of 56 | `make checks-scan CHECK_STAGE=final` |
| No control output unknown after reset | none | | none in 1,344 cycles on 15 output groups | `make checks-reset` |
| Flat timing, both modes, SS and FF | 0 ps | | func: setup +6.6 ps at SS, hold +1.9 ps at FF and +13.6 ps at SS; shift: setup +501.3 ps at SS, hold +1.9 ps at FF and +13.6 ps at SS | `scripts/flat_timing.tcl` on the stitched SPEF |
| Cells | 26,000 lane, 20,000 top (estimates) | 35,083 routed (33,519 synthesised), 4,796.2 um2 | 61,427 routed (50,900 synthesised), 9,090.9 um2 | sign-off |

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
| `make buffer-valid` | fails unless every valid bit of the elastic buffer reaches exactly one `clk_core` flop in the synthesised buffer (`tests/buffer_valid_sampling.py`); `make buffer-valid-bad` passes only when that check fails on the former read port (`tests/cases/elastic_buffer_two_samplers.patch`) |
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
