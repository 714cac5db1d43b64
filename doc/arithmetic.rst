==========
Arithmetic
==========

Every datapath value in kura-fcrx is a complex sample of two 16-bit two's-complement words, I in bits 15:0 and Q in
bits 31:16. Products are formed exactly, then rounded half to even and saturated back to 16 bits, so the RTL and the
reference model in ``model/`` agree bit for bit. This chapter gives every rounding, scaling and saturation point in
the order that a sample meets them, followed by the window shapes and the timing-loop arithmetic. When you change the
RTL, you must keep it equal to the model, and when you change a rule here, you must change the model with it.


Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Quantity
     - Format
     - Notes
   * - Sample, bin, IFFT output
     - 16 + 16 bits, signed
     - I and Q are each in [-32768, 32767]
   * - FFT and IFFT twiddle
     - Q1.15, signed
     - Each part in [-32767, 32767]; 32767 stands for 1
   * - Window weight
     - Q1.11, unsigned, 12 bits
     - 2048 is a gain of 1, 4095 the largest weight
   * - Rotator phase
     - 16 bits, unsigned
     - 65,536 is one turn, arithmetic modulo 65,536
   * - Rotator twiddle index
     - 11 bits
     - 2048 steps per turn
   * - User delay
     - 13 bits, signed
     - 1/64 sample per unit, -2048 to +2048 (±32 samples)
   * - Loop delay state D
     - 24 bits, signed
     - 11 fraction bits below the delay unit, saturates at ±2048 x 2\ :sup:`11`
   * - Loop frequency state F
     - 24 bits, signed
     - Same scale as D, saturates at -2\ :sup:`23` and 2\ :sup:`23` - 1
   * - Error word
     - 16 bits, signed
     - err_data[15:0]


Rounding and saturation
=======================

Two operations close every arithmetic step. RHE(v, s) divides an integer v by 2\ :sup:`s` and rounds to the nearest
integer, with ties to the even one. In integer form, with q = v >>> s (arithmetic shift, so the floor) and
r = v - q x 2\ :sup:`s`, the result is q + 1 when r is above 2\ :sup:`s-1`, q when it is below, and q + (q & 1) when it
is equal. RHE(v, 0) is v. SAT16(v) clamps v to [-32768, 32767]. I and Q are always rounded and saturated on their
own.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Point
     - Operation
     - Rounding
     - Saturation
   * - Long FFT butterfly (all nine)
     - (a + b) / 2 and (a - b) / 2
     - RHE(., 1)
     - SAT16
   * - Long FFT rotation by -j
     - (I, Q) to (Q, -I)
     - none
     - -(-32768) gives 32767
   * - Every twiddle and rotator multiply
     - CMUL15, exact sum of two products
     - RHE(., 15)
     - SAT16
   * - Window multiply
     - bin x weight
     - RHE(., 11)
     - SAT16
   * - Short IFFT butterfly
     - a + b and a - b
     - none
     - SAT16
   * - Short IFFT rotation by +j
     - (I, Q) to (-Q, I)
     - none
     - -(-32768) gives 32767
   * - Loop gains
     - e x 2\ :sup:`11` / 2\ :sup:`shift`
     - RHE(., shift)
     - none
   * - Loop frequency
     - F + i
     - none
     - 24 bits
   * - Loop delay
     - D + p + F
     - none
     - ±2048 x 2\ :sup:`11`
   * - Delay word
     - D / 2\ :sup:`11`
     - RHE(., 11)
     - none needed

CMUL15(x, w) multiplies a sample by a Q1.15 twiddle. The real part is SAT16(RHE(xr·wr - xi·wi, 15)) and the imaginary
part SAT16(RHE(xr·wi + xi·wr, 15)). The two products of each part are added exactly before the one rounding.


Twiddle tables
==============

The twiddle for exponent e of an N-point transform is wr = round(32767·cos(2πe/N)) and wi = σ·round(32767·sin(2πe/N)),
with σ = -1 for the forward FFT and +1 for the inverse. The rounding is that of Python's ``round()`` on the double
result. Every position passes through its twiddle multiplier, exponent 0 included, where the twiddle is (32767, 0).
Note that this multiply is not an identity: it scales by 32767/32768, so a value of 16385 leaves as 16384. There is no
bypass for it in the RTL.


