Partition back end
==================

The back end of ``cca_segment`` takes the subchannel sample stream of the
front end (``sub_valid``, ``sub_index``, ``sub_i``, ``sub_q``) and turns it
into events. Each subchannel sample is quantized to 4 bits against the
subchannel's noise floor and kept in the sample history (128x64 SRAM). A
correlator compares the latest 64 quantized samples with quantized copies of
the L-STF period and the L-LTF long symbol, the metric store (256x64 SRAM)
keeps the last 64 results and powers of every subchannel, and the detector
compares them with thresholds derived from a minimum-statistics noise floor.
Events leave on ``evt_valid`` and ``evt_data`` in the format of *Interface*,
Events. The register block, the BIST hookup and the assembly of the partition
belong to the back end as well.

The four subchannels share one datapath. Every unit works on one subchannel
sample at a time and keeps a separate state record for each subchannel *k*.
Nothing in the back end stalls. A sample's work follows its ``sub_valid`` at
fixed offsets, so consecutive ``sub_valid`` beats must be at least 12 cycles
apart, which the front end's HB4 engine guarantees.

All arithmetic below is on integers. Shifts of signed values are arithmetic.
``lg`` and the magnitude are defined in `Arithmetic`_.

Sample index
------------

The sample index *n* is a 16-bit counter that starts at 0 after reset and
advances after every sample of subchannel 3, so the four samples of one round
share an index. It is the timestamp base of every event (*Interface*, Events).
The history is *full* once the counter has reached 64 since the last reset; a
sample is full when the history was full at its ``sub_valid``. Until then,
values read from the two SRAMs are replaced by zero, because the SRAMs are not
cleared by reset or by BIST.

Quantizer
---------

A sample (*i*, *q*) of subchannel *k* is quantized with the shift *s* that the
subchannel's floor *F* gives at the sample's ``sub_valid``:

.. math::

   s = \min(\max(\lfloor (F - 120) / 32 \rfloor, 0), 11)

   x = \operatorname{clamp}(\lfloor (v + 2^{s-1}) / 2^{s} \rfloor, -7, 7)
   \quad (\text{no rounding term when } s = 0)

for *v* = *i* and *v* = *q*, giving *x*\ :sub:`i` and *x*\ :sub:`q`. The
floor is kept in ``lg`` units of the 64-sample window power, so the shift puts
the noise at about 1.4 to 2 LSB r.m.s. per component, and a strong signal saturates, which the
correlator tolerates. The sample power *p* = *i*\ :sup:`2` + *q*\ :sup:`2`
(24 bits) and the quantized power *p*\ :sub:`q` = *x*\ :sub:`i`\ :sup:`2` +
*x*\ :sub:`q`\ :sup:`2` (7 bits) are formed at the same time.

Sample history
--------------

The 128x64 history holds 32 words for each subchannel, 8 quantized samples a
word. Word *w* of subchannel *k* is at address 32\ *k* + (*w* mod 32) and
holds samples 8\ *w* to 8\ *w* + 7, sample *j* in bits 8\ *j* + 3 to 8\ *j*
(*x*\ :sub:`i`) and 8\ *j* + 7 to 8\ *j* + 4 (*x*\ :sub:`q`). The word being
filled is kept in a 64-bit register for each subchannel and written when its
last sample (*n* mod 8 = 7) arrives, so the history takes one write every 8
samples of a subchannel.

The correlator needs samples *n* - 63 to *n*. They lie in window words
0 to 8, word *j* being word (*n* - 63) div 8 + *j*; word 8 exists only when
*n* mod 8 is not 7. The newest word is the fill register (word 8, or word 7
when *n* mod 8 = 7), and the others come from the SRAM. The correlator takes
the words in the order 7, 6, 7, 6, 5, 4, 3, 2, 1, 0, reading each from the
SRAM unless it is the fill register, so a sample reads the history 10 times,
or 8 times when *n* mod 8 = 7. Words 7 and 6 are read twice because the STF
and the last LTF quarter use the same samples.

Correlator
----------

The references are one period of the L-STF and one long symbol of the L-LTF
(IEEE Std 802.11-2020, 17.3.3 PLCP preamble), scaled so that the largest
component is 3 and rounded to the nearest integer, which costs 0.14 dB of
correlation gain against the exact sequences:

.. math::

   C_{S}(n) = \sum_{t=0}^{15} x(n - 15 + t)\, \overline{r_{S}(t)}

   C_{L,j}(n) = \sum_{t=0}^{15} x(n - 63 + 16 j + t)\, \overline{r_{L}(16 j + t)},
   \quad j = 0 \ldots 3

