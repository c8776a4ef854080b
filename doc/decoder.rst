Legacy signal decoder
=====================

The legacy signal decoder (``lsig_decoder``) decodes the L-SIG of one detected
PPDU at a time and reports its RATE, LENGTH and duration to the busy timers.
It claims a subchannel on that subchannel's ``STF_DETECT``, follows its sample
stream, estimates the carrier offset from the L-STF and the L-LTF, averages
and transforms the two long symbols into a channel estimate, transforms the
L-SIG symbol, corrects its common phase from the pilots, demaps it to soft
bits and runs a K = 7 Viterbi decoder over the 24 SIGNAL bits. It then reports
once and is free for the next claim.

The decoder sits in the top (*Top datapath*). Its three memories are outside
the module: the channel-estimate buffer ``u_ce_ram`` and the symbol buffer
``u_sym_ram`` (64 words of 28 bits, single port) and the survivor memory
``u_survivor`` (64 words of 64 bits, one read and one write port). All have a
read latency of one cycle. The bit-accurate model is ``model/decoder.py``.

Ports
-----

=========================  =====  ==========================================================
port                       dir    function
=========================  =====  ==========================================================
``clk``, ``rst_n``         in     core clock (gated by the top), synchronous reset
``sample_index[15:0]``     in     the top's subchannel sample index
``sub_valid[3:0]``         in     partition *p* beat on bit *p*
``sub_index[7:0]``         in     subchannel *k* of partition *p* on bits 2\ *p* + 1 : 2\ *p*
``sub_i[47:0]``            in     sample of partition *p* on bits 12\ *p* + 11 : 12\ *p*
``sub_q[47:0]``            in     as ``sub_i``
``evt_valid``              in     merged event, one cycle
``evt_subchannel[3:0]``    in     *g* = 4\ *p* + *k*
``evt_kind[3:0]``          in     event kind (*Interface*, Events)
``evt_timestamp[15:0]``    in     event timestamp
``evt_metric[23:0]``       in     not used
``engaged``                out    a subchannel is claimed
``engaged_subchannel``     out    the claimed subchannel, valid while ``engaged``
``result_valid``           out    one cycle; the ``result_*`` fields hold until the next
``result_subchannel``      out    claimed subchannel
``result_status``          out    0 valid, 1 parity, 2 RATE, 3 tail or reserved, 4 no LTF
``result_rate``            out    RATE field, R1 in bit 3 and R4 in bit 0
``result_length``          out    LENGTH field
``result_duration_us``     out    TXTIME in microseconds, 0 unless status 0
``result_remaining_us``    out    duration less the time elapsed, 0 unless status 0
``result_ltf_timestamp``   out    timestamp of the accepted ``LTF_TIMING``, 0 for status 4
``ce_*``, ``sym_*``        both   channel-estimate and symbol buffer ports
``surv_*``                 both   survivor memory ports
=========================  =====  ==========================================================

A word of either 64x28 buffer holds one complex value, the real part in bits
27:14 and the imaginary part in bits 13:0, both two's complement.

Sample stream
-------------

Partition *p* delivers its four subchannels on ``sub_valid[p]`` with
``sub_index[2p+1:2p]`` = *k*, one sample of subchannel *k* per beat, in the
order 0, 1, 2, 3 (*Interface*, Subchannel samples). Subchannel *g* = 4\ *p* +
*k* therefore gives exactly one sample per round of beats, and the decoder
takes the sample of the claimed subchannel from every beat of bit *p* whose
index is *k*. The four partitions run in step, so the beats of one *k* arrive
in the same cycle on all four bits.

The index of a sample is the top's ``sample_index`` read at the beat of
subchannel 0 of partition 0 in the same round. The decoder keeps that value
in a register for the beats of subchannels 1 to 3. ``sample_index`` counts the
subchannel-3 beats and so changes between rounds; read at a subchannel-0 beat,
which comes at least 12 cycles after the last change, it equals the round's
sample index whichever register stage the top counts from. The register
changes only in beat cycles, as the top's clock gate requires.

Claim, delay line and LTF timing
--------------------------------

