Lane clock pin width (run lane-9)
=================================

The top's sign-off of run top-13 flagged ``M5.W.3`` twice at (331.02, 25.35) and
(331.02, 25.73) um, the lower and upper edges of lane 1's ``clk_core`` pin. The lane's
floorplan places that pin as a 48 x 384 nm rectangle on M5, twice the layer's minimum
width, and the deck forbids a width that is an even multiple of the minimum::

    M5.W.3 : M5 horizontal width may not be an even integer multiple of its minimum width

The lane's GDS draws the pin on its pin purpose only (50/251) and the wire inside it
24 nm wide, and the lane's own sign-off had no marker there. Sign-off of the top draws
each lane pin as metal in its windows (window 112 of run top-13 holds the 48 nm shape
on 50/0), so the rule fires wherever a drawn window holds a lane's ``clk_core`` pin.

Fix
---

The lane's ECO stage (``flow/scripts/lane_eco.tcl``) narrows every pin shape on M4 and
above whose width is an even multiple of the layer's minimum to the minimum width about
its centre. Only ``clk_core`` qualified (``FLW-0082``). The routed wires, the
extraction and the three Liberty views are unchanged (the views are byte for byte those
of run lane-8). The LEF pin changes from ``RECT 61.284 0 61.332 0.384`` to
``RECT 61.296 0 61.32 0.384``, so the top is placed again from its floorplan.

The floorplan script still asks for the 48 nm pin. It is left so, because changing it
reruns the lane from its floorplan for the same result.

Sign-off
--------

``signoff run signoff/ddc_lane.toml`` on run lane-9 gives SIGNOFF PASS with 27 checks
passed and the figures of run lane-8 (setup +4.3 ps, hold +3.0 ps, 4,767.6 um2).

The same command, run again on run lane-9 beside run top-16 with the installed
``signoff`` 1.6d, gives SIGNOFF PASS with 26 checks passed (not applicable: frozen,
macros, antenna, rebuilt, levels, goals, faults, record) and the same recorded figures
(``runs/signoff.csv`` unchanged).