with *x* = *x*\ :sub:`i` + j\ *x*\ :sub:`q` of the same subchannel. The
magnitudes are

.. math::

   M(n) = |C_{S}(n)| \qquad L(n) = \sum_{j=0}^{3} |C_{L,j}(n)|

M is 10 bits and L 12 bits. Combining the four 16-sample quarters of the
LTF by magnitude keeps the loss from a carrier offset small: at 280 kHz the
phase turns by 81 degrees over 16 samples and each quarter loses 0.73 dB,
while a coherent 64-sample sum would lose about 14 dB at 260 kHz. The STF
correlation is 16 samples long and loses the same 0.73 dB.

Reference taps, in-phase and quadrature (*r*\ :sub:`L`\ (16\ *j* + *t*) is
in column LTF q\ *j*):

====  ========  ========  ========  ========  ========
tap   STF       LTF q0    LTF q1    LTF q2    LTF q3
====  ========  ========  ========  ========  ========
0     1, 1      3, 0      1, -1     -3, 0     1, 1
1     -3, 0     0, -2     1, 2      0, -2     2, 0
2     0, -2     1, -2     -1, 1     2, -2     0, -3
3     3, 0      2, 2      -2, 1     -2, -2    1, 0
4     2, 0      0, 1      2, 2      0, -1     0, 1
5     3, 0      1, -2     1, 0      1, 1      -3, 1
6     0, -2     -2, -1    -1, 2     -2, 0     0, 2
7     -3, 0     -1, -2    -1, 0     -2, 0     1, 0
8     1, 1      2, 0      -1, -3    -1, 3     2, 0
9     0, -3     1, 0      -2, 0     -1, 0     -1, 2
10    -2, 0     0, -2     -2, 0     -1, -2    -2, 1
11    0, 3      -3, -1    1, -1     1, 0      1, 2
12    0, 2      0, -1     0, 1      2, -2     0, -1
13    0, 3      1, 0      -2, 2     -2, -1    2, -2
14    -2, 0     0, 3      2, 2      -1, -1    1, 2
15    0, -3     2, 0      0, 2      1, -2     0, 2
====  ========  ========  ========  ========  ========

The correlator evaluates ``CORR_TAPS`` complex taps a cycle (parameter of
``cca_segment``, 8 to 16, default 8). Each word of the stream above is
registered as it leaves the SRAM, because the macro's clock-to-output leaves
too little of the cycle, and then aligned: aligned word *j* holds window
samples 8\ *j* to 8\ *j* + 7, which start (*n* + 1) mod 8 samples into
window word *j* and end in word *j* + 1. A 16-tap group (STF, LTF quarter 3, 2, 1, 0, in that order) takes
two tap cycles, one for each of its two aligned words. The first cycle, with
the newer aligned word, takes group taps ``CORR_TAPS`` to 15; the second, with
both aligned words, takes taps 0 to ``CORR_TAPS`` - 1. At 16 taps the first
cycle is empty, so the taps per cycle change the size and not the schedule.
Each tap multiplies a 4-bit sample by a 3-bit reference into a 6-bit product,
and an adder tree sums a cycle's taps. The second cycle of a group adds the
first cycle's sum, giving the group's complex correlation (11 bits each part),
whose magnitude goes to M or is added into L.

The tap datapath (word and aligned-word registers, products, tree, group
sums and magnitudes) runs on a gated clock that is enabled only while a
sample is in it. The gate is transparent while ``test_mode`` is high.

Metric store
------------

The 256x64 metric store keeps a 64-sample ring for each subchannel. Word
64\ *k* + (*m* mod 64) holds sample *m* of subchannel *k*:

=======  ========  ============================================================
bits     field     content
=======  ========  ============================================================
9:0      M         STF correlation magnitude
21:10    L         LTF correlation magnitude
45:22    p         sample power
52:46    pq        quantized sample power
55:53    run       preamble run count (`Preamble detection`_)
63:56    \-        zero
=======  ========  ============================================================

Sample *n* reads the words of samples *n* - 64, *n* - 48, *n* - 32 and
*n* - 16 and writes its own word over the first of them once its LTF sum is
known. Read values are zero until the sample is full.

From them the store forms, for each sample:

* the window power *W*\ (*n*), the sum of *p* over samples *n* - 63 to *n*
  (30 bits), kept as a running sum that adds *p*\ (*n*) and subtracts
  *p*\ (*n* - 64);