Long FFT
========

The 512-point FFT takes a block in natural order and delivers the bins in bit-reversed order. It is built from the
radix-2\ :sup:`2` pair, which acts in place on every contiguous group of N values (N a power of two, at least 4).
Write a position in the group as p = (N/2)·k1 + (N/4)·k2 + n3, with n3 below N/4. The pair has four steps:

#. Butterflies of span N/2 on the positions below N/2.
#. The last quarter (p from 3N/4 to N - 1) is multiplied by -j in the forward transform and by +j in the inverse.
#. Butterflies of span N/4 on the first and third quarters.
#. Each position is multiplied by the twiddle W\ :sub:`N`\ (n3·(k1 + 2·k2)).

The forward transform applies the pair to groups of 512, 128, 32 and 8, then a final radix-2 butterfly of span 1 on
groups of 2. Every one of the nine butterfly stages halves, so the output is the DFT divided by 512.

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Stage
     - Span
     - Before the butterfly
     - After the butterfly
   * - 1
     - 256
     -
     -
   * - 2
     - 128
     - -j on the last quarter of each 512
     - twiddle W512
   * - 3
     - 64
     -
     -
   * - 4
     - 32
     - -j on the last quarter of each 128
     - twiddle W128
   * - 5
     - 16
     -
     -
   * - 6
     - 8
     - -j on the last quarter of each 32
     - twiddle W32
   * - 7
     - 4
     -
     -
   * - 8
     - 2
     - -j on the last quarter of each 8
     - twiddle W8
   * - 9
     - 1
     -
     -

Output position p holds bin bitrev9(p). Positions 2m and 2m + 1 therefore hold bins bitrev8(m) and bitrev8(m) + 256,
which leave in consecutive cycles. The bin buffer stores them together: word k of the half being written holds bin k in
bits 31:0 and bin k + 256 in bits 63:32.

Every stage halves, so intermediate values stay within the input's largest magnitude plus a few LSB of rounding. The
FFT can therefore saturate only when the input's magnitude (I\ :sup:`2` + Q\ :sup:`2`)\ :sup:`1/2` comes within a
few LSB of 32767 or exceeds it, which happens when I and Q are both near full scale. A full-scale tone loses about 4 LSB to the four twiddle stages (32767/32768 each), and a
tone of amplitude A on bin k comes out as about A on bin k.


Framer block grid
=================

Ingress beats carry antennas 0, 1, 2 and 3 in turn. After a core reset the framer discards every beat up to and
including the first beat with s_axis_tlast, and the next beat is antenna 0, sample 0. From then on, a tlast on a beat
of antennas 0 to 2, or a beat of antenna 3 without tlast, counts as a tlast error. The framer keeps counting beats and
does not realign.

Block j of antenna a covers the absolute samples S to S + 511, with

   S = 96·a - 128 + 384·j,  j = 0, 1, 2, ...

Samples with a negative number read as zero. The framer must supply these zeros itself, because the buffer slots that
they map to have never been written. The grid of antenna a starts 96·a samples after that of antenna 0, so at a steady
ingress the four antennas' blocks fall due one FFT slot apart. A block is ready when its last sample has been accepted,
and blocks enter the FFT in the order (j, a): (0, 0), (0, 1), (0, 2), (0, 3), (1, 0) and so on. Each antenna's buffer
holds 512 samples in a circle, with sample n in slot n mod 512, that is in word (n mod 512) >> 1, bits 31:0 for even n
and bits 63:32 for odd n. The block's start S travels with it as S mod 512, which is all that the rotator needs.


Window
======

For every enabled active context, in ascending context number, the extractor reads L = 16 or 32 bins starting at the
first bin k0, one per cycle. Bin l of the subband is k\ :sub:`l` = (k0 + l) mod 512, so a subband can wrap past bin
511. Each bin is weighted on I and Q alike:

   z\ :sub:`l` = SAT16(RHE(X[k\ :sub:`l`] · w[s][l], 11))

where w[s][l] is weight l of the context's shape s. A 16-bin subband uses weights 0 to 15 of its shape.


