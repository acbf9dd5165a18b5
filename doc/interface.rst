Interface
=========

Fulda-DDC takes two 12-bit samples per cycle from each of the four sub-converters of a
9 GS/s interleaved converter, removes their offset, gain and timing-skew mismatch, mixes
the corrected stream to complex baseband and decimates it by four. Each sub-converter
feeds one instance of the lane partition ``ddc_lane``. The top ``fulda_ddc`` exchanges
corrected samples between the lanes, aligns them, runs the blind estimation loop,
decimates, keeps a snapshot of the corrected samples in four SRAMs and holds the
register map behind an AXI4-Lite slave. This chapter gives what is seen at the ports
of both levels and at the registers, cycle by cycle.

Conventions
-----------

A clk_core cycle is named by the rising edge that begins it. A register "holds" a value
in cycle *c* when it was loaded at the edge that begins cycle *c*. Cycle numbers in this
chapter are clk_core cycles unless a clock is named. All data are two's complement and
bit 0 is the least significant bit. Reset inputs are active low and may be asserted
at any time. The sample period of the 9 GS/s stream is Ts (111.1 ps).

Top-level ports
---------------

*K* stands for 0 to 3. Sample, clock and reset ports of sub-converter *K* are placed on
the north edge above lane *K*.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 10 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning and timing
   * - ``clk_subK``
     - in
     - 1
     -
     - north
     - Clock of sub-converter *K*, 1.125 GHz. It has the same source as clk_core, but
       its phase drifts, so it is asynchronous to the other clocks.
   * - ``rst_subK_n``
     - in
     - 1
     - async
     - north
     - Reset of the clk_subK domain of lane *K*. Minimum length 16 clk_subK cycles.
   * - ``subK_data``
     - in
     - 24
     - clk_subK
     - north
     - Two samples of sub-converter *K*. Bits 11:0 are slot 0 (the earlier sample)
       and bits 23:12 are slot 1. The value launched after a rising edge of clk_subK
       changes no earlier than 60 ps and is stable no later than 355 ps after that
       edge at the block pins. It is captured at the next rising edge.
   * - ``subK_valid``
     - in
     - 1
     - clk_subK
     - north
     - High when ``subK_data`` carries a converted word. Same timing as the data.
       The start, gap and stop rules are given under Elastic buffer.
   * - ``clk_core``
     - in
     - 1
     -
     - north, middle
     - Core clock, 1.125 GHz (888.89 ps).
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - Reset of the clk_core domain of both levels. Minimum length 16 clk_core cycles.
   * - ``clk_cfg``
     - in
     - 1
     -
     - north, beside clk_core
     - Configuration clock, 562.5 MHz, the divide-by-two of the clk_core source.
       Its rising edges coincide with every second rising edge of clk_core.
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - west
     - Reset of the clk_cfg domain. Minimum length 8 clk_cfg cycles.
   * - ``out_data``
     - out
     - 64
     - clk_core
     - south, middle
     - Two complex output samples, {Q1, I1, Q0, I0} with I0 in bits 15:0. Driven
       from a register. Output delay 400 ps and hold 30 ps against clk_core.
   * - ``out_valid``
     - out
     - 1
     - clk_core
     - south, middle
     - High when ``out_data`` holds a valid pair (see Output). Same timing as
       ``out_data``.
   * - ``s_axi_awaddr``
     - in
     - 16
     - clk_cfg
     - west
     - Write address, byte address.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - clk_cfg
     - west
     - Write address handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - clk_cfg
     - west
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - clk_cfg
     - west
     - Byte strobes. Only 4'b1111 is accepted as a write.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - clk_cfg
     - west
     - Write data handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - clk_cfg
     - west
     - Write response, 2'b00 OKAY or 2'b10 SLVERR.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - clk_cfg
     - west
     - Write response handshake.
   * - ``s_axi_araddr``
     - in
     - 16
     - clk_cfg
     - west
     - Read address, byte address.
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - clk_cfg
     - west
     - Read address handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - clk_cfg
     - west
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - clk_cfg
     - west
     - Read response, 2'b00 OKAY or 2'b10 SLVERR.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - clk_cfg
     - west
     - Read data handshake.
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 0 in the functional mode. 1 in scan shift, where it opens the clock gates.
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - 0 in the functional mode, 1 in scan shift.
   * - ``scan_in``
     - in
     - 56
     - chain clock
     - west
     - Scan chain inputs (see Scan).
   * - ``scan_out``
     - out
     - 56
     - chain clock
     - west
     - Scan chain outputs.

All ``s_axi_*`` inputs arrive at most 890 ps after a rising edge of clk_cfg, and the
outputs must reach the master 890 ps before the next one. The AXI4-Lite slave has a
16-bit address and 32-bit data. It does not use ``awprot`` or ``arprot``.

Sample order
------------

Sample *n* of the 9 GS/s stream is taken by sub-converter *n* mod 4. Each lane reads
one word per cycle from its elastic buffer, and all four lanes read the same word
index in the same cycle. In the word read in cycle *m*, lane *k* holds samples
8\ *m*\ +\ *k* (slot 0) and 8\ *m*\ +\ *k*\ +4 (slot 1). The numbering of *m* is
relative, because the block never learns the absolute sample index.

The corrected vector of a cycle is the 128-bit concatenation of the eight corrected
samples of one word in stream order, sample 8\ *m* in bits 15:0. Lane *k* slot 0 sits
at bits 16\ *k*\ +15 to 16\ *k*, and lane *k* slot 1 at bits 16\ *k*\ +79 to
16\ *k*\ +64.

A lane sees the other three lanes in relative order, so the four lanes need no lane
index. Relative lane *q* (1 to 3), slot *s*, as seen by lane *k* in cycle *m*, is
sample 8\ *m*\ +\ *k*\ +\ *q*\ +4\ *s*. For *k*\ +\ *q* < 4 it is slot *s* of lane
*k*\ +\ *q* in the same word. For *k*\ +\ *q* ≥ 4 the source lane is
*k*\ +\ *q*\ -4, relative slot 0 is its slot 1 of the same word, and relative slot 1
is its slot 0 of the next word. The top therefore swaps the slots of a wrapping source
and takes the next-word sample from the source's next port, one cycle before it reaches
``xo_data``, so all lanes receive their relative vector at the same latency.

Arithmetic
----------