* the quantized window power *W*\ :sub:`q`\ (*n*), the same sum of
  *p*\ :sub:`q` (13 bits);
* the periodic STF sum *S*\ (*n*) = *M*\ (*n*) + *M*\ (*n* - 16) +
  *M*\ (*n* - 32) + *M*\ (*n* - 48) (12 bits);
* the LTF peak pair *a* = *L*\ (*n*) and *b* = *L*\ (*n* - 64), with
  *P* = *a* + *b* (13 bits) and *lo* = min(*a*, *b*).

The STF repeats every 16 samples, so a matched L-STF gives a peak of *M* once
a period, at the same phase, and *S* adds four of them. The two long symbols
of the L-LTF are 64 samples apart, so *P* peaks at the last sample of the
second long symbol.

Arithmetic
----------

.. math::

   \operatorname{lg}(v) = 16 e + \lfloor 16 v / 2^{e} \rfloor - 16,
   \quad e = \lfloor \log_2 v \rfloor \qquad \operatorname{lg}(0) = 0

is 16 log\ :sub:`2` *v* with a linear 4-bit mantissa: one unit is 1/16 of an
octave, 0.188 dB of power for a power and 0.376 dB for a magnitude. All
thresholds below are in these units.

The magnitude of a complex value *c* is *u* + floor(*v* / 4) +
floor(*v* / 8), where *u* = max(\|Re *c*\|, \|Im *c*\|) and
*v* = min(\|Re *c*\|, \|Im *c*\|). It lies within -2.8% and +6.8% of the
true magnitude, less the truncation.

Level names used below, for sample *n* of subchannel *k*:

=================  ==============================================================
name               value
=================  ==============================================================
*λ*                lg(*W*\ (*n*)), the block power of a full 64-sample block
*λ*\ :sub:`q`      lg(*W*\ :sub:`q`\ (*n*))
*F*                the subchannel's floor, before this sample's update
*D*                the level stored at the subchannel's last STF_DETECT
=================  ==============================================================

Noise floor
-----------

The floor is a minimum-statistics estimate of the block power. A block is the
64-sample window, and the floor is updated at every *evaluation*: a full
sample with *n* mod 16 = 15, every 0.8 us at the line rate. At an evaluation:

* if *λ* < *F*, the floor falls to *λ*;
* otherwise, if the subchannel was not held during the evaluation's step, or
  the hold count before this evaluation is at least ``HOLD_LIMIT``, the floor
  rises to min(*F* + ``FLOOR_RISE``, *λ*);
* otherwise it stays.

The step of an evaluation is its own sample and the samples of the
subchannel since the previous evaluation (all samples since reset for the
first one). The subchannel is held during a step if, at any of these
samples, it was detecting before the sample (between an STF_DETECT and its
DETECT_END) or ``floor_hold[k]`` was high. The hold count counts consecutive held evaluations (13 bits,
saturating) and returns to zero at an evaluation that was not held. The reset
value of ``HOLD_LIMIT``, 7,500 evaluations, is 6.0 ms at the line rate, longer
than the longest legacy PPDU (5.484 ms), so a subchannel that stays busy
cannot freeze its floor for ever.

The floor is reset to 511, the top of its range, so the first evaluation
(sample index 79, 4 us after reset at the line rate) pulls it down to the
noise. With ``FLOOR_RISE`` = 2 a rise follows at 0.375 dB an evaluation, for
example 10 dB in 21 us. ``floor_hold[k]`` is registered at the port, and a
sample of subchannel *k* takes the value that was on the port in the cycle
before its ``sub_valid``.

Detection
---------

Detection is suppressed until the partition has *settled*: a sample may start
a detection or an energy state only if, at its ``sub_valid``, the number of
evaluations of subchannel 3 since reset has reached ``SETTLE``. With the reset
value 16 that is sample index 320 or later, 16 us after reset at the line
rate. It applies after a reset and after BIST, which resets the functional
logic. A subchannel whose bit in ``SUB_ENABLE`` is 0 never starts a detection
or an energy state. Detections and energy states that are under way always
end normally.

Each sample is taken through the steps below in this order, with the state of
the subchannel as left by its previous sample.

Preamble detection
~~~~~~~~~~~~~~~~~~

The preamble condition holds at sample *n* when

.. math::

   2 \operatorname{lg}(S(n)) \ge \lambda_q + \mathrm{STF\_NORM}
   \quad\text{and}\quad \lambda \ge F + \mathrm{PD\_OFFSET}

