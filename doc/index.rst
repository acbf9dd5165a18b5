Fulda-DDC
=========

Fulda-DDC is the mismatch-correcting digital down-converter of a 9 GS/s four-way
interleaved converter, built in ASAP7 at 1.125 GHz as a lane partition placed four
times under one top level.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