Each rounding adds half of the discarded weight and then shifts right arithmetically
(round half up). Each 16-bit stage output is saturated symmetrically by
sat16(*v*) = min(max(*v*, -32767), 32767), so -32768 never appears in the data path.
The stages below are listed in data-path order. *s* is an input sample and the other
letters name stage results.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Stage
     - Format
     - Rule
   * - Input sample *s*
     - 12 bits signed
     - From ``sub_data``. A word stored with valid low is read as *s* = 0 in both
       slots.
   * - Offset
     - ``ctl_offset`` 12 bits signed
     - *o* = *s* - offset, 13 bits signed. The range is -4095 to 4095, so no
       saturation is needed.
   * - Gain
     - ``ctl_gain`` 16 bits unsigned Q1.15 (32768 is 1.0)
     - *x* = sat16((*o*·g + 2\ :sup:`11`) >>> 12). With g = 1.0, *x* = 8\ *o*.
   * - Derivative
     - coefficients c\ :sub:`i`, 12 fraction bits
     - *d*\ [*n*] = sat16((Σ\ :sub:`i=1..H` c\ :sub:`i`·(*x*\ [*n*\ +\ *i*] -
       *x*\ [*n*\ -\ *i*]) + 2\ :sup:`13`) >>> 14), H = (TAPS-1)/2. *d* is a
       quarter of the derivative in units of *x*.
   * - Skew
     - ``ctl_skew`` 16 bits signed Q0.15, in units of Ts
     - *p* = (skew·*d* + 2\ :sup:`12`) >>> 13, 18 bits signed,
       *y* = sat16(*x* - *p*). A sample taken late by D·Ts is corrected by
       skew = D.
   * - NCO phase
     - 32 bits, 2\ :sup:`32` is one turn
     - Sample *n* gets phase φ\ :sub:`0` + (*n* - *n*\ :sub:`0`)·f mod 2\ :sup:`32`
       (see NCO below).
   * - Mixer
     - cos and sin 16 bits signed
     - I = sat16((*y*·cos + 2\ :sup:`14`) >>> 15),
       Q = sat16((-(*y*·sin) + 2\ :sup:`14`) >>> 15).
   * - HB1
     - h1[*j*], *j* = -5..5, 16 fraction bits
     - *z*\ [2\ *p*] = sat16((Σ\ :sub:`j` h1[*j*]·*v*\ [2\ *p*\ -\ *j*] +
       2\ :sup:`15`) >>> 16), for *v* = I and *v* = Q separately.
   * - HB2
     - h2[*j*], *j* = -13..13, 16 fraction bits
     - *u*\ [*p*] = *z*\ [2\ *p*], *w*\ [2\ *p*] = sat16((Σ\ :sub:`j`
       h2[*j*]·*u*\ [2\ *p*\ -\ *j*] + 2\ :sup:`15`) >>> 16).
   * - Accumulators
     - 48 bits signed
     - Sums over a burst, defined under Accumulators.

The sine table and the NCO rule are as follows. The amplitude uses the upper ten phase
bits, the quadrant *a* = phase[31:30] and the index *i* = phase[29:22]. The quarter
table is Q[*i*] = round(32767·sin(π/2·(*i*\ +0.5)/256)) for *i* = 0 to 255. With
*j* = 255 - *i*:

.. list-table::
   :header-rows: 1

   * - Quadrant *a*
     - 0
     - 1
     - 2
     - 3
   * - sin
     - Q[*i*]
     - Q[*j*]
     - -Q[*i*]
     - -Q[*j*]
   * - cos
     - Q[*j*]
     - -Q[*i*]
     - -Q[*j*]
     - Q[*i*]

The derivative filter is an antisymmetric FIR of TAPS taps (TAPS odd, 5 to 13, 5 as
built), designed for the smallest peak relative error up to its band edge. The half-band filters
are symmetric, their centre tap is 2\ :sup:`15` (one half) and the taps at an even,
non-zero distance from the centre are zero. The committed taps must meet these figures:

.. list-table::
   :header-rows: 1

   * - Filter
     - Passband, of its input rate
     - Passband ripple (peak to peak)
     - Stopband
     - Stopband attenuation
   * - HB1 (11 taps)
     - 0 to 0.1
     - at most 0.01 dB
     - 0.4 to 0.5
     - at least 68 dB
   * - HB2 (27 taps)
     - 0 to 0.2
     - at most 0.05 dB
     - 0.3 to 0.5
     - at least 51 dB

The skew-correction bandwidth follows TAPS. The relative error of the derivative
filter against the ideal derivative must stay within 5% from 0 up to the band edge
below, given as a fraction of the 9 GS/s sample rate:

.. list-table::
   :header-rows: 1

   * - TAPS
     - 5
     - 7
     - 9
     - 11
     - 13
   * - Band edge
     - 0.275
     - 0.35
     - 0.39
     - 0.415
     - 0.43

The coefficient values are not repeated here. They are designed by
``model/gen_coefficients.py``, which writes ``rtl/ddc_derivative_taps.vh`` (all
TAPS from 5 to 13), ``rtl/ddc_halfband_taps.vh``, ``rtl/ddc_sine_table.vh`` and
``model/coefficients.json``. ``model/halfband_response.py`` prints the figures of the
committed taps and fails when one of the figures above is missed.

Lane partition
--------------

Ports
~~~~~

Lane inputs on clk_core go straight into a register, and lane outputs come
straight from a register, except ``xo_next``, which passes the enable gate of
``xo_data``, and ``sts_gap``, which passes one gate after the flop that samples
the read word's valid bit. The budgets at the lane pins are given in the
specification under Port budgets of the lane.

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 10 6 57

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning and timing
   * - ``clk_sub``
     - in
     - 1
     -
     - N
     - Sub-converter clock.
   * - ``rst_sub_n``
     - in
     - 1
     - async
     - N
     - Reset of the clk_sub domain, synchronised inside the lane.
   * - ``sub_data``
     - in
     - 24
     - clk_sub
     - N
     - Two samples, slot 0 in bits 11:0.
   * - ``sub_valid``
     - in
     - 1
     - clk_sub
     - N
     - Word valid.
   * - ``clk_core``
     - in
     - 1
     -
     - S
     - Core clock.
   * - ``ctl_rst``
     - in
     - 1
     - clk_core
     - S
     - Synchronous reset of the clk_core side, active high, already synchronised.
   * - ``ctl_enable``
     - in
     - 1
     - clk_core
     - S
     - Lane enable (see Enable and disable).
   * - ``ctl_start``
     - in
     - 1
     - clk_core
     - S
     - One-cycle pulse. High in cycle *c*, the first read is in cycle *c*\ +1.
   * - ``ctl_rd_addr``
     - in
     - 4
     - clk_core
     - S
     - Start read address, sampled with ``ctl_start``.
   * - ``ctl_load``
     - in
     - 1
     - clk_core
     - S
     - One-cycle pulse that loads ``ctl_offset``, ``ctl_gain`` and ``ctl_skew``.
   * - ``ctl_offset``
     - in
     - 12
     - clk_core
     - S
     - Offset correction, sampled only with ``ctl_load``.
   * - ``ctl_gain``
     - in
     - 16
     - clk_core
     - S
     - Gain correction, sampled only with ``ctl_load``.
   * - ``ctl_skew``
     - in
     - 16
     - clk_core
     - S
     - Skew correction, sampled only with ``ctl_load``.
   * - ``ctl_nco_load``
     - in
     - 1
     - clk_core
     - S
     - One-cycle pulse that restarts the NCO. Pulses are at least 32 cycles apart.
   * - ``ctl_nco_freq``
     - in
     - 32
     - clk_core
     - S
     - Phase step per sample, sampled with ``ctl_nco_load`` or ``ctl_start``.
   * - ``ctl_nco_phase``
     - in
     - 32
     - clk_core
     - S
     - Start phase, sampled with ``ctl_nco_load`` or ``ctl_start``.
   * - ``ctl_acc_run``
     - in
     - 1
     - clk_core
     - S
     - Burst window of the accumulators.
   * - ``acc_sel``
     - in
     - 2
     - clk_core
     - S
     - Accumulator select, 0 mean, 1 power, 2 left, 3 right.
   * - ``acc_data``
     - out
     - 48
     - clk_core
     - S
     - The selected accumulator. ``acc_sel`` at the pins in cycle *c* gives
       ``acc_data`` in cycle *c*\ +2.
   * - ``xo_data``
     - out
     - 32
     - clk_core
     - S
     - Gain-corrected samples *x*, {slot 1, slot 0}, stage 5.
   * - ``xo_next``
     - out
     - 16
     - clk_core
     - S
     - Slot 0 of the next word, stage 4. ``xo_next`` in cycle *c* equals
       ``xo_data[15:0]`` in cycle *c*\ +1.
   * - ``xi_data``
     - in
     - 96
     - clk_core
     - S
     - Relative *x* samples of the other lanes, stage 7.
   * - ``yo_data``
     - out
     - 32
     - clk_core
     - S
     - Corrected samples *y*, {slot 1, slot 0}, stage 16.
   * - ``yo_next``
     - out
     - 16
     - clk_core
     - S
     - Slot 0 of the next word, stage 15. ``yo_next`` in cycle *c* equals
       ``yo_data[15:0]`` in cycle *c*\ +1.
   * - ``yi_data``
     - in
     - 64
     - clk_core
     - S
     - Relative *y* samples of the stream neighbours, stage 18.
   * - ``bb_data``
     - out
     - 64
     - clk_core
     - S
     - Baseband samples {Q1, I1, Q0, I0}, stage 20.
   * - ``sts_ready``
     - out
     - 1
     - clk_core
     - S
     - Synchronised ``started`` flag of the write side.
   * - ``sts_error``
     - out
     - 1
     - clk_core
     - S
     - Occupancy out of range for the read of the previous cycle.
   * - ``sts_gap``
     - out
     - 1
     - clk_core
     - S
     - The word read in the previous cycle had valid low.
   * - ``sts_wr_ptr``
     - out
     - 4
     - clk_core
     - S
     - Synchronised write pointer, binary.
   * - ``sts_level``
     - out
     - 4
     - clk_core
     - S
     - Occupancy as seen on the core side for the read of the previous cycle.
   * - ``test_mode``
     - in
     - 1
     - static
     - S
     - Opens both lane clock gates when 1.
   * - ``scan_en``
     - in
     - 1
     - static in func
     - S
     - Scan enable.
   * - ``scan_in``
     - in
     - 10
     - chain clock
     - S
     - Chain 0 is on clk_sub (439 flops), chains 1 to 9 on clk_core (about 346
       flops each).
   * - ``scan_out``
     - out
     - 10
     - chain clock
     - S
     - Tied low in the RTL. The chains are stitched in the layout.