Rotator
=======

The rotator turns bin l of a subband by the phase

   θ\ :sub:`l` = B + step · (ks0 + l)  (mod 65536)

with the terms below. The user delay d is the value that the extractor sampled as the subband's record left the window
multiply (see Timing loops).

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Term
     - Value
     - Reason
   * - Signed first bin ks0
     - k0 if k0 < 256, else k0 - 512
     - Bins 256 to 511 are negative frequencies
   * - Step per bin
     - -(8192 + 2·d) mod 65536
     - 8192 is a bulk delay of 64 samples, 2·d the user's delay
   * - Block phase B
     - -128 · ((k0 · (S mod 512)) mod 512) mod 65536
     - Removes the subband's carrier turn at the block's start sample

A delay of one sample turns bin k by k/512 of a turn, which is 128·k phase units, so 1/64 sample is exactly 2 units per
bin and the ramp needs no rounding. The ramp uses the signed bin index and keeps accumulating through the wrap at bin
511. The hardware starts at θ\ :sub:`0` and adds the step once per bin, which gives the same phases.

The phase selects its twiddle from a quarter-wave table T[u] = round(32767·sin(2πu/2048)), u = 0 to 512. The index
t = ((θ + 16) mod 65536) >> 5 rounds the phase to the nearest 1/2048 turn. With q = t >> 9 and u = t & 511:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - q
     - C
     - S
   * - 0
     - T[512 - u]
     - T[u]
   * - 1
     - -T[u]
     - T[512 - u]
   * - 2
     - -T[512 - u]
     - -T[u]
   * - 3
     - T[u]
     - -T[512 - u]

The rotated bin is r\ :sub:`l` = CMUL15(z\ :sub:`l`, (C, S)). The phase rounding alone can move a sample by up to
π/2048 of its amplitude.


Short IFFT and egress
=====================

The short IFFT is an inverse transform without scaling. Its butterflies add and subtract with SAT16 and no rounding,
so a subband whose bins add coherently to more than full scale saturates. Both sizes run through one pipeline:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - 32-point mode
     - 16-point mode
   * - span 16
     - butterfly
     - data passes through its delay line
   * - span 8
     - butterfly, +j on the last quarter of each 32
     - butterfly, no rotation
   * - twiddle
     - W32 (n3·(k1 + 2·k2)), inverse
     - W16 (n·k1) with p = 8·k1 + n, inverse
   * - span 4
     - butterfly
     - butterfly
   * - span 2
     - butterfly, +j on the last quarter of each 8
     - butterfly, +j on the last quarter of each 8
   * - twiddle
     - W8, inverse
     - W8, inverse
   * - span 1
     - butterfly
     - butterfly

In 32-point mode this is the radix-2\ :sup:`2` pair on 32, then the pair on each group of 8, then a span-1 butterfly.
In 16-point mode the first step is a plain radix-2 stage of span 8, so the two sizes have the same latency. Output
position p holds time index bitrev5(p) or bitrev4(p).

The first quarter of each IFFT output, time indices 0 to L/4 - 1, holds the part of the response that wraps round the
block and is dropped. The kept samples, n = L/4 to L - 1 (24 or 12 beats), leave in natural order. Each beat carries
m_axis_tdata = y[n], m_axis_tlast on n = L - 1 and m_axis_tuser = {antenna[1:0], context[4:0]}.


Output time grid
================

Kept sample n of a block that starts at S stands for the absolute input time T = S + n·512/L, and it carries the
subband signal of input time T - 64 - d/64. Because S·L/512 is an integer for every block, kept samples of one antenna
form one continuous series at L/512 of the input rate. Each block adds 3L/4 samples, and antenna a's series starts
6·a samples (32-bin) or 3·a samples (16-bin) later than antenna 0's.

Taken together, the FFT, window, rotator and IFFT equal a linear filter whose impulse response is one period of the
window's inverse DFT, shifted to the subband and delayed by 64 + d/64 samples, plus the part of that response that
wraps round the 512-sample block. The window shapes below keep that wrapped part small.


Window shapes
=============

