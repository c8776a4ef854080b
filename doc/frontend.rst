Partition front end
===================

The front end of ``cca_segment`` (``segment_frontend``) takes the 320 Msps
complex channel, mixes the partition's 80 MHz segment to baseband with a
numerically controlled oscillator and decimates it by 16 through four
halfband stages into the four 20 Msps subchannels of the segment. Its output
is the subchannel sample stream that the back end consumes (*Interface*,
Subchannel samples).

::

   in_i/in_q  --> NCO mixer --> HB1 --> HB2 (+fs/8, -fs/8) --> HB3 (+fs/8, -fs/8) x 2 --> HB4 x 4 --> sub_*
   320 Msps       320 Msps     160      80 Msps, 2 halves      40 Msps, 4 subchannels    20 Msps

HB1 to HB3 keep their delay lines in flops and have one shift-and-add tap
multiplier per rail (I and Q) each. HB4 is one engine shared by the four
subchannels, with both of its delay lines in the two 64x28 SRAMs
(``u_hb4_bank0`` and ``u_hb4_bank1``, outside the front end in
``cca_segment``). The bit-accurate reference is ``model/frontend.py``. Every
number that a testbench needs to reproduce ``sub_i`` and ``sub_q`` exactly is
given below, and it is the one the model uses.

Ports
-----

=======================  ====  ======================================================
port                     dir   function
=======================  ====  ======================================================
``clk``                  in    core clock
``rst_n``                in    synchronous reset, active low (includes the BIST hold)
``in_valid``             in    one input sample; at most one every 3 cycles
``in_i[11:0]``           in    in-phase input, signed
``in_q[11:0]``           in    quadrature input, signed
``nco_step[23:0]``       in    phase step per input sample (register ``NCO_STEP``)
``sub_valid``            out   one subchannel sample
``sub_index[1:0]``       out   subchannel *k* of that sample
``sub_i[11:0]``          out   subchannel sample, in-phase, signed
``sub_q[11:0]``          out   subchannel sample, quadrature, signed
``bank0_ce``             out   HB4 bank 0 access
``bank0_we``             out   HB4 bank 0 write (with ``bank0_ce``)
``bank0_addr[5:0]``      out   HB4 bank 0 word
``bank0_wdata[27:0]``    out   HB4 bank 0 write data
``bank0_rdata[27:0]``    in    HB4 bank 0 read data, the cycle after a read
``bank1_*``              \-    the same for bank 1
=======================  ====  ======================================================

Every output is driven from a flop. ``sub_i``, ``sub_q`` and ``sub_index``
hold their value between beats.

Number formats
--------------

All values are two's complement. A stage ends with one rounding and one
saturation and computes everything before them exactly, so the order in which
the hardware forms its sums does not affect the result. Rounding is to
nearest with ties upwards, ``y = (s + 2^(r-1)) >>> r``, where ``>>>`` is an
arithmetic shift. Saturation clips to the most negative or most positive code
of the output width.

=========  ======  ================  ===========================================
signal     bits    LSB               range
=========  ======  ================  ===========================================
input      12      1                 -2048 .. 2047
mixer      13      1                 -2895 .. 2895, never saturates
HB1        14      1/2               -7539 .. 7539, never saturates
HB2, HB3   14      1/2               saturated to -8192 .. 8191
HB4        12      1                 saturated to -2048 .. 2047
=========  ======  ================  ===========================================

The LSB column is in units of the input LSB, so the front end has unit gain in
the passband and a full-scale complex tone in one subchannel gives a
full-scale output. Taps are integers scaled by 2\ :sup:`17` (18-bit signed
words), and every halfband's centre tap is 2\ :sup:`16`, that is 0.5.

NCO mixer
---------

The phase accumulator is 24 bits wide and starts at 0 after reset. Input
sample *n* (counted from 0 after reset) is multiplied by
exp(*j* 2 pi (*p*\ :sub:`n` + 2\ :sup:`14`) / 2\ :sup:`24`), where
*p*\ :sub:`n` is the accumulator before the sample, and the accumulator then
advances by ``nco_step`` (modulo 2\ :sup:`24`). The half-LSB offset of the
table phase is a constant rotation of the whole segment and has no other
effect. ``nco_step`` is registered on entry, and the accumulator advances by
the value that ``nco_step`` had in the cycle before ``in_valid``.