``xi_data`` is {rel 3 slot 1, rel 3 slot 0, rel 2 slot 1, rel 2 slot 0, rel 1 slot 1,
rel 1 slot 0} with rel 1 slot 0 in bits 15:0. ``yi_data`` is {rel 3 slot 1, rel 3 slot
0, rel 1 slot 1, rel 1 slot 0}. From ``yi_data`` the lane takes the stream neighbours of
its own samples *n*\ :sub:`0` (slot 0) and *n*\ :sub:`1` (slot 1):
*y*\ [*n*\ :sub:`0`\ +1] is rel 1 slot 0, *y*\ [*n*\ :sub:`1`\ +1] is rel 1 slot 1,
*y*\ [*n*\ :sub:`1`\ -1] is rel 3 slot 0, and *y*\ [*n*\ :sub:`0`\ -1] is rel 3 slot 1 of
the previous cycle, which the lane keeps in one history register.

Stage table
~~~~~~~~~~~

The word read from the elastic buffer in cycle *r* is held in the stage-*t* register in
cycle *r*\ +\ *t*. The reference model uses the same numbers.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - *t*
     - Register
   * - 1
     - Buffer output register (two samples and the stored valid)
   * - 2
     - *o* = *s* - offset
   * - 3
     - Gain product, carry-save rows
   * - 4
     - *x*, slot 0 also at ``xo_next``
   * - 5
     - ``xo_data`` port register
   * - 6, 7
     - Top exchange registers. ``xi_data`` is at the lane pins at stage 7.
   * - 8
     - Window input register, own *x* delayed to match
   * - 9 to 12
     - Derivative filter. The window of words *r*\ -1, *r* and *r*\ +1 is complete at
       9, and *d* is held at 12.
   * - 13, 14
     - Skew product, carry-save rows, then product
   * - 15
     - *y*, slot 0 also at ``yo_next``
   * - 16
     - ``yo_data`` port register, and the cos and sin register of the mixer
   * - 17, 18
     - Top corrected-vector registers. ``yi_data`` is at the lane pins at stage 18.
       In the lane, the mixer products are formed at 17 and 18.
   * - 19
     - ``yi_data`` input register with own *y* delayed to match, and the rounded and
       saturated I and Q
   * - 20
     - ``bb_data`` port register, and the power and correlation products (carry-save
       rows)
   * - 21
     - Power and correlation products
   * - 22
     - Accumulators

The derivative filter needs the next word, so *d* of word *r* also depends on word
*r*\ +1. Through the exchange, a sample reaches the input register of the other lanes
three cycles after it leaves the output register of its lane.

The exchange passes each sample through two top registers, one placed below the
sending lane and one below the receiving lane. The relative vector of cycle *m* is at
the receiving lane's ``xi_data`` pins two cycles after the source words are at the
sending lanes' ``xo_data`` pins. A wrapped relative slot 1 is the source's slot 0 of
word *m*\ +1, which is at the source's ``xo_next`` pins in the same cycle as word *m*
is at its ``xo_data`` pins, and passes through two top registers in the same way.
Lane 3 is never a wrapping source, so its ``xo_next`` and ``yo_next`` are left open.
The corrected-vector network from ``yo_data`` and ``yo_next`` to ``yi_data`` has the
same structure.

Corrections
~~~~~~~~~~~

The lane samples ``ctl_offset``, ``ctl_gain`` and ``ctl_skew`` only in a cycle in which
``ctl_load`` is high. For ``ctl_load`` high at the lane pins in cycle *c*, the new
values are held from cycle *c*\ +1, and each stage uses the value held in the cycle in
which it computes. The new offset applies to words read in cycles *r* ≥ *c*, the new
gain to *r* ≥ *c*\ -1 and the new skew to *r* ≥ *c*\ -11. After ``ctl_rst`` the
corrections are offset 0, gain 0x8000 and skew 0.

NCO
~~~

The NCO keeps the phase of slot 0 and adds 4f for slot 1. It advances by 8f per
cycle. For ``ctl_start`` high in cycle *c*, the word read in cycle *c*\ +1 gets slot-0
phase ``ctl_nco_phase``. For ``ctl_nco_load`` high in cycle *c*, the word read in
cycle *c*\ -13 gets slot-0 phase ``ctl_nco_phase``. In both cases f is taken from
``ctl_nco_freq`` in the same cycle. ``ctl_start`` and ``ctl_nco_load`` are never high in
the same cycle, and the top keeps ``ctl_nco_freq`` and ``ctl_nco_phase`` stable in both
pulse cycles. After ``ctl_rst`` the phase and f are zero.

The values sampled with ``ctl_start`` in cycle *c* reach the NCO 14 cycles later. A
``ctl_nco_load`` in cycles *c*\ +1 to *c*\ +14 replaces them, and the restart of the
start then uses the values of the load. The top spaces NCO loads 32 cycles apart.

The top drives ``ctl_nco_phase`` = *k*·f to lane *k*, with f the NCO_FREQ held two
cycles before the pulse at the lane pins (see Register map), so the phase of sample *n* is
(*n* - *n*\ :sub:`0`)·f mod 2\ :sup:`32`, where *n*\ :sub:`0` is sample 0 of the word
named in the rule above.

Accumulators
~~~~~~~~~~~~