The wrapped part of a subband's response reaches a kept sample when the response extends beyond the room that the
bulk delay leaves inside the block. At d = +2048 the block starts only 32 samples before the centre of the first kept
sample's response, for both sizes. At d = -2048 the block ends 47 samples (32-bin) or 63 samples (16-bin) after the
centre of the last kept sample's response.

Limit
-----

At every kept sample position and at every delay a shape is used at, the wrapped energy must be at least 40 dB below
the kept signal energy. The energy is measured with the linear-convolution model for a white input. For kept sample n
the block holds the input at lags n·512/L - τ - m (m = 0 to 511, τ = 64 + d/64), the linear filter takes the lags
-256 to 255, and each lag in one set but not in the other adds the response's energy at that lag to the error. A 40 dB ratio puts the wrapped error 11 dB under a 3.5 %
EVM (about -29 dB), the usual allowance for 256-QAM, so it adds less than 0.4 dB to such a budget. A stricter limit
would leave no usable 32-bin shape, because the best that any 32-bin shape with real weights can reach at d = +2048 is
43.6 dB.

Shapes
------

Each shape is a discrete prolate spheroidal sequence, the real weight vector whose response is most concentrated
within a given half-width of its centre, scaled to a peak of 2048 and rounded. The figures below were produced by
``python3 model/window_shapes.py``. Worst is the worst kept position at the worst delay, and mean is the average over
kept positions at the same delay.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 22 20 18

   * - Shape
     - Bins
     - Half-width (samples)
     - Wrapped energy, worst / mean
     - Delays that pass
     - Bins within 1 dB / 3 dB
   * - prolate32
     - 32
     - 32.5
     - -43.61 / -51.93 dB at +2048
     - -2048 to +2048
     - 6 / 12
   * - prolate32_broad
     - 32
     - 30.5
     - -41.70 / -49.26 dB at +2048
     - -2048 to +2048
     - 6 / 12
   * - prolate16
     - 16
     - 60.0
     - -40.00 / -46.36 dB at +300
     - -2048 to +300
     - 4 / 6

No 16-bin shape can meet the limit over the full delay range, and this is a limit of the design. At d = +2048 the best
16-bin shape with real weights reaches only 17.7 dB, and no 16-bin shape passes above d = +300, which prolate16 reaches.
Give a 16-bin subband only to a user whose delay stays between -2048 and +300 (-32 to +4.7 samples). The datapath still computes such a subband bit-exactly at any delay, but outside that range its kept
samples carry more wrapped energy than the limit allows.

The price of the limit is a tapered passband, so a 32-bin subband is flat within 1 dB over its middle 6 bins only.
Place each user's allocation in the middle of its subband.

Users above 16
--------------

Each user has one subband, and a block has 512 bins. With U users of which W have 32-bin subbands, 16U + 16W must
not exceed 512, so W is at most 32 - U. With U users above 16, at least 2(U - 16) of them therefore have 16-bin
subbands, and with 32 users on kura_fcrx_c32 every subband has 16 bins. Those users meet the limit on wrapped energy
only for delays from -2048 to +300 (-32 to +4.7 samples), so kura_fcrx_c32 holds the full range of ±32 samples only
for the users that keep 32-bin subbands. When you configure more than 16 users, give the 16-bin subbands to the
users whose delay stays within that range.

The wrapped energy of prolate16 over the delay range, from ``python3 model/window_shapes.py``:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Delay (1/64 sample)
     - Worst kept position
     - Mean over kept positions
     - Limit met
   * - -2048
     - -41.62 dB
     - -46.93 dB
     - yes
   * - -1024
     - -43.44 dB
     - -47.05 dB
     - yes
   * - 0
     - -41.67 dB
     - -46.94 dB
     - yes
   * - +300
     - -40.00 dB
     - -46.36 dB
     - yes
   * - +301
     - -39.99 dB
     - -46.36 dB
     - no
   * - +1024
     - -25.44 dB
     - -35.95 dB
     - no
   * - +2048
     - -12.14 dB
     - -22.92 dB
     - no

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - l
     - prolate32
     - prolate32_broad
     - prolate16
   * - 0
     - 50
     - 67
     - 107
   * - 1
     - 101
     - 127
     - 279
   * - 2
     - 174
     - 209
     - 540
   * - 3
     - 271
     - 314
     - 876
   * - 4
     - 392
     - 442
     - 1250
   * - 5
     - 537
     - 591
     - 1609
   * - 6
     - 702
     - 758
     - 1892
   * - 7
     - 885
     - 939
     - 2048
   * - 8
     - 1078
     - 1128
     -
   * - 9
     - 1274
     - 1317
     -
   * - 10
     - 1464
     - 1499
     -
   * - 11
     - 1641
     - 1667
     -
   * - 12
     - 1795
     - 1811
     -
   * - 13
     - 1918
     - 1927
     -
   * - 14
     - 2004
     - 2007
     -
   * - 15
     - 2048
     - 2048
     -