An ``STF_DETECT`` that finds the decoder free claims its subchannel. The
first sample taken is the next beat of that subchannel, and its index *c* is
kept. Further ``STF_DETECT`` events are ignored until the decoder reports; a
subchannel that gets no decoder is held busy by the top until its own
``DETECT_END``.

Every sample of the claimed subchannel passes a delay line of 12 samples
before it is processed. The partition reports ``LTF_TIMING`` only after its
peak has stood for 8 samples, 135 samples after the first long-symbol sample
*T* (*Partition back end*, LTF timing). The buffers hold exactly the 128
samples of the two long symbols, so without the delay the first of them would
already be overwritten when the event arrives. The delay line is kept in
words 0 to 15 of the survivor memory, written and read at every sample, until
the L-SIG transform starts; the Viterbi decoder needs the memory only after
that.

An ``LTF_TIMING`` of the claimed subchannel is accepted when no other has
been, at least one sample has left the delay line, and both of these hold,
with *S* = *T* - 3 modulo 65,536 and differences taken as 16-bit signed
numbers:

- *S* - (*c* + 49) >= 0, so that the first long symbol lies wholly in the
  derotated samples;
- *S* + 127 - *N* >= 0, where *N* is the index of the latest sample to leave
  the delay line (including one leaving in the event's cycle), so that the
  second long symbol is still in the buffers.

With the partition's fixed delay of 135 samples, *N* is *T* + 123 when the
event arrives, which leaves one sample of margin for the event's path through
the collector. An event that fails the test is ignored, and the decoder keeps
waiting. If no ``LTF_TIMING`` has been accepted when the 400th sample after
the claim arrives (20 us), the decoder reports status 4 and is free.

The decoder works with windows that start 3 samples early, at *S* = *T* - 3,
inside the 32-sample guard interval of the L-LTF and the 16-sample guard of
the L-SIG. A timestamp up to 3 samples late, or up to 13 early, then costs no
intersymbol interference, and the common early start only rotates the phase
of each bin in the estimate and the symbol alike.

Carrier offset and derotation
-----------------------------

Counting the processed samples from 0 at *c*, samples 0 to 47 are written
unchanged into the ce buffer at address *n* mod 64, and samples 16 to 47 each
add *x*\ [*n*] *x*\ \*[*n* - 16] into the lag-16 autocorrelation *C*\ :sub:`16`.
After sample 47 *C*\ :sub:`16` is normalized to 16 bits, its angle is taken
with a CORDIC in vectoring mode, and the coarse increment is that angle
divided by 16, in units of 2\ :sup:`-22` turn per sample. The range is
±625 kHz. The input gain *G* is set from the larger of \|Re *C*\ :sub:`16`\|
and \|Im *C*\ :sub:`16`\|, whose bit length is *b*: *G* = min(max(25 - *b*, 0)
/ 2, 8), rounded down. It brings the derotated samples to about 2\ :sup:`9.5`
RMS whatever the input level. Sample 48 is not used.

From sample 49 every sample is derotated: the 12-bit input is shifted left by
*G* and limited to ±32,767, rotated by the CORDIC by minus the phase, and
halved with rounding and limited to ±4,095 (the CORDIC gain is 1.647). The
phase is 0 at sample 49 and grows by the coarse increment every sample.

The detector must fire early enough that samples 16 to 47 after the claim lie
in the L-STF, that is within 112 samples of its start. The partition detects
about 50 samples after the start.

LTF average and transform
-------------------------

While no window is fixed, every derotated sample *y*\ [*n*] reads
*y*\ [*n* - 64] from ce address *n* mod 64, writes *y*\ [*n*] there, and
writes *y*\ [*n*] + *y*\ [*n* - 64] into the sym buffer at the same address.
When sample *S* + 127 has been written, sym holds the sum of the two long
symbols and ce the second of them, each at address *n* mod 64, and writing
stops. The transform starts two cycles later.

A pair pass first reads both buffers at every address, one address every two
cycles, and accumulates
*C*\ :sub:`64` = Σ *y*\ :sub:`2` (*P* - *y*\ :sub:`2`)\*, where *P* is the
pair sum. Its angle divided by 64 is the fine increment, which is within
±156 kHz of the residual after the coarse correction. The 64-point transform
is radix-2 decimation in frequency. Its stage 0 works in place in sym; stages
1 to 5 read one buffer and write the other (sym to ce, ce to sym, and so on),
so the result ends in ce with bin *k* at address bitrev\ :sub:`6`\ (*k*). The
physical address is used as the time index. The window therefore starts at
address *S* mod 64, which is a cyclic shift that the L-SIG window repeats.

A butterfly on one single-port buffer takes four cycles, two reads and two
writes, so an in-place stage is 32 x 4 = 128 cycles plus 8 to drain. Reading
one buffer while writing the other takes two cycles a butterfly, 64 plus 10.
In place, the upper output is written two cycles after it is formed and the
lower one when the twiddle product returns, in the two write cycles of later
slots; between buffers they are written in alternate cycles. The LTF transform
takes 137 cycles for the pair pass, 136 for stage 0 and 5 x 74 for the rest,
643 cycles from its start.

The transform must end, with its result in ce, before the first L-SIG window
sample is written to sym. That sample, *S* + 144, leaves the delay line 17
samples after *S* + 127. At the line rate a subchannel sample comes every
16 x 1.06 GHz / 320 MHz = 53 cycles, so the 16-sample guard interval of the
L-SIG is 848 cycles and the 17 samples are 901. At the partition's highest
input rate, one sample every 3 cycles, they are 17 x 48 = 816. The ring write
of *S* + 127 and the transform take 37 + 643 = 680 cycles, which leaves 136
cycles at the highest rate. An event accepted at the last moment starts the
transform up to one sample later, which still leaves 88 cycles.

L-SIG
-----

Samples *S* + 144 to *S* + 207 are derotated with the coarse phase plus a
fine phase that starts at 112 times the fine increment for sample *S* + 144
and grows by the fine increment every sample. The 112 samples are the distance
from the centre of the LTF average (*S* + 32) to the start of the window,
so the fine phase is zero at the estimate. The samples are written into sym at
address (*n* - 16) mod 64, which puts sample *S* + 144 + *m* at
(*S* + *m*) mod 64 as in the LTF window. After the last one the L-SIG
transform runs in place in sym: 6 x 136 cycles.

Demapping
---------

With *Y* the symbol and *H* the estimate of a bin, *Z* = *Y* *H*\ \* times the
L-LTF value of that subcarrier (IEEE Std 802.11-2020, 17.3.3, the L-LTF
sequence), which turns *H* into the channel. The pilot sum is
*V* = *Z*\ :sub:`-21` + *Z*\ :sub:`-7` + *Z*\ :sub:`7` - *Z*\ :sub:`21`,
the pilot values of the SIGNAL symbol (17.3.5.10, polarity *p*\ :sub:`0` = 1).
*V* is shifted right by *s*, the smallest shift of at least 2 that fits both
parts into 14 bits, and *E* = \|*V*\ :sub:`n`\|\ :sup:`2`. For each coded bit,
in deinterleaved order (17.3.5.7, BPSK, coded bit *k* on data subcarrier
3 (*k* mod 16) + floor(*k* / 16)), one every four cycles, *Z* is shifted
right by *s* - 2, limited to 14 bits, and the soft value is *u* = Re(*Z*\ :sub:`n` *V*\ :sub:`n`\ \*),
which removes the common phase. It is quantized against the pilot energy:

====================  ===========
6 \|*u*\|             level
====================  ===========
at least 5 *E*        3
at least 3 *E*        2
at least *E*          1
below *E*             0
====================  ===========

The soft value is the level with the sign of *u*, from -3 to 3, positive for a
coded 1. A clean symbol gives \|*u*\| close to *E*, that is level 3.

Viterbi decoder
---------------

The code is rate 1/2, K = 7, generators 133 and 171 octal (17.3.5.6). The 24
trellis steps each take two soft values; the branch metric of an expected bit
*e* and soft value *v* is 3 - *v* for *e* = 1 and 3 + *v* for *e* = 0, so a
step adds 0 to 12. Path metrics are 8 bits and wrap; one metric is smaller
than another when their difference modulo 256 is 128 or more. With at most 12
a step, metrics of a K = 7 code stay within 72 of each other, so the
comparison is exact. State 0 starts at 0 and the others at 64. On a tie the
even predecessor survives.

The demapper writes the soft values into the survivor memory as they come,
two to a word. Eight add-compare-select units (four butterflies) then process
one metric word of eight states a cycle, nine cycles a step, and the word of
soft values for the next step is read in the ninth. The path metrics live in
the survivor memory beside the survivors: a step reads one area of eight words
and writes the other. Its decisions, one bit per state, are written as one
word per step.

================  ==============================================
words             contents
================  ==============================================
0 to 23           decisions of steps 0 to 23, bit *s* for state *s*
24 to 47          soft values of step *w* - 24, the first in bits 2:0,
                  the second in bits 5:3
48 to 55          path metrics, area A (steps read from it when odd)
56 to 63          path metrics, area B
================  ==============================================

After the last step the eight words of the final area are read, and the state
with the smallest metric (the lowest state on a tie) starts the traceback,
three cycles a step. The traceback does not assume the zero tail, so a
nonzero tail is seen.

Result
------

The 24 bits give RATE (bits 0 to 3, R1 first), the reserved bit 4, LENGTH
(bits 5 to 16, LSB first), the even parity bit 17 and the tail (bits 18 to
23) (17.3.4). The status is the first that applies:

======  ==================================================
status  condition
======  ==================================================
1       bits 0 to 17 have odd parity
2       R4 is 0 (no RATE of the table has R4 = 0)
3       the reserved bit or a tail bit is 1
0       otherwise
======  ==================================================

For status 0 the duration is TXTIME (17.4.3):

.. math::

   D = 20 + 4 \left\lceil \frac{16 + 8\,\mathrm{LENGTH} + 6}{N_{DBPS}} \right\rceil
   \ \mu\mathrm{s}

with *N*\ :sub:`DBPS` = 24, 36, 48, 72, 96, 144, 192 and 216 for 6 to
54 Mb/s, taken from R1 to R3. The longest is 5,484 us.

The PPDU starts 192 samples before *T*: the L-STF is 8 us (160 samples) and
the guard interval of the L-LTF 1.6 us (32 samples). With ``sample_index``
*I* read in the cycle in which the traceback ends,

.. math::

   e = (I - T + 192)\ \mathrm{mod}\ 65536, \qquad
   R = \max\left(D - \lfloor e / 20 \rfloor,\ 0\right)

and ``result_remaining_us`` is *R*. One index step is 50 ns, twenty make a
microsecond. Rounding *e* down makes *R* at most 1 us long. One restoring
divider of 16 steps divides *e* by 20 and then the symbol count's numerator by
*N*\ :sub:`DBPS`.

``result_valid`` is high for one cycle, and ``engaged`` falls in the next. A
status of 1 to 4 reports zero duration and remaining time; status 4 also
reports zero RATE, LENGTH and timestamp.

Decode timeline
---------------

Cycles after the cycle in which the named sample leaves the delay line, with
the SRAM and register-file latency of one cycle.

LTF, from sample *S* + 127:

======  =========================================================
cycle   step
======  =========================================================
0       sample leaves the delay line
1       phase advanced
3       CORDIC rotation starts
33-35   ce read, ce write, sym write (last ring write)
37      LTF pair pass starts (64 reads, one every two cycles)
174     *C*\ :sub:`64` complete; normalization and CORDIC vectoring
213     fine increment ready
309     stage 0 done (in place)
383     stage 1 done; stages 2 to 5 every 74 cycles
680     estimate complete in ce
816     sample *S* + 144 at the highest input rate (901 at the line rate)
======  =========================================================

L-SIG, from sample *S* + 207:

======  =========================================================
cycle   step
======  =========================================================
0       last L-SIG sample leaves the delay line
33      last sym write
34      L-SIG transform starts
170     stage 0 done; stages 1 to 5 every 136 cycles
851     transform done; pilot reads, one every two cycles
873     pilot sum scaled (*s* = 4; one more cycle for each further place)
879     pilot energy *E* ready
900     first soft value
1088    48th soft value; Viterbi starts at 1090
1310    24 trellis steps done (9 cycles each, plus 4)
1324    best final state known
1397    traceback done; division of the elapsed time starts
1414    elapsed time known; division of the symbol count starts
1431    symbol count known
1434    ``result_valid``
======  =========================================================

Sample *S* + 207 = *T* + 204 leaves the delay line when sample *T* + 216
arrives, nine samples (477 cycles at the line rate) after the last L-SIG
sample *T* + 207. The report therefore comes about 1,900 cycles (1.8 us) after
the end of the L-SIG. The decoder is engaged from the claim to that point,
about 22 us after the start of a PPDU that is detected 50 samples into its
L-STF.

Fixed-point widths
------------------

=================================  =====================  =========================
quantity                           width                  rounding, limit
=================================  =====================  =========================
input sample                       12 + 12 signed
*C*\ :sub:`16` accumulator         30 + 30 signed         exact
*C*\ :sub:`64` accumulator         34 + 34 signed         exact
CORDIC input (normalized)          16 + 16, 18 inside     floor of the shift
angle                              16 bits of a turn      wraps
phase, increments                  22 bits of a turn      wraps; top 16 bits rotate
gain-shifted input                 16 + 16                limited to ±32,767
derotated sample *y*               13 + 13 in a 14 field  (x + 1) >> 1, ±4,095
pair sum, transform data           14 + 14                no overflow from *y*
butterfly top                      14 + 14                (a + b + 1) >> 1
butterfly difference               14 + 14                (a - b + 1) >> 1, limited
twiddle                            14 + 14, 1.0 = 4,096   rounded
twiddle product                    14 + 14                (p + 2,048) >> 12, limited
multiplier                         14 x 14 complex        29-bit products, exact
*Z* = *Y* *H*\ \*                  29 + 29                exact
pilot sum *V*                      30 + 30                exact; >> *s* to 14
*Z*\ :sub:`n`                      14 + 14                >> (*s* - 2), limited
soft product *u*, energy *E*       29 signed, 28          exact
soft value                         3 signed, -3 to 3
path metric                        8                      modulo 256
=================================  =====================  =========================

The transform halves at every stage, so its outputs never exceed the largest
input magnitude and no stage overflows for inputs from the derotator. One
complex multiplier serves the autocorrelation, the pair pass, the twiddles
and the demapping, which never overlap. It has two real 14 x 14 multipliers.
Each sums the radix-4 Booth partial products of the low byte of its second
operand and those of the rest separately, and adds the two halves in the next
cycle. The real part's products are formed in one cycle and the imaginary
part's in the next, so the multiplier takes a new product at most every
second cycle, and both parts are valid five cycles after the operands. In the
same way one 34-bit register pair holds *C*\ :sub:`16`, then
*C*\ :sub:`64` and then the pilot sum, and normalizes the first two in place
for the CORDIC.

Memory use
----------

==================  =================================  ==================================
phase               ce (channel estimate)              sym (symbol)
==================  =================================  ==================================
samples 0 to 47     raw samples at *n* mod 64          unused
ring (from 49)      *y*\ [*n*] at *n* mod 64           *y*\ [*n*] + *y*\ [*n* - 64]
LTF transform       read, then stages 1, 3, 5 write    stage 0 in place, stages 2, 4 write
L-SIG               estimate, bin *k* at bitrev(*k*)   samples, then the in-place transform
demapping           read                               read
==================  =================================  ==================================

Several steps take read data straight from a memory's output a few cycles
after the read, because every memory holds its read data until its next read
and nothing else reads that memory in between. The demapper's *Y* and *H*,
the pair pass's *y*\ :sub:`2`, the lag-16 sample of the L-STF, the sample
leaving the delay line and the traceback word are taken this way.

Test cases
----------

``model/gen_top_cases.py`` writes the decode cases of the top testbench into
``tests/cases/top`` (``python3 model/gen_top_cases.py``, about 10 s). Each
case is built with ``channel.compose`` from legacy PPDUs of
``model/waveform.py`` at -30 dBFS per subchannel unless stated, with
-50 dBFS of noise over the 320 MHz channel, and is run through the models of
the partition (``frontend``, ``segment``), a model of the busy timers that
drives ``floor_hold``, and ``decoder``. The first 360 samples (18 us) are
noise, so that the partitions settle.

========================  ================================================================
case                      content and expected reports
========================  ================================================================
``decode_rates_a``        6 Mb/s LENGTH 1 at 0 Hz on 3; 54 Mb/s 100 at +250 kHz on 12
``decode_rates_b``        12 Mb/s 20 at +50 kHz on 6; 36 Mb/s 60 at -250 kHz, -45 dBFS, on 1
``decode_rates_c``        24 Mb/s 40 at -50 kHz on 9; 9 Mb/s 10 at 0 Hz, -20 dBFS, on 14
``decode_rates_d``        18 Mb/s 30 at +250 kHz on 4; 48 Mb/s 80 at -50 kHz on 11
``decode_wide``           one PPDU on all 16 subchannels (-40 dBFS each); one report, the
                          other subchannels share its timestamp
``decode_overlap``        PPDUs on 2 and, 3 us later, on 9; only 2 is decoded, 9 is held
                          by its ``DETECT_END``
``decode_weak_overlap``   a 40 MHz PPDU decoded on 8 and shared by 9; 3 us later a preamble
                          at -52 dBFS on 14, below the ED level, held by its
                          ``DETECT_END``
``decode_errors_a``       parity error (status 1); RATE field 1100 (status 2)
``decode_errors_b``       tail 100101 (status 3); an L-STF alone (status 4)
``workload``              all 16 subchannels, three back-to-back 24 us PPDUs each,
                          staggered by 27 samples; four reports
========================  ================================================================

``NAME.samples`` holds one 320 Msps input sample per line in hex, I in bits
23:12 and Q in bits 11:0, after a first comment line; it loads with
``$readmemh``. ``NAME.expect`` has one record per line, fields separated by
spaces, and a first line starting with ``#``:

=====================================================  ===========================================
record                                                 meaning
=====================================================  ===========================================
``case NAME``                                          name
``samples N``                                          number of input samples
``nco_step P VALUE``                                   NCO_STEP of partition *P* (decimal)
``lsig MASK STATUS RATE LENGTH DURATION LOW HIGH TS``  an L-SIG report, in order; the subchannel is
                                                       one whose bit is set in MASK; remaining time
                                                       from LOW to HIGH; all others exact
``pilot_shift S``                                      the pilot-sum shift *s* of the L-SIG report
                                                       before it, which sets its decode timeline;
                                                       absent after a time-out
``event G KIND TIMESTAMP METRIC``                      a partition event, in order of its sample
=====================================================  ===========================================

The timestamps assume that the first line of the file is the first
``in_valid`` after the functional reset, with NCO_STEP written as listed and
every other register at its reset value. The remaining time is the model's
value ±1 us: the model takes the traceback to end 26 samples after the last
L-SIG sample leaves the delay line, which holds at 53 cycles a sample. No
case has a detection within three samples of a decoder release, where the
claim could go either way.

Verification
------------

A testbench of the decoder alone, outside the repository, feeds it the
subchannel streams and events of the models with the buffers and register
file behind it and compares every report with ``model/decoder.py``, together
with the coarse and fine angles, *C*\ :sub:`64`, and all 48 soft values. It
passes on all the cases above and on direct cases at every RATE, at 0,
±50 and ±250 kHz, 13 to 37 dB SNR, -45 to -3 dBFS, an ``LTF_TIMING`` one
to three samples late (one is accepted, two and three time out), a timestamp
one sample early or late, and at 48 and 53 cycles a sample. The model alone
decodes every RATE at these offsets down to 3 dB SNR.