The four accumulators of a lane are on the accumulator gate. The gate opens on the same
cycle in all four lanes because the top drives ``ctl_acc_run`` to the four lanes from
registers of equal depth. For ``ctl_acc_run`` high at the lane pins in cycles *a* to
*a*\ +\ *L*\ -1, the lane registers it in cycle *a*\ +1, the gate enable flop takes it in
cycle *a*\ +2, and the accumulators load at the *L* rising edges that end cycles
*a*\ +2 to *a*\ +\ *L*\ +1. The first of these edges loads the products (clear), the
others add them. The burst therefore covers the words read in cycles *a*\ -19 to
*a*\ +\ *L*\ -20. The sums are held in carry-save form and resolved on the
``acc_data`` read path, so ``acc_data`` always shows the resolved value.

With *y*\ :sub:`0` and *y*\ :sub:`1` the lane's corrected samples of a word, the sums
are:

.. list-table::
   :header-rows: 1

   * - ``acc_sel``
     - Name
     - Sum over the words of the burst
   * - 0
     - mean
     - *y*\ :sub:`0` + *y*\ :sub:`1`
   * - 1
     - power
     - *y*\ :sub:`0`\ :sup:`2` + *y*\ :sub:`1`\ :sup:`2`
   * - 2
     - left
     - *y*\ :sub:`0`·*y*\ [*n*\ :sub:`0`\ -1] + *y*\ :sub:`1`·*y*\ [*n*\ :sub:`1`\ -1]
   * - 3
     - right
     - *y*\ :sub:`0`·*y*\ [*n*\ :sub:`0`\ +1] + *y*\ :sub:`1`·*y*\ [*n*\ :sub:`1`\ +1]

Between bursts the accumulators hold. ``acc_data`` is on the ungated clk_core, so a
read during a burst returns the running sum. Because *y* is saturated to
±32767, the power sum of the longest burst (2\ :sup:`16` cycles) stays below
2\ :sup:`47` and none of the sums can overflow.

Enable and disable
~~~~~~~~~~~~~~~~~~

A disabled lane keeps its buffer read side, its NCO, its control input registers and
its status logic on the ungated clk_core, so it stays aligned and takes corrections,
``ctl_start`` and ``ctl_nco_load`` while disabled. The datapath gate stops only the
sample pipeline, with its sine lookup and multipliers. The NCO phase advances by 8f in
every cycle whether the lane is enabled or not, so all four lanes keep a common phase
and the NCO rule above holds for every word read after the lane is enabled again.

The enable applies per read word. A word read in cycle *r* is on when ``ctl_enable``
was 1 at the lane pins in cycle *r*\ -1. An off word has *x*, *y*, I and Q forced to
zero at every stage, and an on word is computed normally. For ``ctl_enable`` falling
in cycle *c* and rising again in cycle *e*, the words read in cycles *c*\ +1 to *e* are
off, and the ports carry zero in these cycles:

.. list-table::
   :header-rows: 1

   * - Port
     - Stage
     - Zero in cycles
   * - ``xo_next``
     - 4
     - *c*\ +5 to *e*\ +4
   * - ``xo_data``
     - 5
     - *c*\ +6 to *e*\ +5
   * - ``yo_next``
     - 15
     - *c*\ +16 to *e*\ +15
   * - ``yo_data``
     - 16
     - *c*\ +17 to *e*\ +16
   * - ``bb_data``
     - 20
     - *c*\ +21 to *e*\ +20

When the lane stays disabled until at least *c*\ +25, the datapath gate closes in
cycle *c*\ +26, after the last on word has left the pipeline, and opens again in cycle
*e*\ +2. A shorter disable never closes the gate, because the gate stays open while a
change of ``ctl_enable`` is less than 24 cycles old. Note that the derivative window
of an on word can hold an off word of its own lane, so the lane's *y* and the *y* of
its stream neighbours differ from the undisturbed values for one word on each side of
the off words. The accumulators of a disabled lane are not used by the estimator.

Elastic buffer and alignment
----------------------------

Write side
~~~~~~~~~~

The lane captures ``sub_data`` and ``sub_valid`` at each rising edge of clk_sub and
writes the captured word with its valid bit into a 16-word buffer at the following
edge. After a clk_sub reset the write pointer is 0 and waits. The first captured word
with valid high is written at address 0 and sets ``started``. From then on a word is
written at every clk_sub edge, valid or not, and the pointer advances by one, so the
write address is the sample index modulo 16 in all four lanes.

The four sub-converters must raise valid on the same sample index. Valid may drop for
up to 15 cycles (a gap). The words of a gap are stored with valid low and read as zero
samples. When valid stays low for 16 consecutive clk_sub cycles the lane treats the
stream as stopped. It clears ``started``, lets the pointer run on to 0 and holds it
there until the next valid word. Valid words that arrive while the pointer runs on are
ignored. A sub-converter that stops must therefore keep valid low for at least 32
clk_sub cycles, and the four must restart together on one sample index.

Core side
~~~~~~~~~

The Gray-coded write pointer and ``started`` pass through a two-stage synchroniser to
clk_core. Let *W*\ :sub:`r` be the synchronised pointer, in binary, in cycle *r*, and
*A*\ :sub:`r` the address read in cycle *r*. The status ports held in cycle *r*\ +1 describe
cycle *r*:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Port
     - Value in cycle *r*\ +1
   * - ``sts_ready``
     - Synchronised ``started`` of cycle *r*.
   * - ``sts_wr_ptr``
     - *W*\ :sub:`r`.
   * - ``sts_level``
     - (*W*\ :sub:`r-1` - *A*\ :sub:`r`) mod 16 while the lane reads, else 0. This is
       ``sts_wr_ptr`` as shown in cycle *r* minus the address read in cycle *r*.
   * - ``sts_error``
     - High when the lane reads and is enabled in cycle *r* and ``sts_level`` is outside
       1 to 12. It is a level, not a sticky bit.
   * - ``sts_gap``
     - High when the lane reads in cycle *r* and the word read had valid low.

The lane reads only after ``ctl_start``. For ``ctl_start`` high in cycle *c*, the first
read is in cycle *c*\ +1 from address ``ctl_rd_addr``, and the address advances by one in
each later cycle. Before the first start the buffer output register holds zero samples
with valid low. A later ``ctl_start`` moves the read address in the same way. Reading
stops only with ``ctl_rst``.

Alignment
~~~~~~~~~

The top aligns the lanes when every enabled lane has shown ``sts_ready`` at its pins for
four consecutive cycles. The fourth of these is the decision cycle *D*, in which the
top takes *P*, the ``sts_wr_ptr`` of the lowest-numbered enabled lane. The four-cycle
wait keeps the first read from reaching the word before the first word of the stream. It drives ``ctl_start`` to all four
lanes in cycle *D*\ +3 with ``ctl_rd_addr`` = (*P* + 4 - 6) mod 16, where 4 is the number of
cycles from the decision to the first read in cycle *D*\ +4. The lowest-numbered enabled
lane then reports ``sts_level`` = 6 for the first read, and the other lanes 6 ± 1
depending on their clock phase. The true
occupancy is about two words more because of the synchroniser. No start is made while
no lane is enabled.

A CTRL.lane_enable write with effect in cycle *E* decides which lanes count for the
``sts_ready`` shown at the pins from cycle *E*\ -1 on, as it does for the status of
every read (see Output). A change of the lanes that count, by such a write or by a lost
tie, starts the four-cycle count again, with the cycle in which the new lanes first
count as its first cycle. After a write with effect in cycle *E* the decision therefore
comes in cycle *E*\ +2 at the earliest, and only when every lane enabled by the write
has shown ``sts_ready`` in cycles *E*\ -1 to *D*.