The shapes are symmetric, so weight L - 1 - l equals weight l. Write zero to entries 16 to 31 of a 16-bin shape.


Timing loops
============

Each user has a second-order loop with the state D (delay) and F (frequency), both zero after reset. LOOP_GAIN holds
kp_shift and ki_shift, each 0 to 15. An accepted error word names its user in err_data[23:19] and carries the signed
error e in err_data[15:0]; bits 18:16 are ignored. The update is:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Result
     - Formula
     - Saturation
   * - p
     - RHE(e · 2\ :sup:`11`, kp_shift)
     - none
   * - i
     - RHE(e · 2\ :sup:`11`, ki_shift)
     - none
   * - F'
     - F + i
     - -2\ :sup:`23` to 2\ :sup:`23` - 1
   * - D'
     - D + p + F'
     - -2048 · 2\ :sup:`11` to 2048 · 2\ :sup:`11`
   * - delay(u)
     - RHE(D', 11)
     - -2048 to 2048 by construction

One error unit therefore moves the delay by 2\ :sup:`-kp_shift` units (1/64 sample each) at once, plus the frequency
term. A LOOP_DELAY write sets D to SATD(value · 2\ :sup:`11`) for the 13-bit signed value written, and F to zero.

A word accepted in cycle t steers every subband of its user whose delay is sampled in cycle t + 4 or later, and none
sampled earlier; this holds always. With no stall between a subband's first bin read and its sample, the sample is
taken four cycles after the read, so a word steers every subband whose first bin read falls in cycle t or later and
none that starts earlier. Stalled cycles there move the sample later, so a word can also steer a subband that started
before t. Either way every subband that starts in cycle t + 8 or later is steered, as required. Words for one user in
consecutive cycles are applied in order, each on the result of the one before. A word for a user at or above
NUM_CONTEXTS is dropped and has no effect on any loop.


Reference model
===============

``model/fcrx.py`` holds the bit-exact model, ``model/window_shapes.py`` the shapes and the wrap measure, and
``model/gen_cases.py`` writes the testbench cases into ``tests/cases/``. ``python3 model/test_model.py`` runs the
model's own checks in a few seconds and ends with a count of passed and failed checks. The checks compare the model
with floating-point references within the bounds below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Check
     - Stimulus
     - Bound
     - Measured
   * - 512-point FFT against DFT/512
     - random, magnitude up to 32767
     - 3 LSB, 0.6 LSB rms
     - 1.93, 0.49 rms
   * - 512-point FFT, tones
     - amplitude 32000
     - 5 LSB
     - 4.00
   * - 32-point IFFT against IDFT·32
     - random, ±900
     - 4 LSB, 0.8 LSB rms
     - 3.01, 0.68 rms
   * - 16-point IFFT against IDFT·16
     - random, ±900
     - 4 LSB, 0.8 LSB rms
     - 2.27, 0.54 rms
   * - Whole chain against the ideal tone
     - tone of 8000 on a bin
     - 8000·π/2048 + 4 LSB
     - 2.53
   * - Kept samples against the linear convolution
     - white noise, 6000 rms, delays -2048, 0, +2048 (16-bin: up to +300)
     - -37 dB at every kept position
     - -39.9 dB worst (16-bin at +300), -41.5 dB worst 32-bin

The last bound is 3 dB above the window limit, to cover the fixed-point rounding and the spread of a record of 48
blocks. The same check fails, as it must, for the 16-bin shape at d = +2048 (-13 dB) and for a ramp without the bulk
delay (+4 dB).