The first term compares the STF sum with the power of the same quantized
samples, so it is independent of the signal's level and holds only for
something that repeats the L-STF period. The second keeps noise alone from
raising it. The run count of the sample is min(run(*n* - 16) + 1, 7) when the
condition holds and 0 otherwise, with run(*n* - 16) read from the metric
store: it counts consecutive STF periods, at the same phase, in which the
condition held.

STF_DETECT is reported at sample *n* when the subchannel is not detecting,
``PD_ENABLE`` is 1, the subchannel may start, the condition holds and the run
count is at least ``STF_RUN``. The subchannel then starts detecting and
searching for the LTF, *D* becomes *λ*, and the search state is cleared. The
event's timestamp is *n* and its metric floor(*W*\ (*n*) / 64), the mean
sample power of the block.

LTF timing
~~~~~~~~~~

While searching, each sample (from the one after STF_DETECT) updates the
search state: the peak *L*\ :sub:`max`, the largest *a* seen in this search;
the best pair *B*, its index *n*\ :sub:`B`, its age and a flag *have*; and a
sample count. A sample is a candidate when

.. math::

   5\, lo \ge 4\, L_{max} \quad\text{and}\quad
   2 \operatorname{lg}(lo) \ge \lambda_q + \mathrm{LTF\_NORM}

with *L*\ :sub:`max` already including this sample's *a*. The first term
requires both correlations of the pair to be near the largest seen, which
rejects the pair at the first long symbol (its partner is the 32-sample guard
interval, half a symbol) and the cyclic sidelobes that precede the peak. The
second rejects pairs near the level of noise or of an uncorrelated signal.

If the count is below ``LTF_WINDOW``, the sample is a candidate and
*P* > *B*, then *B* = *P*, *n*\ :sub:`B` = *n*, the age is 0 and *have* is
set. Otherwise the age grows by one while *have* is set. When *have* is set
and the age reaches 8, LTF_TIMING is reported with timestamp
*n*\ :sub:`B` - 127 (the first sample of the first long symbol, modulo
65,536) and metric *B*, and the search ends. When *have* is clear and the
count has reached ``LTF_WINDOW``, the search ends without an event. The count
then grows by one. A detection reports at most one LTF_TIMING, always 135
samples after its timestamp.

Energy
~~~~~~

At an evaluation, with the ED level *E* = *F* + ``ED_OFFSET``:

* ENERGY_START when the subchannel is not in energy, ``ED_ENABLE`` is 1, the
  subchannel may start and *λ* ≥ *E*;
* ENERGY_END when it is in energy and *λ* + ``ED_HYST`` < *E*.

Both have timestamp *n* and metric floor(*W*\ (*n*) / 64).

Detect end
~~~~~~~~~~

At an evaluation of a subchannel that was detecting before this sample,
DETECT_END is reported when

.. math::

   \lambda < \max(D - \mathrm{END\_DROP},\; F + \mathrm{END\_MARGIN})

with timestamp *n* and metric floor(*W*\ (*n*) / 64). With the reset values
the end level is 12 dB below the power at detection, but never less than
2.25 dB above the floor. Detecting and searching both end. A PPDU body keeps
its subchannel detecting, and the top's cap of 5.484 ms limits a hold that
never ends. The hold count then lets the floor rise after 6 ms, which also
raises the end level, so a detection always ends.

Floor update
~~~~~~~~~~~~

The floor update of `Noise floor`_ is the last step of an evaluation and uses
the levels computed with the floor before it.

Performance
~~~~~~~~~~~

With the reset values the model detects a legacy preamble from about 0 dB SNR
and gives the exact LTF timing from about 6 dB SNR, at carrier offsets up to
±250 kHz. Noise alone gives no event. Below about 6 dB the LTF_TIMING can be
64 samples early or missing. ED asserts at about 20 dB above the floor.

Events
------

The events of one sample are reported in ascending order of kind, one a
cycle. A sample can give at most three events (LTF_TIMING, ENERGY_START or
ENERGY_END, DETECT_END; or STF_DETECT and an energy event), and they leave
within 3 cycles, while the next sample comes at least 12 cycles later. The
event queue therefore holds the events of one sample and cannot overflow.
Every event also advances the counter of its kind (`Registers and
configuration bus`_).

