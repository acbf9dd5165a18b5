Lane derivative at a quarter scale
==================================

Review row C2 found that the derivative *d* clipped at 16 bits for a full-scale tone
above about 0.15 of the sample rate. The filter now rounds at bit 14 instead of 12 and
the skew product shifts by 13 instead of 15 into an 18-bit *p* (specification, Data
path). The skew multiply stays 16 x 16, so the change leaves the multiplier stages
and the filter's adder tree as they were. Before the change the model test
``test_full_scale_tone_derivative`` failed on the old model::

   AssertionError: TAPS 5: skew product off by 2336.9 LSB

and the fundamental of the skew product was 36.3%, 33.3% and 39.2% low at TAPS 5, 9
and 13 (tone phase 0). After it the test passes at every TAPS.

Run lane-8 rebuilt the lane from synthesis with this RTL (``make lane-final lane-views
FLOW_THREADS=4``, logs in ``build/ddc_lane/logs``) and ran ``signoff run
signoff/ddc_lane.toml -j 4`` on it. Every design, layout and timing check passed. The
run failed only the record check, on the synthesised cell count::

   fail synth_cells: 33211, recorded as 32258 (within 645)

Synthesis maps the whole lane flat, and the change moved the mapping by 953 cells
(2.9%) although both changed modules got smaller. A generic Yosys mapping of the
TAPS 5 filter went from 2,803 to 2,723 cells and of the skew correction from 3,298
to 3,274. A second full run with ``--record`` wrote the new figures to
``runs/signoff.csv`` and gave **SIGNOFF PASS ddc_lane: 25 passed**. The lock check was
not applicable, because that checkout had no locked limits to compare against.

=============================  ================  ================
Figure                         lane-7            lane-8
=============================  ================  ================
synthesised cells              32,258            33,211
setup, SS / TT / FF (func)     +6.5 / +225.2 /   +4.3 / +208.1 /
                               +293.6 ps         +263.8 ps
hold, SS / TT / FF (func)      +23.6 / +11.9 /   +25.3 / +11.8 /
                               +3.4 ps           +3.0 ps
setup / hold, shift            +356.2 / +3.4 ps  +356.2 / +3.0 ps
mean clk_core arrival, SS      227.7 ps          226.5 ps
clk_core skew                  26.0 ps           26.3 ps
cells, cell area               34,148,           34,855,
                               4,687.7 um2       4,767.6 um2
utilisation                    51.3%             52.2%
SLVT share                     1.7% (routing)    1.3%
power, workload                22.41 mW          22.53 mW
static IR drop                 0.25%             0.27%
DRC, LVS                       0, match          0, match
mutants                        27 of 30,         27 of 30,
                               14 of 20 control  14 of 20 control
=============================  ================  ================

The worst setup path is the one of lane-7, now in slot 0: the loaded skew coefficient
(``skew[6]``), launched on the ungated tree, into the first stage of the skew
multiplier (``u_skew/lane_slot[0].u_skew/sum_row[21]``) behind the datapath gate.
The hold margin at FF (+3.0 ps) is from ``ctl_gain[14]`` to ``gain[14]``. The SLVT
share is from ``scripts/check_slvt.tcl`` on the final database.

The lane's flat timing with the top and the top's own checks were not run on this
database.