The top 9 bits of the phase, *a* = *p*\ [23:15], address a quarter-wave table
of 128 entries of 11 bits,

.. math::

   T[i] = \mathrm{round}\left(2047 \sin\left(\frac{\pi}{2}\,\frac{i + 0.5}{128}\right)\right),\quad i = 0 \ldots 127

Bit 7 of *a* mirrors the address (*i* = 127 - *a*\ [6:0]) and bit 8 negates
the value, which gives sin for *a* and cos for *a* + 128 (modulo 512) as 12-bit
signed values in -2047 .. 2047. The table is read ahead of the sample, because
the phase of the next sample is known once the previous one has been taken.
Worst-case phase truncation spurs are near -54 dBc for an arbitrary step. The
four segment steps below are multiples of 2\ :sup:`21` and use only eight
table phases.

The mixer gives

.. math::

   i_{mix} = (i\cos - q\sin + 1024) \gg 11, \qquad
   q_{mix} = (i\sin + q\cos + 1024) \gg 11

The four 12x12 products take two pipeline stages, with the table value split
into its unsigned low 6 bits and its signed high 6 bits. The input goes
straight into a register, with no logic in front of it, because the partition
port leaves little of the cycle.

Because \|cos\| + \|sin\| is at most 2895 over the table, the result lies
within -2895 .. 2895 and never overflows 13 bits.

Segment *p* of the channel is centred at -120 + 80\ *p* MHz, so its step is
``round(-(f_p / 320 MHz) * 2^24) mod 2^24``:

=========  ==============  ===========  ============
partition  segment centre  NCO_STEP     hexadecimal
=========  ==============  ===========  ============
0          -120 MHz        6,291,456    0x600000
1          -40 MHz         2,097,152    0x200000
2          +40 MHz         14,680,064   0xE00000
3          +120 MHz        10,485,760   0xA00000
=========  ==============  ===========  ============

Halfband stages
---------------

Every stage decimates by 2. Output *m* of a stage uses its input samples
*x*\ [2\ *m*] back to *x*\ [2\ *m* - *L* + 1], with *x*\ [*n*] = 0 before the
first sample after reset, so the first input sample (index 0) already gives
output 0:

.. math::

   s[m] = \sum_{k=0}^{L-1} h[k]\, x[2m - k]

Output *m* of a stage therefore depends on channel samples up to
2\ *m* (HB1), 4\ *m* (HB2), 8\ *m* (HB3) and 16\ *m* (HB4).

Coefficients
~~~~~~~~~~~~