=================  ===================  ==================================
kind               timestamp            metric
=================  ===================  ==================================
1 STF_DETECT       *n*                  floor(*W*\ (*n*) / 64)
2 LTF_TIMING       *n*\ :sub:`B` - 127  *B* (13 bits)
3 ENERGY_START     *n*                  floor(*W*\ (*n*) / 64)
4 ENERGY_END       *n*                  floor(*W*\ (*n*) / 64)
5 DETECT_END       *n*                  floor(*W*\ (*n*) / 64)
=================  ===================  ==================================

The sample that causes an event, its *decision sample*, has index equal to the
timestamp, except for LTF_TIMING, whose decision sample is the timestamp plus
135 (modulo 65,536).

Schedule
--------

Offsets are cycles after the ``sub_valid`` of the sample (offset 0). The
table gives the cycles in which each shared resource serves one sample.

===========================  ==========================================
resource                     offsets
===========================  ==========================================
quantizer and power          0 to 3
history                      1 to 10 reads (words 7, 6, 7, 6, 5 to 0;
                             offsets 1 and 3 idle when *n* mod 8 = 7),
                             11 write (*n* mod 8 = 7 only)
correlator tap cycles        4, 5 STF; 6, 7 LTF q3; 8, 9 q2; 10, 11 q1;
                             12, 13 q0
tree, group sums and         5 to 18
magnitudes
metric store                 9 to 12 reads (*n* - 64, - 48, - 32, - 16),
                             20 write (*n*)
window powers                12 to 13
levels and thresholds        14 to 18
LTF pair and candidate test  19 to 20
detection and state update   21
event output                 22, 23, 24 (first, second, third event)
===========================  ==========================================

Each SRAM and each register stage serves a sample within 12 consecutive
offsets (a stage of the tap pipeline serves the ten tap cycles in ten
consecutive offsets), so samples 12 cycles apart never collide. The history is busy 9 or 10 cycles of 12
(8 reads and the write when *n* mod 8 = 7, otherwise 10 reads), the
correlator 10 at every tap count and the metric store 5.

Latency
-------

The back end's latency from ``sub_valid`` to ``evt_valid`` is 22 cycles for
the first event of a decision sample and 23 and 24 for the second and third.
There is no wait for a slot: a sample starts at its ``sub_valid``.

The partition's latency of an event is measured at the ports as

.. math::

   T = (t_{evt} - t_{sub}(k, m)) + (t_{sub}(0, m) - t_{in}(16 m))

where *m* is the event's decision sample, *t*\ :sub:`evt` the cycle of its
``evt_valid``, *t*\ :sub:`sub`\ (*k*, *m*) the cycle of the ``sub_valid``
beat of subchannel *k* for sample *m*, and *t*\ :sub:`in`\ (16\ *m*) the
cycle of the ``in_valid`` beat of input sample 16\ *m* since reset, the last
input that sample *m* depends on (*Partition front end*). The first term is
the back end's part, the second the front end's for subchannel 0, which does
not wait for a slot in the HB4 engine. The difference
*t*\ :sub:`sub`\ (*k*, *m*) - *t*\ :sub:`sub`\ (0, *m*) is the slot wait of
subchannel *k*, and it is left out. *T* must be at most 48 cycles: 22 for
the front end and 26 for the back end. The front end's part is 20 cycles for
any input timing that keeps 3 cycles between samples, so *T* is 42, 43 or 44
cycles for the first, second and third event of a decision sample.

Registers and configuration bus
-------------------------------

The register block decodes the partition register bus of *Interface* and
holds the registers of *Interface*, Partition registers. A request is
registered at the end of its cycle. A write updates the register at the end of
the next cycle. A read selects the register in the next cycle and returns it
with ``cfg_rvalid`` in the cycle after that, two cycles after the request, so
read-only values are those of the cycle after the request. A request is
ignored in a cycle in which ``rst_n`` is low, ``bist_mode`` is high (with
``test_mode`` low) or the functional logic is held in reset for BIST. The
register block is functional logic, so a reset and a BIST run both return
every register to its reset value. ``NCO_STEP`` drives the front end's
``nco_step`` directly.

Reset and BIST
--------------

``rst_n`` is synchronous and resets the whole partition, including the BIST
controllers. The BIST select is ``bist_mode``, registered at the port, AND NOT
``test_mode``, so it is 0 in scan shift and capture. While it is high the
functional logic (front end, back end and registers) is held in synchronous
reset. The functional reset also stays asserted while a 5-bit release counter,
loaded with 16 while the select is high and counting down after it falls, is
not zero. If ``bist_mode`` is first low at the port in cycle *c*, the select
is first low in *c* + 1 and the functional logic leaves reset in *c* + 17.

