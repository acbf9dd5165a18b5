Lane synthesis: modules kept against flat
=========================================

The first lane synthesis (TAPS 9) kept every module, as the constraints were
first written against hierarchical names. It gave 44,094 cells and 6,069 um2,
of which 4,944 were tie cells. The multipliers' small adder and carry-save
modules received constant rows (sign extensions, rounding constants, the
unsigned gain operand's zero top bit) across module boundaries, and Yosys cannot
propagate a constant into a kept module, so every such bit became a tie cell
and a full adder.

Flat synthesis (``SYNTH_HIERARCHICAL = 0``) with ``/`` as the hierarchy
separator keeps the instance names that the constraints match and removes the
constants. The early sign-off run on the flat placement passed its sdc,
constrained and exceptions checks.

========================  ============  ============
Figure                    modules kept  flat
========================  ============  ============
cells after synthesis     44,094        34,371
area after synthesis      6,069 um2     4,437 um2
cells after placement     47,112        33,328
setup WNS at placement    +83.5 ps      +2.3 ps
========================  ============  ============

The flat netlist holds 15 more flops than the hierarchical one. The cause was
not found. Equivalence of the two was not checked.
