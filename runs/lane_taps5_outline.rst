Lane at TAPS 5 and its outline
==============================

The specification sizes the lane at about 26,000 cells and lets the derivative
filter length (5 to 13 taps) set the size. The first flat synthesis gave 34,371
cells at TAPS 9 and 32,258 at TAPS 5. The fourteen multipliers make up about
26,000 cells alone, so no TAPS value reaches the estimate. TAPS 5 is the value
nearest it and is built. Its skew-correction band is 0 to 0.275 fs at 5%
derivative error (``model/halfband_response.py``).

The outline follows the synthesised area: 4,140 um2 with 20% growth for scan,
repair and the clock tree at 54% gives a 9,200 um2 core. In the 104:66 shape of
the lane region that is 2,230 sites by 283 rows, and the die is 122.58 x 78.57 um
with a 1.08 um margin.

=======================  ================  =================
Figure (placement, SS)   TAPS 5, old die   TAPS 5, new die
=======================  ================  =================
die                      126.90 x 81.27    122.58 x 78.57
cells                    31,893            31,894
cell area                4,451.7 um2       4,452.7 um2
utilisation              45.5%             48.8%
setup WNS / TNS          -5.1 / -15.1 ps   -1.8 / -7.3 ps
hold WNS (FF, ideal)     -0.4 ps           -0.4 ps
SLVT share               0.3%              0.3%
=======================  ================  =================

The worst endpoints after placement are the power product register of slot 1
(-1.8 ps) and the derivative output register (-1.1 ps). Both are within the
placement goal of -45 ps and are left for repair after the clock tree. The hold
figure is with ideal clocks and is not repaired before the tree.