A ``sts_ready`` fall of an enabled lane at its pins in a cycle from *D*\ +1 to the
first read in cycle *D*\ +4 ends that start. The top does not become aligned, sets no
sticky bit and waits for a common stop and restart of the streams, as it does for a fall
while aligned. The ``ctl_start`` of that start still reaches the lanes in cycle *D*\ +3,
so the lanes read from its address, but none of these reads is aligned.

The top is aligned from the first read of a start until it leaves the aligned state.
It leaves the aligned state in the following cases.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event at the lane pins in cycle *D*
     - Action
   * - ``sts_error`` of an enabled lane while aligned
     - Sets the lane's sticky error bit and realigns at once. *D* is the decision cycle
       of the new start.
   * - COMMAND.realign while aligned
     - Realigns in the same way, without a sticky bit.
   * - ``sts_ready`` of an enabled lane falls
     - Marks the tie between address and sample index as lost. The top waits until all
       four lanes show ``sts_ready`` low in one cycle (a common stream stop), and then
       starts by the four-cycle rule above.

An ``sts_error`` at the lane pins in cycle *D* concerns the read of cycle *D*\ -1 and
counts only while that read is aligned, and COMMAND.realign with effect in cycle *E*
acts as such an event with *D* = *E*. An ``sts_error`` at the pins in the cycle of a
start's first read, and a COMMAND.realign with effect in that cycle, are therefore not
taken.

A clk_sub reset or a stopped sub-converter is what makes ``sts_ready`` fall, and both
break the tie between address and sample index in that lane. Only a common stop and
restart of the four streams restores it. A realign after an error needs no stream
restart. Errors and gaps of a disabled lane are masked and its ready is not required.

The top also records the tie of each lane on its own. A lane loses its tie when its
``sts_ready`` falls, whether it is enabled or not, and when its ``sts_ready`` is low in
the decision cycle of a start, because its stream is then not on the common sample
index. The record of every lane is cleared when all four lanes show ``sts_ready`` low in
one cycle. For an event at the lane pins in cycle *D*, the record changes in cycle
*D*\ +2 and STATUS.unaligned shows it from then on. A lane whose tie is lost counts as
disabled in every rule of this chapter, even when its CTRL.lane_enable bit is set. Its
``ctl_enable`` is low at the lane pins from cycle *D*\ +3, so its *x*, *y* and baseband
words are zero, its errors and gaps are masked, its ready is not required and the
estimator treats it as disabled. The other lanes keep running and ``out_valid`` is not
disturbed, unless the lane was enabled when its ``sts_ready`` fell, in which case the
top leaves the aligned state as the table above states. The lane returns at the start that follows the next common stop and restart
of the streams, which realigns all four lanes. A realign after an error or a
COMMAND.realign does not restore a lost tie, and a core reset clears the record.

Output
------

The word read in cycle *r* is good when the top is aligned for that read, no enabled
lane shows ``sts_gap`` or ``sts_error`` for it in cycle *r*\ +1, and CTRL.out_enable is 1
in cycle *r*\ +20. When an event at the lane pins in cycle *D* makes the top leave the
aligned state, the words from cycle *D*\ -1 up to the first read of the next start are
not good.

For the word read in cycle *r*, the lanes whose ``sts_gap`` and ``sts_error`` count, in
this rule, in the sticky bits and in the estimator's skip, are those of
CTRL.lane_enable as held in cycle *r*\ +2, a lane whose tie is lost counting as
disabled. The word itself is on by CTRL.lane_enable as held in cycle *r*\ -2.

Output *r* is the pair of decimated samples at stream indices 8\ *r* (I0, Q0) and
8\ *r*\ +4 (I1, Q1), where *r* is the read cycle of the word that holds them. HB1 uses
words *r*\ -1 to *r*\ +1 of the lanes' ``bb_data``, and HB2 uses four earlier and three
later HB1 results, so output *r* depends on the words read in cycles *r*\ -6 to *r*\ +5.
``out_data`` holds output *r* in cycle *r*\ +36. ``out_valid`` is high in that cycle
when all twelve words *r*\ -6 to *r*\ +5 were good. While ``out_valid`` is low,
``out_data`` still carries the filter output, which is undefined after a core reset
until the first aligned words have passed the decimator. The 16 cycles from
``bb_data`` (stage 20) to ``out_data`` include two fixed padding stages.
``out_valid`` falls at the first clk_core edge after ``rst_core_n`` falls.

While CTRL.out_enable is 0 the decimator gate is closed, ``out_valid`` is low and
``out_data`` is zero. When out_enable is cleared with effect in cycle *E* (see
Register writes), the two ports go to zero and low from cycle *E*\ +2. After out_enable
is set, the good-word rule above keeps ``out_valid`` low until the decimator has
refilled.

For the lowest-numbered enabled lane, the time from the clk_subK edge that captures a
word to the edge that begins its read cycle is between 8 and 10 clk_core periods after a
start, because the seen occupancy is 6. The pair centred on that word is loaded into
``out_data`` 44 to 46 periods after the capture.
Phase drift later moves this by up to the error thresholds (five words down and six up
from the start) before a realign.

Estimator
---------

The estimator runs while CTRL.loop_run is 1. It repeats a gap of G = BURST.gap cycles,
a burst of L = 2\ :sup:`BURST.log2len` cycles and a decision.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Cycle at the lane pins
   * - First burst after loop_run is set with effect in cycle *E*
     - ``ctl_acc_run`` high from cycle *a* = *E* + 1 + G for L cycles. G = 0 acts
       as G = 1 here, so that burst starts in cycle *E*\ +2.
   * - Burst decision in cycle *x*
     - ``ctl_acc_run`` rises at all lane pins in cycle *a* = *x*\ +2, and the first
       gated accumulator edge ends cycle *a*\ +2
   * - Update of a burst whose last cycle at the pins is *b*
     - Correction registers written in cycle *b*\ +63, ``ctl_load`` in cycle
       *b*\ +64
   * - Next burst
     - ``ctl_acc_run`` rises in cycle *b* + 64 + G

``acc_sel`` is held by the estimator from cycle *b*\ +1 to *b*\ +64. The update is a
fixed sequence of 64 steps. All twelve corrections are read in step 61 (cycle *b*\ +62)
and written in step 62 (cycle *b*\ +63). L is taken as held in the burst decision cycle
*a*\ -2, and G as held in cycle *b*\ +62, or for the first gap as held in the effect
cycle *E* of the loop_run write. STEP_OFFSET and STEP_GAIN are taken as held in cycle
*b*\ +19, and STEP_SKEW of lane *k* as held in cycle *b*\ +32+\ *k*.
BURST.gap should be at least 20, so that a burst sums only words that carry the
corrections of the previous decision.