While the select is high, the four SRAM wrappers are driven by four March C-
controllers (``mbist_march``), one per macro, each sized for its macro.
``bist_start``, registered at the port like ``bist_mode``, starts all four
when it is seen together with the select. ``bist_done`` is high when the
select is high and all four controllers are done, and ``bist_fail[m]`` is the
fail flag of macro *m* (*Interface*, Partition ports) while ``bist_done`` is
high and 0 otherwise. Both are registered outputs and fall in the cycle
after the select falls. Outside test mode the controllers are held in reset in
every cycle in which the select is low, so they keep their done and fail flags
only until the next ``bist_start``, a reset or the fall of the select.
``bist_done`` therefore shows only a run that was started while the select has
stayed high, and after ``bist_mode`` rises again without a new start,
``bist_done`` and ``bist_fail`` are 0. The controllers' reset is registered
from ``bist_mode`` at the same edge as the select, so a start in the first
cycle of ``bist_mode`` is still taken. The 256x64 store bounds the run, and
``bist_done`` is first high 2,566 cycles after the cycle of ``bist_start``.

The front end, the back end and the registers leave reset in the state
described above: floors at 511, no detection, sample index 0, history not
full, settling counter 0. Detection is held off for the settling time after
every reset and every BIST run.

Inside each unit most flops take the functional reset a cycle late, from a
register, which keeps the reset off the long paths. The flops that drive the
partition's outputs take the functional reset as it comes as well, so the
first clock edge of a reset clears the outputs with no gate after the flops,
as *Interface*, Partition ports requires. The response flops of the register
block need only the reset as it comes, because no request is registered while
the delayed copy is low. A gate after an output flop would matter to the top.
The partition's timing view keeps one clock-to-output arc per output, the
latest, so the top would time hold across the boundary against the path
through the gate, which is later than the flop's own.

Model and test cases
--------------------

``model/segment.py`` is the bit-accurate model of the back end (``Backend``,
one call per ``sub_valid`` beat) and, with the front-end model, of the whole
partition (``Partition``). It does not model timing, which the Schedule and
Latency sections give. ``python3 model/segment.py`` checks the reference taps
typed into the RTL against those derived from the L-STF and L-LTF and fails
if they differ.

``python3 model/gen_segment_cases.py`` writes the cases in
``tests/cases/segment/``, one folder each, for partition 1 (``NCO_STEP`` is
the first register write of every case). Every file starts with a comment line
that names the generator and is read with ``$readmemh``:

=================  ===========================================================
file               one line per
=================  ===========================================================
counts.hex         number of lines of setup, input, sub, events and final, in
                   that order
setup.hex          register write after reset, before the first sample:
                   {addr[7:0], data[31:0]}
input.hex          channel sample: {gap[7:0], floor_hold[3:0], i[11:0],
                   q[11:0]}, where gap is the number of cycles without
                   ``in_valid`` before it; ``floor_hold`` holds until the
                   next sample
sub.hex            expected ``sub_valid`` beat: {2'b00, k[1:0], i[11:0],
                   q[11:0]}
events.hex         expected ``evt_data``, in order of ``evt_valid``
final.hex          register read after the last event: {addr[7:0], data[31:0]}
description.txt    purpose of the case and its expected events in words
=================  ===========================================================

Every beat and event must match exactly, with no extra ones, and timestamps
need no tolerance. ``floor_hold`` changes only in the middle of an
evaluation step, so the few cycles between a channel sample and its sub beat
cannot move a change into another step. The final reads are made after the
partition has been idle long enough for its last sample to leave the back
end (200 cycles is ample).

===========  ===================================================================
case         content
===========  ===================================================================
noise_only   noise alone; no event
workload     two PPDUs on every subchannel at 20 dB SNR, one input every 3
             cycles; the throughput and power run
cfo_small    one PPDU per subchannel, carrier offsets 0, +50, -50 and 0 kHz
cfo_large    one PPDU per subchannel, carrier offsets of +-250 kHz
noise_step   a 6 dB noise step while idle, floors held by ``floor_hold`` and by
             a short ``HOLD_LIMIT``, then a PPDU at the new noise
long_weak    a 40 us PPDU 10 dB below ED, then a PPDU at 5 dB SNR; an energy
             burst without preamble on another subchannel
leak         a strong PPDU on subchannel 0 with its pair idle
config       non-default ``SUB_ENABLE``, ED level, ``STF_RUN`` and ``SETTLE``
===========  ===================================================================

