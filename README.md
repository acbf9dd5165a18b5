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

The design is **not signed off**. This revision takes both levels from RTL through
placement on a designed floorplan. Clock trees, routing, GDS and the full `signoff`
runs are the next stage, so every timing figure below is from placement with ideal
clocks and estimated wires, and the SRAM Liberty is a typical-only view, so figures
that rest on it are estimates. Open items stand in `signoff/pending` and in the
review table of `doc/design_review.rst` (rows C1, C2 and C5 are open). The mutants
check cannot run yet: with no mutant on, the design as Yosys reads it fails the
workload run on its Q outputs, while the Verilator RTL run passes, and the cause is
not found. Gate-level simulation and equivalence, which would show the same fault in
the synthesised netlist, are not run yet.

The lane is built with TAPS 5. The first synthesis gave 34,371 cells at TAPS 9 and
32,258 at TAPS 5 against the 26,000-cell estimate, and 5 is the tap count nearest the
estimate (`runs/lane_taps5_outline.rst`). The fourteen multipliers alone take about
26,000 cells, so no tap count reaches the estimate. The top synthesises to 44,042
cells against the 20,000 estimate, most of it in the two half-band decimators.

## Targets and results

Figures come from the runs named beside them: placement is run lane-5 and top-6 of
`runs/index.rst`, with records in `runs/`. The top misses the placement goal of
-45 ps on the estimator's 52-bit difference adder (`runs/top_placement.rst`). Setup is at SS
(0.63 V, 100 C) with 5% derates and 25 ps uncertainty, hold at FF with 8 ps.

| Target | Limit | ddc_lane | fulda_ddc | Run |
|---|---|---|---|---|
| Clock period | 888.9 ps | WNS -1.8 ps, TNS -7.3 ps | WNS -84.7 ps, TNS -1,235.2 ps | placement |
| Hold (FF, ideal clocks, not yet repaired) | 0 ps | -0.4 ps | -9.5 ps | placement |
| Sample inputs valid after clk_sub | 60 to 355 ps | in SDC | in SDC | `signoff --early` |
| Output delay / hold on clk_core | 400 / 30 ps | | in SDC | `signoff --early` |
| AXI4-Lite delays on clk_cfg | 890 ps | | in SDC | `signoff --early` |
| Insertion, skew, regional gate pins | 595 / 100 / 80 / 30 ps | not measured (no tree yet) | not measured | |
| clk_sub insertion / skew | 350 / 80 ps | not measured | | |
| Gate enables against their own gate clock | met | not measured | not measured | |
| SLVT share | at most 32% | 0.3% | 6.2% | placement |
| Utilisation | 54% lane, 52% top | 48.8% | 46.9% (own area) | placement |
| Plain channels | at most 12 um | | 4 um between lanes, 12 um between SRAM pairs | floorplan |
| Routing layers | M1-M5 lane, M1-M7 top | set | set | `scripts/check_floorplan.tcl` |
| Static IR drop | 1% lane, 2% top (3% total) | 2.73% (estimate, before the tree) | not run | placement |
| Throughput in / out | 8 / 2 samples per cycle | | 8.000 / 2.000 | bench `+test=workload` |
| Testbench | every run passes | 11 of 11 (tested in place) | 11 of 11 at TAPS 5 | `signoff run --only lock,design,bench` |
| Accumulator gates open on one cycle | one cycle | | 6 of 6 bursts | `tests/acc_gate_tb.v` |
| Cells | 26,000 lane, 20,000 top (estimates) | 31,894 placed | 48,363 placed | placement |

The lane's IR figure is an estimate at an activity of 0.1 before the clock tree, when
the datapath gate drives about 2,500 clock pins directly. It misses the 1% share and
is listed.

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
| `scripts/` | own checks (floorplan and scan targets) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |

## Use

The tools are those of the machine image: OpenROAD-flow-scripts (synthesis only),
OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 with NumPy, and the installed
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model tests, own tests, `signoff run --only lock,design,bench` at both levels, the lane flow through placement, the floorplan check and `signoff run --early` at both levels |
| `make lint` | Verilator lint of both levels |
| `make bench` | every bench run at TAPS 5, 9 and 13 (`tests/run_bench.sh --all`) |
| `make model-test` | the reference model's own tests and the filter responses |
| `make place` | both levels through placement (lane first, then the top) |
| `make early` | `signoff run --early` at both levels |
| `make signoff` | the whole sign-off of both levels, once routing exists |

`build/` holds every result and is rebuilt by `make` from the committed files.