Let N be the number of enabled lanes and U the set of enabled lanes whose two stream
neighbours (*k*\ -1 and *k*\ +1 mod 4) are both enabled. With mean\ :sub:`k`,
power\ :sub:`k`, left\ :sub:`k` and right\ :sub:`k` the sums of lane *k*,
m\ :sub:`k` = left\ :sub:`k` - right\ :sub:`k`, sign() giving -1, 0 or +1, and the sums
Σ taken over enabled lanes:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Correction
     - Direction
     - Update
   * - offset, *k* enabled
     - dir\ :sub:`k` = sign(N·mean\ :sub:`k` - Σ mean\ :sub:`j`)
     - offset\ :sub:`k` += s\ :sub:`k` - c, with s\ :sub:`k` = dir\ :sub:`k`·STEP_OFFSET
   * - gain, *k* in U
     - dir\ :sub:`k` = sign(N·power\ :sub:`k` - Σ power\ :sub:`j`)
     - gain\ :sub:`k` += s\ :sub:`k` - c, with s\ :sub:`k` = -dir\ :sub:`k`·STEP_GAIN
   * - skew, *k* in U
     - dir\ :sub:`k` = sign(Σ\ :sub:`j∈U` m\ :sub:`j` - \|U\|·m\ :sub:`k`)
     - skew\ :sub:`k` += (\|U\|·dir\ :sub:`k` - Σ\ :sub:`j∈U` dir\ :sub:`j`)·STEP_SKEW

The lanes are compared only with each other, so a common offset, gain or delay cannot
be observed, and each step has the mean step of the lanes it adjusts removed. For skew
the steps of U sum to zero. For offset and gain, with A the adjusted lanes (the enabled
lanes for offset, U for gain) and S = Σ\ :sub:`k∈A` s\ :sub:`k`, the common step is
q = ⌊S / \|A\|⌋ and the remainder is R = S - \|A\|·q, between 0 and \|A\| - 1.
Each lane in A moves by s\ :sub:`k` - q, and R of them move by one LSB less. These are
the first R lanes of A in the order P, P+1, P+2, P+3 (mod 4), where P is the
correction's pointer, and P then advances by R (mod 4). The steps of A therefore sum to
zero, and the sum of the correction over A changes only when a result saturates or
firmware writes a correction. With fewer than two lanes in A no lane moves and P is
kept, so while any lane is disabled the gain of every lane holds. Both pointers are 0
after a core reset, advance only with a decision that is written, and are not in the
register map.

The differences are formed without overflow. Each result saturates to its field's
range (offset ±2047, gain 0 to 65535, skew ±32767). A disabled lane keeps all its
corrections, and a lane outside U keeps its gain and skew. The decision writes the
correction registers in cycle *b*\ +63 and DECISIONS counts it.

A decision is skipped when a word read in a cycle from *a*\ -19, the earliest word of
its sums, to *b*\ +60 was not aligned, or an enabled lane showed a gap or an error for
it. At the lane pins these are ``sts_gap`` and ``sts_error`` in cycles *a*\ -18 to
*b*\ +61, and a COMMAND.realign with effect in cycles *a*\ -22 to *b*\ +60, because
the reads of its effect cycle and of the three cycles after it are not aligned. It is also skipped when ``ctl_enable`` of any lane changes at the lane pins in a cycle from
*a*\ -20 to *b*\ +63, whether by a CTRL.lane_enable write with effect in cycles
*a*\ -21 to *b*\ +62 or by a lost or restored tie. The sums reach back to the word read
in cycle *a*\ -20 through the derivative filter and the correlations, so a decision
that is written uses one lane set for every word of its burst. A skipped decision
writes nothing, issues no ``ctl_load`` and is not counted. The next burst starts at
*b* + 64 + G in both cases.

When loop_run is cleared during a gap the estimator stops at once. During a burst and
its decision only loop_run as held in cycle *b*\ +62 counts. If it is 0 then, the
estimator stops after the decision and its ``ctl_load`` (none when the decision is
skipped). Otherwise it goes on, and with G = 0 the next burst is decided in that cycle. STATUS.busy is high
from the first cycle of a burst to the cycle of its ``ctl_load``, so firmware that
freezes the loop waits for busy to be 0 before it writes corrections.

Snapshot
--------

COMMAND.arm puts the snapshot in the armed state. In mode 0 (SNAP_CTRL.mode = 0) the
capture is triggered at once by the arm. In mode 1 it is triggered by the first
``sts_error`` of an enabled lane while aligned. COMMAND.trigger triggers an armed
snapshot in either mode. Let *T* be the trigger cycle: the cycle in which the arm or
trigger command takes effect, or the cycle in which the error is at the lane pins.

The capture writes 1024 consecutive corrected vectors. Vector *v* (0 to 1023) is made
of the four lanes' ``yo_data`` at the lane pins in cycle *T*\ +1+\ *v*, which is the
word read in cycle *T*\ -15+\ *v*. It is written to SRAM *v*\ >>8 at address *v* & 255.
The state is done from cycle *T*\ +1028, and the contents stay until the next capture. The SRAMs are
not reset and their contents are undefined until the first capture.

The SNAPSHOT window holds 4096 words. Word *i* at byte address 0x4000 + 4\ *i* is bits
32·(*i* & 3)+31 to 32·(*i* & 3) of vector *i*\ >>2.

.. list-table::
   :header-rows: 1

   * - State
     - STATUS[17:16]
     - Left by
   * - idle
     - 0
     - arm
   * - armed
     - 1
     - trigger (mode 0 arm, mode 1 error, or COMMAND.trigger)
   * - capture
     - 2
     - 1024 vectors written
   * - done
     - 3
     - arm

AXI4-Lite slave
---------------

The slave serves one transaction at a time. A write is accepted only with
``s_axi_awvalid`` and ``s_axi_wvalid`` both high. One clk_cfg cycle after it sees both,
the slave raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle. A read
is accepted by raising ``s_axi_arready`` in the same way, but only while neither
``s_axi_awvalid`` nor ``s_axi_wvalid`` is high, so a pending write half holds off every
read. A new transaction is accepted only after the previous response handshake has
completed.

All registers except ID live in the clk_core domain. A write or read of such a
register is carried to clk_core by a toggle handshake. The write response is sent after
the core has taken the write, and the read response when the data is back.

Writes with ``s_axi_wstrb`` other than 4'b1111 get SLVERR and change nothing. An
address that is not in the map, including one whose bits 1:0 are not zero, gets
SLVERR, and a read of it returns 0. A write to a read-only register gets SLVERR and
changes nothing. A read of a write-only register returns 0 with OKAY. Bits outside the
fields read as 0 and are ignored on writes, except in ACC_HI, which is sign-extended.

Register writes
~~~~~~~~~~~~~~~

Let *t* be the clk_cfg edge at which the address handshake completes, and count time
from it in clk_core periods. A write to a core register takes effect at the clk_core
edge *t*\ +2, which is the next clk_cfg edge, and ``s_axi_bvalid`` rises at the
clk_cfg edge *t*\ +4. The cycle that begins at *t*\ +2 is the effect cycle *E* of the
write. A read of a core register returns the value held in cycle *E*, and
``s_axi_rvalid`` rises at *t*\ +4. Other accesses take different times:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - ID access, misaligned address, ``s_axi_wstrb`` other than 4'b1111, or a
       write that the slave accepts while it sees the core in reset
     - ``s_axi_bvalid`` or ``s_axi_rvalid`` rises at the handshake edge *t*, in the
       sense of "rises at the clk_cfg edge *t*\ +4" above
   * - ACC read
     - About four clk_core cycles later than a register read
   * - SNAPSHOT read
     - About four clk_cfg cycles later than a register read, because it is served
       through clk_core from the single-port SRAMs

Every other access, unmapped aligned addresses, writes to read-only registers and reads
of write-only registers included, is answered like a core register, with
``s_axi_bvalid`` or ``s_axi_rvalid`` rising at *t*\ +4.