The taps were designed as minimax halfbands over each stage's alias band
(Lawson's iteratively reweighted least squares) and then quantized.
HB1 to HB3 multiply by adding shifted copies of the operand, one for each
canonical signed digit of the tap, so their taps are limited to 4 (HB1, HB3)
or 5 (HB2) digits. Among the taps within 64 of the rounded values that meet
that limit, the set with the best worst-case attenuation over the alias band
is taken. HB4 has a full multiplier and its taps are simply rounded.
``design_coefficients`` in the model reproduces every table. Taps not listed
are 0 (every even offset from the centre tap), and each filter is symmetric.

=====  ======  ============================================================================
stage  taps    h[0], h[2], ... up to the tap before the centre, then the centre tap
=====  ======  ============================================================================
HB1    15      -470, 2656, -9440, 40000; h[7] = 65536
HB2    11      1506, -8033, 39360; h[5] = 65536
HB3    11      1304, -7679, 39168; h[5] = 65536
HB4    39      -112, 257, -531, 975, -1661, 2703, -4326, 7101, -13129, 41456; h[19] = 65536
=====  ======  ============================================================================

Alias rejection
~~~~~~~~~~~~~~~

The band that matters for each stage is the band that folds onto the wanted
signal at the stage's output. For HB1 that is the whole 80 MHz segment 160 MHz
away. From HB2 on, it is the band that folds onto the legacy occupancy
(+-8.125 MHz) of the stage's own subchannels, because what folds into the
guard bands between legacy occupancies stays outside every legacy band to the
end. The table gives the worst attenuation of the quantized taps over that
band, as ``alias_rejection`` in the model computes it. HB2 and HB3 are
measured as the complex filters that they implement, for both rotations.

=====  ============  =====================================  ==============
stage  input rate    alias band, distance from the centre   rejection
=====  ============  =====================================  ==============
HB1    320 Msps      120 .. 160 MHz                          69.5 dB
HB2    160 Msps      61.875 .. 78.125 MHz, after rotation    61.3 dB
HB3    80 Msps       31.875 .. 40 MHz, after rotation        66.9 dB
HB4    40 Msps       11.875 .. 20 MHz                        65.4 dB
=====  ============  =====================================  ==============

HB4's band is the legacy occupancy of the paired subchannel, which HB3 cannot
remove. Over the whole folding band of HB2 and HB3 (fs/8 from the rotated
centre up to fs/2) the rejection is 46.2 dB and 41.3 dB, because the 11-tap
filters spend their ripple where only guard bands fold. The stated lengths of
15, 11, 11 and 39 taps all reach 60 dB over the bands that matter. Through the
whole chain, a tone anywhere in the legacy band of one subchannel appears at
least 62 dB down in each other subchannel of the segment.

HB1
~~~

HB1 takes the mixer output at 320 Msps and gives the segment at 160 Msps as
bits [29:16] of the exact sum plus 2\ :sup:`15`. Its tap magnitudes add up to
170,668 (1.302), so with the mixer output within 2895 the result stays within
-7539 .. 7539 output LSBs. HB1 cannot overflow and has no saturation.

HB2 and HB3
~~~~~~~~~~~

Each of these stages splits its input into two halves of half the bandwidth.
The half below the centre is rotated up by fs/8 (the plus rotation, sign
*s* = +1) and the half above is rotated down (minus, *s* = -1), each followed
by the stage's halfband:

.. math::

   s_s[m] = \sum_{k} h[k]\; e^{\,j s \pi (2m - k)/4}\; x[2m - k]
          = (j s)^m \sum_{k} g_s[k]\, x[2m - k],
   \qquad g_s[k] = h[k]\, e^{-j s \pi k / 4}

The rotation phase counts from the stage's first input sample after reset.
The hardware uses the right-hand form. Every even tap becomes
*h*\ [*k*] (-*js*)\ :sup:`k/2` exactly, and the centre tap *k* = 5 becomes
46336 (-1 + *js*), where 46336 is 2\ :sup:`16` / sqrt(2) = 46341.0 taken to
five signed digits. The taps of HB2 and HB3 were quantized with this centre
tap in place, and the rejection figures include it.
Both rotations then share one delay line and every product, and the output
turn (*js*)\ :sup:`m` is a swap and negation of I and Q. The exact complex sum
is turned, then rounded with ``r`` = 17 and saturated to 14 bits:

.. math::

   y_s[m] = \mathrm{sat}_{14}\big((\mathrm{Re},\mathrm{Im}\;\; (j s)^m\, S_s[m] + 2^{16}) \gg 17\big)

HB2 has one delay line. HB3 has two, one for each half, and one datapath that
takes the lower half in the first cycle and the upper half in the second.

===  =============  ===============================  ========================  =====================
*k*  frequency      HB2 output (segment half)         HB3 input and rotation    HB4 context
===  =============  ===============================  ========================  =====================
0    -30 MHz        lower half, plus (-20 MHz)        lower half, plus          0
1    -10 MHz        lower half, plus (-20 MHz)        lower half, minus         1
2    +10 MHz        upper half, minus (+20 MHz)       upper half, plus          2
3    +30 MHz        upper half, minus (+20 MHz)       upper half, minus         3
===  =============  ===============================  ========================  =====================

The frequency column is the centre of subchannel *k* relative to the segment
centre, -30 + 20\ *k* MHz. Subchannel *g* of the channel is 4\ *p* + *k* and
lies at -150 + 20\ *g* MHz.

HB4
~~~

HB4 takes each of the four 40 Msps HB3 outputs to 20 Msps and gives the
12-bit subchannel sample, ``sat12((s + 2^17) >>> 18)``, where *s* is the
exact sum over the 39 taps. Its implementation is described in `HB4 engine`_.

Schedule
--------

A sample of the channel arrives at most every 3 cycles, and every stage reacts
to its own input's valid, so any slower or irregular arrival gives the same
output values and the same latency. The times below are cycles after the
``in_valid`` of channel sample *n* (counted from 0 after reset) and hold for
any arrival pattern that keeps 3 cycles between samples.

=========  ====================================  ==========================================================
cycle      unit                                  work
=========  ====================================  ==========================================================
1, 2       NCO mixer                             two multiply stages; mixer output valid in cycle 3
3          HB1, when *n* is even                 newest sample times h[0] into the multiplier
4 .. 7     HB1                                   operands of the next output: pairs (2, 12), (4, 10),
                                                 (6, 8), then tap 14; result valid in cycle 7
7          HB2, when *n* mod 4 = 0               newest sample into the multiplier
8 .. 13    HB2                                   operands of the next output: centre, taps 2 to 10;
                                                 result valid in cycle 11
11, 12     HB3, when *n* mod 8 = 0               newest sample of the lower, then the upper half
12 .. 23   HB3                                   six operands of the lower half, then six of the upper;
                                                 results valid in cycles 15 (lower) and 16 (upper)
15, 16     HB4                                   takes the lower, then the upper half's samples
17         HB4, when *n* mod 16 = 0              first of four 12-cycle slots (`HB4 engine`_)
=========  ====================================  ==========================================================

In each of HB1 to HB3, the newest sample's product (times h[0]) is added to a
partial sum that the stage's multiplier prepared from the older samples after
the previous output. The partial sums of a stage are started one cycle after
the newest sample of the previous output has been taken and are complete
before the next one arrives at the full rate: HB1 uses its multiplier 5 cycles
of 6, HB2 7 of 12 and HB3 14 of 24. The centre tap of HB1 (2\ :sup:`16`, a
shift) is added with the newest sample. Every partial sum starts from the
stage's rounding term, and the first output after reset has the rounding term
alone as its partial sum.

HB4 engine
----------

The engine serves the four subchannels in turn, and both its delay lines live
in the two SRAM banks. Each HB3 output of a subchannel is an HB4 input
*x*\ [*n*]. The even ones, *x*\ [2\ *e*], are the even branch of the filter
(20 per subchannel), and the odd ones, *x*\ [2\ *o* + 1], form the centre-tap
delay (10 per subchannel). When the four samples *x*\ [2\ *m*] have arrived
(the lower half in one cycle, the upper in the next), the engine runs four
slots of 12 cycles, one per subchannel *k* = 0, 1, 2, 3 in that order. An odd
sample waits in flops until the next round, where it is written together with
the even sample.

=====================  =========================  =================================
sample                 bank                       word
=====================  =========================  =================================
even *e*               *e* mod 2                  16\ *k* + (*e* mod 20) div 2
odd *o*                *o* mod 2                  16\ *k* + 10 + (*o* mod 10) div 2
=====================  =========================  =================================

A word holds I in bits 27:14 and Q in bits 13:0. Word 16\ *k* + 15 is never
used. In the slot of subchannel *k* for input *x*\ [2\ *m*], the banks are
used as follows:

=======  =========================================  =========================================
cycle    bank *m* mod 2                              other bank
=======  =========================================  =========================================
0        write even *e* = *m*                        write odd *o* = *m* - 1
1        read even *e* = *m* - 18 (pair 0)           idle
2 .. 10  read one sample of pair *j* = cycle - 1     read the other sample of pair *j*
11       idle                                        read odd *o* = *m* - 9 (centre)
=======  =========================================  =========================================

Pair *j* of output *m* + 1 is *e* = *m* + 1 - *j* and *e* = *m* - 18 + *j*,
with the tap *h*\ [2\ *j*]. The two always differ in parity, so they sit in
different banks, and pair 0 reads only its older sample because the newer,
*x*\ [2\ *m* + 2], has not arrived yet. The centre sample of output *m* + 1
is *x*\ [2\ *m* - 17], odd sample *m* - 9, with the tap 2\ :sup:`16`. Each
bank sees eleven accesses in a slot. In the first round after reset no odd
sample is written.

Read data is registered before use, because the macro's clock-to-output
leaves too little of the period. The pair is then added, multiplied by its tap
in two stages (a 15 x 18 multiplier split into three 6-bit slices of the tap)
and accumulated, starting from the rounding term 2\ :sup:`17`, into the
subchannel's partial sum for output *m* + 1, which is complete 17 cycles after
the slot starts. In cycle 0 of the slot the engine also forms output *m*: the
partial sum prepared in the previous round plus *h*\ [0] times *x*\ [2\ *m*].
The result is rounded and saturated two cycles later and appears on
``sub_*`` 3 cycles after the start of the slot.

The banks are not cleared. A 5-bit count of even samples written since reset,
which stops at 20, masks every read of a sample that was never written
(*e* < 0 or *o* < 0) to zero. With an input every 3 cycles a round of four
slots takes exactly the 48 cycles between rounds, so the engine is busy 48 of
48 cycles, and with a slower input it waits for the next round.

Subchannel sample stream
------------------------

The stream is output 0 of subchannels 0, 1, 2, 3, then output 1 of
subchannels 0, 1, 2, 3, and so on, with no gaps and no repeats. Output *m*
depends on channel samples 0 to 16\ *m*. Beats are always at least 12 cycles
apart. ``model/frontend.py`` gives the stream as

.. code-block:: python

   import frontend
   beats = frontend.run(i12, q12, nco_step)   # list of (k, i, q), in port order

for the channel samples *i12*, *q12* taken by ``in_valid`` after reset, with a
constant ``nco_step``.

Latency
-------

With *t*\ :sub:`in`\ (*n*) the cycle in which ``in_valid`` is high with
channel sample *n* (counted from 0 after reset) and *t*\ :sub:`sub`\ (*k*, *m*)
the cycle in which ``sub_valid`` is high with output *m* of subchannel *k*,

.. math::

   t_{sub}(k, m) = t_{in}(16 m) + 20 + 12 k

for every arrival pattern that keeps at least 3 cycles between samples. The
front end's latency is 20 cycles, within the 22 allowed. The wait for the
HB4 slot is defined as *t*\ :sub:`sub`\ (*k*, *m*) - *t*\ :sub:`sub`\ (0, *m*),
which is exactly 12\ *k*; subchannel 0 does not wait.

=================================  ======
segment of the latency             cycles
=================================  ======
input register and mixer           3
HB1                                4
HB2                                4
HB3 (lower half)                   4
HB4 capture and slot start         2
HB4 output step                    3
total, subchannel 0                20
=================================  ======

Reset
-----

``rst_n`` clears the NCO phase, every valid and sequencing flop, the delay
lines of HB1 to HB3, the partial sums and the HB4 fill count, and drives
``sub_valid``, ``sub_index``, ``sub_i``, ``sub_q`` and the bank controls to
zero. ``in_valid`` is ignored while ``rst_n`` is low. The first sample after
reset may arrive in the first cycle after ``rst_n`` rises. Stages in flight at
a reset are abandoned, and the stream after a reset is the model's stream for
the samples taken after it.

Verification
------------

``python3 model/frontend.py`` checks that the design procedure reproduces the
typed taps and that every stage reaches 60 dB over its alias band, and exits
non-zero otherwise. ``model/channel.py`` builds a composite channel from
20 Msps subchannel signals for stimulus (``compose``).

The front end was checked bit for bit against the model in a testbench of
``segment_frontend`` with the two SRAM wrappers and their macro models, over
random, full-scale, square-wave and tone inputs in all four segments and with
arbitrary steps, at the full rate and with irregular and long gaps, with
resets in mid-traffic and a sample in the first cycle after reset. These
inputs reach the 12-bit saturation of HB4 but not the 14-bit saturation of
HB2 and HB3, which needs an input built against the taps. That saturation was
checked on the fs/8 stage alone, with full-scale 14-bit inputs.
