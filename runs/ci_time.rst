CI time (run ci-1)
==================

The last complete ``make ci`` took 2,503 s with three slots and eight threads for every
step. The acc-gate step alone took 2,000 to 2,700 s, and nearly all of it was the C++
compile of its bench. Verilator wrote the evaluation code of ``acc_gate_tb`` as one
large file and compiled it at ``-Os``::

   - Verilator: Walltime 2574.012 s (elab=0.788, cvt=20.316, bld=2551.779); cpu 23.434 s on 4 threads

The exchange latency bench, which also wraps ``fulda_ddc_tb``, was already built split
and without optimisation. The acc-gate bench was not.

Fix
---

``tests/run_bench.sh`` builds ``acc_gate_tb`` with the same options as the exchange
bench (``--output-split-cfuncs 1000 --output-groups 4``, ``OPT_FAST=-O0`` and
``OPT_GLOBAL=-O1``)::

   - Verilator: Walltime 91.199 s (elab=0.831, cvt=17.489, bld=71.702); cpu 20.875 s on 3 threads
   - Verilator: $finish at 12us; walltime 2.360 s; speed 5.146 us/s

The run prints the same 14 bursts, cycle for cycle, as the ``-Os`` build and ends in
``ACC GATE PASS 14 bursts``. The script now also fails the step when the simulator
exits with an error.

With the bench built in 90 s the top's mutants become the longest step, so ``make ci``
now starts both levels' mutants first and side by side, the top's on five threads and
the lane's on three. The lane placement takes a third slot, and a fourth runs lint, the
model test, both function steps and both RTL benches, and then the flow's steps after
placement. The function and early steps run on four threads (``CI_STEP_THREADS``), the
benches on four build jobs, and the flow on its own four. A step whose result file is
missing now counts as failed. Every step and every check of the earlier list is kept.

Bad input
---------

``tests/run_bench.sh --acc-gate-bad`` copies the RTL, feeds ``ctl_acc_run`` to lane 2
through one more register in ``fulda_ddc.v``, builds the bench on the copy and passes
only when the check fails there. It passed in 95 s::

   acc gate burst 0: first gated edge in cycle 2141 in lanes 1011, ctl_acc_run rose in cycle 2138 2138 2139 2138
   ACC GATE FAIL: the four accumulator gates did not open on one edge
   ACC GATE FAIL 56 faults in 14 bursts
   acc_gate_bad PASS: the check fails on the copy with lane 2's gate a cycle late

It is not part of ``make ci``, like the exchange check's bad case.

Step times
----------

The times after the change were measured once each in a clone of the repository with
its own build folder, under ``nice -n 10`` and on at most three threads, while two
place-and-route runs of seven threads each shared the 15-core machine (load average 3
to 19). The times before are from the earlier CI runs.

==================  ===========================  ==============================
Step                Before (s)                   After (s)
==================  ===========================  ==============================
acc-gate            2,000 to 2,702               93 (3 build jobs)
exchange-latency    not measured                 97 (3 build jobs)
mutants-ddc_lane    292 to 405 (6 or 8 threads)  500 (3 threads, 1,081 CPU s)
mutants-fulda_ddc   798 to 930 (6 or 8 threads)  1,099 (3 threads, 2,968 CPU s)
lane-place          399 to 424                   not run (unchanged)
function-ddc_lane   110 to 117 (6 or 8 threads)  not run (4 threads)
function-fulda_ddc  110 to 119 (6 or 8 threads)  not run (4 threads)
top-synth           105 to 110                   not run (unchanged)
early-ddc_lane      41 to 48 (6 or 8 threads)    not run (4 threads)
early-fulda_ddc     54 to 61 (6 or 8 threads)    not run (4 threads)
make ci             2,503                        about 900 (estimate); 833 measured on the CI machine
==================  ===========================  ==============================

The estimate follows the new order. The top's mutants start at once and set the
critical path. At three threads they took 1,099 s. The first 250 s (reading, mutation
and the bench build) gain little from more threads, while the 845 s of mutant runs and
proofs after them are spread over the threads, so five threads should bring the step to
about 800 to 900 s. The flow's chain (lane placement, placed views, top synthesis,
early check of the top) takes about 610 s, and the fourth slot's short steps 430 to
550 s (the function steps may take longer on four threads than on eight), both within
that time. If the top's mutants gained nothing from the two extra
threads, ``make ci`` would still take about 1,100 s, under 20 minutes.

Not measured
------------

The whole ``make ci`` was not run with the new order, because it holds about 16 threads
for most of its time. The top's mutants were not run at five threads. The flow steps,
function steps and early checks were not run again, since only the thread counts of the
last two changed. The critical path above is an estimate from these figures.

Measured on the CI machine
--------------------------

The CI machine ran ``.ci/run`` (which calls ``make ci``) at commit ``77b8443``, with the
new order and thread counts, and it passed in 833 s (13.9 minutes) from an empty home
folder, apt and pip installs included. The step times of that run were not kept, so the
split of the 833 s between the steps above is not known.