Signals that the top drives to the lanes from a register follow one cycle later.
Corrections written in cycle *E* are at the lane pins from cycle *E*\ +1, and a COMMAND
written with effect in cycle *E* gives its pulse at the lane pins in cycle *E*\ +1. A
``ctl_load`` at the lane pins in cycle *c* carries the correction registers as they
stand in cycle *c*\ -1.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 17 14 6 13 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x46440001
     - Block identifier, answered from the clk_cfg domain.
   * - 0x0004
     - CTRL
     - RW
     - 0x0000001F
     - [3:0] lane_enable, [4] out_enable, [5] loop_run.
   * - 0x0008
     - STATUS
     - RO
     - 0, ready live
     - [3:0] ready, [4] aligned, [5] out_valid, [11:8] error sticky, [15:12] gap
       sticky, [17:16] snapshot state, [18] estimator busy, [23:20] unaligned.
   * - 0x000C
     - CLEAR
     - WO
     -
     - Write 1 to clear: [3:0] error sticky, [7:4] gap sticky.
   * - 0x0010
     - NCO_FREQ
     - RW
     - 0
     - [31:0] f, the phase step per 9 GS/s sample.
   * - 0x0014
     - COMMAND
     - WO
     -
     - [0] load, [1] nco_load, [2] arm, [3] trigger, [4] realign.
   * - 0x0018
     - BURST
     - RW
     - 0x0040000C
     - [4:0] log2len, 4 to 16, [31:16] gap in cycles.
   * - 0x001C
     - STEP_OFFSET
     - RW
     - 1
     - [11:0] offset step, unsigned.
   * - 0x0020
     - STEP_GAIN
     - RW
     - 4
     - [15:0] gain step, unsigned.
   * - 0x0024
     - STEP_SKEW
     - RW
     - 16
     - [15:0] skew step, unsigned.
   * - 0x0028
     - SNAP_CTRL
     - RW
     - 0
     - [0] mode. 0 triggers at arm, 1 on the first lane error.
   * - 0x002C
     - DECISIONS
     - RO
     - 0
     - [15:0] estimator decisions since the core reset, wrapping.
   * - 0x0100 + 0x10\ *k*
     - OFFSET_k
     - RW
     - 0
     - [11:0] offset correction of lane *k*, signed.
   * - 0x0104 + 0x10\ *k*
     - GAIN_k
     - RW
     - 0x8000
     - [15:0] gain correction of lane *k*, unsigned Q1.15.
   * - 0x0108 + 0x10\ *k*
     - SKEW_k
     - RW
     - 0
     - [15:0] skew correction of lane *k*, signed Q0.15.
   * - 0x0200 + 0x20\ *k* + 8\ *j*
     - ACC_k_j_LO
     - RO
     -
     - Bits 31:0 of accumulator *j* (the ``acc_sel`` value) of lane *k*.
   * - 0x0204 + 0x20\ *k* + 8\ *j*
     - ACC_k_j_HI
     - RO
     -
     - Bits 47:32 of the same accumulator, sign-extended to 32 bits.
   * - 0x4000 to 0x7FFC
     - SNAPSHOT
     - RO
     -
     - Snapshot words (see Snapshot).

Side effects and details:

- CTRL.lane_enable bit *k* drives ``ctl_enable`` of lane *k* while the tie of lane *k*
  is held (see Alignment). out_enable opens the decimator gate. loop_run starts and
  stops the estimator.
- A STATUS read with effect cycle *E* shows in ready the ``sts_ready`` of the four
  lanes at their pins in cycle *E*\ -1, in aligned 1 from the third cycle after the
  first read of a start and 0 from the second cycle after the cycle *D* at the lane pins
  of the event that ends the aligned state (see Alignment), and in out_valid the
  ``out_valid`` port in cycle *E*. STATUS.unaligned bit *k* is set while the
  tie of lane *k* is lost. The sticky error and gap bits are set only
  for enabled lanes while aligned. When a set and a CLEAR of the same bit fall in one
  cycle, the bit stays set.
- COMMAND.load issues one ``ctl_load`` with the current correction registers.
  COMMAND.nco_load issues one ``ctl_nco_load`` with ``ctl_nco_freq`` = NCO_FREQ and
  ``ctl_nco_phase`` = *k*·NCO_FREQ for lane *k*. Every ``ctl_start`` also takes
  NCO_FREQ. ``ctl_nco_freq`` and ``ctl_nco_phase`` at the lane pins in cycle *c* carry
  NCO_FREQ as held in cycle *c*\ -2, for ``ctl_start`` and for every ``ctl_nco_load``,
  a delayed one included. Writing NCO_FREQ alone changes nothing in the lanes.
- COMMAND.arm and COMMAND.trigger act as described under Snapshot. Arm and trigger in
  one write start a capture at once in either mode. COMMAND.realign acts as described
  under Alignment and is ignored while not aligned. Several COMMAND bits in one write
  act in the same cycle.
- BURST.log2len values below 4 are stored as 4 and values above 16 as 16, and reads
  return the stored value.
- ACC reads return the live accumulator, so the two halves can differ during a burst.
  Read them while STATUS.busy is 0 and no burst runs.
- A SNAPSHOT read in the idle or done state returns the stored word with OKAY. In the
  armed or capture state it gets SLVERR and returns 0. The armed state counts as part
  of the capture, from the cycle in which the arm takes effect. Each SRAM has a single
  port and never sees a read and a write in one cycle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AXI read while ``s_axi_awvalid`` or ``s_axi_wvalid`` is high
     - The write goes first. The read is accepted after the write response handshake.
   * - SNAPSHOT read while armed or capturing
     - SLVERR with data 0. The capture is not disturbed.
   * - COMMAND.arm, or a lane error that triggers an armed snapshot, and a SNAPSHOT
       read
     - A read accepted before the arm completes before the arm takes effect, because
       the slave serves one transaction at a time. From the arm on, reads get SLVERR
       until the capture is done, so a capture write never meets a read at the SRAMs.
   * - COMMAND.arm while capturing
     - Ignored. The capture completes and the state becomes done.
   * - COMMAND.arm while armed, COMMAND.trigger while not armed
     - No effect.
   * - Firmware write of a correction register with effect in cycle *b*\ +62 or
       *b*\ +63 of a decision that is written
     - The firmware value is stored in the register it writes. The estimator's values
       are stored in the other correction registers. A write in *b*\ +62 that leaves
       the register unchanged counts as no write, and the register is stepped.
   * - ACC read while the estimator holds ``acc_sel`` (cycles *b*\ +1 to *b*\ +64)
     - The read waits until the estimator releases ``acc_sel``. During a burst it is
       served at once with the running sum.
   * - COMMAND.load and the estimator's ``ctl_load`` in the same cycle
     - One ``ctl_load`` pulse, carrying the registers as they stand after both
       writes. In different cycles there are two pulses.
   * - COMMAND.nco_load within 32 cycles of the previous ``ctl_nco_load`` or of a
       ``ctl_start``
     - The load waits until 32 cycles have passed and then uses NCO_FREQ as it stands.
       Further nco_load commands while one waits merge with it.
   * - ``ctl_start`` due within 32 cycles after a ``ctl_nco_load``
     - The start is not delayed. It restarts the NCO by its own rule.
   * - CLEAR and a new error or gap of the same lane in the same cycle
     - The bit stays set.
   * - CTRL write that changes the enabled lanes while the loop runs
     - Every decision whose span (*a*\ -20 to *b*\ +63 at the lane pins) holds the
       change at the lane pins is skipped (see Estimator). A write that leaves the lane
       set as it is skips nothing.
   * - CTRL.lane_enable sets a lane whose tie is lost
     - The lane stays disabled and STATUS.unaligned stays set until the next common
       stop and restart of the streams (see Alignment).
   * - An access to a core register that the core cannot answer because its domain
       enters reset
     - Completes with SLVERR, and a read returns 0. A write may or may not have taken
       effect before the reset (see Resets).

