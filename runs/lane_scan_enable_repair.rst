Lane placement: unbuffered scan enable
======================================

The first flat placement met setup (+2.8 ps) but left ``scan_en`` driving all
3,693 scan flops from the port. The repair report read::

   scan_en 320.00 36004.11 -35684.11 (VIOLATED)

with 3,693 slew violations in all. The functional constraints hold ``scan_en``
and ``test_mode`` at 0 by case analysis, and the resizer skips nets that are
constant in the loaded mode.

``flow/scripts/place.tcl`` now releases the case analysis on ``scan_en`` and
``test_mode`` for ``repair_design`` and sets it again for timing. The next run
had no slew, capacitance or fanout violation, and ``scan_en`` is buffered as a
tree.

Not yet checked: shift-mode timing of the scan paths and a scan shift
simulation, which come with the clock tree.