Resets
------

Each domain has an active-low reset of its own, asserted asynchronously and released through
a two-stage synchroniser. Flip-flops reset synchronously. rst_core_n is synchronised
once in the top and reaches the lanes as ``ctl_rst`` through two top registers, one
central and one below the lane, and the lane input register. The clk_core logic of
the top takes its reset through a chain of the same length, so both levels leave reset
on the same edge. While a domain is in reset every clock gate in it is open, and gates
that are closed at rest close after the reset ends. A reset must be applied with
all clocks running.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - rst_subK_n
     - The write side of lane *K* is cleared. ``subK_valid`` is ignored until the
       synchronised reset ends, then the next valid word is written at address 0.
       ``sts_ready`` of lane *K* falls. If lane *K* is enabled the top leaves the aligned
       state, ``out_valid`` drops and the top waits for a common stop and restart of the
       streams (see Alignment). If lane *K* is disabled, its tie is recorded as lost and
       the other lanes keep running. Let *e* be the first clk_subK edge after
       rst_subK_n falls. At *e* the valid bits of all 16 stored words are cleared, so
       the words that lane *K* reads from the first or second clk_core edge after *e*
       are gaps until its write side writes them again, and the gap sticky bit of
       lane *K* may be set as well as its error sticky bit. ``sts_ready`` of lane *K* is low at the lane pins from the third
       clk_core edge after *e*, or from the fourth when the first one comes too soon
       after *e* to take the change. Corrections, registers and the other lanes are not
       touched.
   * - rst_core_n
     - All clk_core registers of both levels return to their reset values. This includes
       the registers of the map except ID, the corrections, the estimator, the
       alignment, the snapshot state and the output. ``out_valid`` is low. The write
       sides keep running, so the top aligns again as soon as every enabled lane is
       ready, with no stream restart. The AXI slave holds ``s_axi_awready`` and
       ``s_axi_arready`` low for every address except ID while it sees the core in
       reset.
   * - rst_cfg_n
     - The AXI slave returns to idle. Its ready and valid outputs are low during the
       reset. The core registers, the sample path, the estimator and the snapshot are
       not touched.

Each side exports its synchronised in-reset state to the other through a two-stage
synchroniser (``u_axi/u_core_state`` and ``u_registers/u_cfg_state``). The request
toggle on the clk_cfg side takes its reset two clk_cfg cycles late, when the core
already sees that side in reset, and the request payload is never reset. The core
never clears its acknowledge toggle. While either side is in reset, the core's history
and acknowledge bits copy the request toggle, and its response is forced to SLVERR with
data 0, so the acknowledge changes during a reset only to answer an outstanding access.
A reset of one side therefore never makes the other side execute a command, and never
gives the slave a reply with OKAY that the core did not send. A write that the slave
accepted within a few cycles before a rst_cfg_n takes effect in the core once or not
at all. A write or read whose handshake edge the slave sees in reset is not accepted
and has no effect, even when the slave already drove its ready high.

An access that the slave accepted and that the core cannot answer because its domain
enters reset completes with SLVERR, and a read returns 0. This includes an access
accepted before the slave sees the core in reset (at most 7 clk_core cycles after
rst_core_n falls). Such a write may or may not have taken effect before the reset
reached the register unit, and the reset returns the register to its reset value in
either case. A response that the core sent in the last cycles before its reset can
also arrive as SLVERR.

No port accepts a transfer while the logic behind it is in reset. The sample port of
lane *K* ignores valid while its domain is in reset. The AXI slave accepts nothing
while clk_cfg is in reset, and accepts only ID accesses while it sees the core in
reset. ``out_valid`` is low while the core is in reset and until the good-word rule
allows it.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Access presented in the first cycle after the reset input rises
   * - rst_subK_n
     - A valid word is ignored until the synchroniser releases the domain (two or three
       clk_subK edges). The first valid word after that is written at address 0.
   * - rst_core_n
     - An AXI access to a core register waits with ready low until the slave sees the
       core out of reset, and is then served with the reset values. An ID access is
       served at once.
   * - rst_cfg_n
     - The access waits with ready low until the synchroniser releases the slave and for
       two clk_cfg cycles after that, and is then served normally with the core
       registers unchanged.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each minimum covers the synchroniser, the chain through which the reset reaches every
flop of its domain, the time the other side needs to see the reset, and two spare
cycles. The stages are counted in series, although some overlap, so the figures are
conservative.

.. list-table:: rst_core_n, in clk_core cycles
   :header-rows: 1
   :widths: 80 20

   * - Stage
     - Cycles
   * - Reset synchroniser, two stages
     - 2
   * - ``ctl_rst`` chain: central register, register below the lane, lane input
       register
     - 3
   * - Gate enable flops open the lane and top gates
     - 1
   * - Flops behind the gates take the reset at the first gated edge
     - 1
   * - The clk_cfg side sees the core in reset: in-reset register, two clk_cfg
       synchroniser stages with up to one clk_core cycle of phase, the slave's register
     - 7
   * - Spare
     - 2
   * - **Minimum length**
     - **16**

.. list-table:: rst_cfg_n, in clk_cfg cycles
   :header-rows: 1
   :widths: 80 20

   * - Stage
     - Cycles
   * - Reset synchroniser, two stages
     - 2
   * - Slave registers take the reset, ready and valid outputs go low
     - 1
   * - The core sees the cfg side in reset: two clk_core synchroniser stages and the
       history register, rounded up
     - 2
   * - Request toggle takes the reset
     - 1
   * - Spare
     - 2
   * - **Minimum length**
     - **8**

.. list-table:: rst_subK_n, in clk_subK cycles
   :header-rows: 1
   :widths: 80 20

   * - Stage
     - Cycles
   * - Reset synchroniser, two stages
     - 2
   * - Capture register, write pointer and ``started`` take the reset
     - 1
   * - ``started`` low reaches ``sts_ready``: two clk_core synchroniser stages, up to one
       cycle of phase, the status register
     - 4
   * - The top sees it: register below the lane and the alignment state
     - 2
   * - Spare
     - 2
   * - Sum
     - 11
   * - **Minimum length**, set equal to the clk_core figure
     - **16**

Scan
----

The block has two modes. In the functional mode ``test_mode`` and ``scan_en`` are 0.
In the shift mode both are 1, all clock roots run at 200 MHz and all clock gates are
open. Each chain holds flops of one clock domain and at most 600 flops, and no chain
ends on the first stage of a synchroniser.

.. list-table::
   :header-rows: 1

   * - Top chains
     - Domain
   * - 10\ *K* to 10\ *K*\ +9
     - Lane *K*. Lane chain 0 is on clk_subK and lane chains 1 to 9 on clk_core.
   * - 40 to 53, 55
     - Top, clk_core (8,617 flops in run top-9, 575 a chain)
   * - 54
     - Top, clk_cfg

In the shift mode ``scan_in`` and ``scan_out`` are timed against the clock of their
chain with half the shift period (2500 ps) as input and output delay. In the functional
mode ``scan_in`` must be held, and ``scan_out`` carries no defined value. Both are only
bounded to two core periods there, without a hold check, because the chains of lanes 2
and 3 cross most of the strip from and to the west edge (``constraints/fulda_ddc.func.sdc``
gives the figures).
