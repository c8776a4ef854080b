Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. A second reading of the plan added cases S1 to S4,
and sign-off and flat timing of the routed top added T1 to T3.
Each row gives the failing case, its severity, the fix that the specification
now carries, and the testbench run or script that covers it. Runs are named as
the benches name them (``tb_segment`` and ``tb_top``, ``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the sample FIFO empty at pointer 6, ``core_rst_n`` alone clears
       the read pointer while the write side still counts six words, so words
       0 to 5 are delivered twice. ``sample_rst_n`` alone moves the write
       pointer from Gray 0111 to 0000 and a synchronizer can capture a mixed
       value, so the reader sees 13 words in an 8-word FIFO.
     - high
     - Each side takes the other side's reset through a reset synchronizer.
       Both pointers stay clear while either reset or its synchronized copy
       is asserted, and the write side drops samples until the core side's
       release has returned. The minimum reset lengths cover the round trip.
     - ``tb_top test=resets``: each reset alone at its minimum length in
       every cycle of a pointer transfer, stream checked afterwards
   * - R2
     - After a reset to a floor of zero, the first noise is above the ED
       threshold, the subchannel never looks idle and the floor never adapts,
       so preambles fire forever. A 2 ms PPDU below ED is learned as noise.
     - high
     - Minimum-statistics floor reset to the top of its range, following a
       fall within one block, rising only while neither detecting nor held by
       ``floor_hold``, and rising regardless after 6 ms of continuous hold.
       Reports are held off for a settling time after reset and BIST.
     - ``tb_segment test=floor``: noise step while idle, long PPDU below ED
       followed by a weak one, reset in mid-traffic
   * - R3
     - With ``mac_out_ready`` low for 100 us under back-to-back preambles the
       output FIFO fills. If events wait, busy timers stop and ``mac_busy``
       shows idle under live PPDUs. If they drop, a read finds no room for its
       response.
     - high
     - The decoder, timers and ``mac_busy`` never wait for ``mac_out_ready``.
       Events are dropped and counted, the latest bitmap change is kept as one
       pending word and a loss report follows. One response slot is reserved
       and reads are accepted only while it is free.
     - ``tb_top test=stall``: long output stall under the workload with a read
       issued during it
   * - R4
     - A 10 ppm offset at 6 GHz turns the phase by 131 degrees between the LTF
       average and the L-SIG, inverting BPSK decisions above about 45 kHz. A
       coherent 64-tap LTF correlation loses 14 dB at 260 kHz.
     - high
     - The LTF metric combines four 16-tap partial sums by magnitude. The
       decoder estimates the offset from the lag-16 STF autocorrelation and the
       LTF pair, derotates before the LTF average and corrects the L-SIG phase
       from its pilots.
     - ``tb_segment test=offsets`` (detection at +-250 kHz) and
       ``tb_top test=decode`` (decodes at 0, +-50 and +-250 kHz)
   * - R5
     - A 15-tap HB4 leaks the paired subchannel at -31 dB, so a strong PPDU on
       one subchannel appears as a matching STF on its pair and is reported as
       part of a 40 MHz PPDU.
     - high
     - HB3 moves to flops and HB4 becomes a longer halfband in the SRAM
       engine, with the image at least 60 dB down (see S2 for the lengths).
     - filter response printed by the model's design procedure, and
       ``tb_segment test=leak``
   * - R6
     - At realistic ASAP7 cell sizes the elbow of w/2 by h + 12 holds the
       top's logic only at 53.5 to 55%, not 52%.
     - high
     - The top's region takes the whole northwest quarter beside P0, with no
       channel to P0, and the bounding box widens if that is still short.
     - floorplan check script on the placed top (51.7% at placement)
   * - R7
     - A scan step from a sample-clock flop (tree about 70 ps) to a core flop
       (tree balanced to the partitions, about 250 to 300 ps) has about 25 ps
       of data delay at FF against about 110 ps of skew.
     - high
     - A lockup latch, transparent while the launching clock is low, after
       the last flop before every crossing between clock trees, in either
       direction.
     - shift-mode hold at FF at both levels and in flat timing, and the scan
       shift simulation through every chain (flat timing and the shift
       simulation are not run yet)
   * - R8
     - BIST started while samples flow lets partitions read March words as
       history and metrics, and a decode traced back through March words can
       load a 5.484 ms timer.
     - medium
     - While the BIST select is high the functional logic of both levels is
       in synchronous reset, ``mac_in_ready`` and ``mac_out_valid`` are low and
       ``mac_busy`` is all ones. Release follows 16 cycles after the select
       falls.
     - ``tb_top test=bist_traffic``: BIST started under the workload, function
       checked afterwards
   * - R9
     - A core reset just after BIST clears done and the fail bits while the
       synchronized done still reads 1 in TCK, so a Capture-DR in that window
       reads a pass.
     - medium
     - The fail bits are copied into a TCK register when the synchronized done
       rises, and a synchronized copy of the core reset clears done in TCK.
     - ``tb_top test=bist_reset``: a core reset in each TCK cycle around done
       with an injected macro fault
   * - R10
     - The 64x28 buffers have one port, so a radix-2 butterfly takes four
       cycles and a transform 768, not 192.
     - medium
     - Four cycles a butterfly, two where one buffer is read and the other
       written; the LTF transform's last stage writes the channel-estimate
       buffer. The decoder timeline is given in the specification.
     - ``tb_top test=decode``, ``overlap``, ``workload`` and ``bist_traffic``:
       every L-SIG report is timed on ``mac_out`` against the decode timeline
       from the capture of the sample that ends its L-SIG, within the three
       cycles that the sample FIFO's crossing leaves
   * - R11
     - A PPDU that arrives while the decoder serves another subchannel gets
       no duration from its L-SIG.
     - medium
     - A detection without a decoder slot is held busy until the partition's
       detection-end event (see S1).
     - ``tb_top test=overlap``: two overlapping PPDUs on different
       subchannels
   * - R12
     - With one source point a bump, the SRAMs alone give 1.94% at the top.
     - medium
     - 0.4% in the partition and 2.0% at the top, with each bump a pad-sized
       set of source points on the M9 straps.
     - sign-off's static IR check at the top with the stated bump model
       (bump sources generated, not judged yet)
   * - S1
     - The decoder takes a subchannel whose L-SIG fails parity, so no
       duration is loaded; or a preamble below the ED threshold is detected
       while the decoder is busy, so no energy start or end follows. In both
       cases the subchannel reads idle during a detected PPDU.
     - high
     - Every detection holds its subchannel busy until its ``DETECT_END``
       event (power below a level set by the detection's own power), capped
       at 5.484 ms. A valid L-SIG replaces the hold with the decoded duration.
     - ``tb_top test=overlap``: every L-SIG failure status, a late detection
       whose ``LTF_TIMING`` the decoder refuses (``decode_errors_b``), a
       detection without a decoder slot, and a preamble below the ED
       threshold while the decoder is busy (``decode_weak_overlap``), held to
       its ``DETECT_END`` with its cap and its ``mac_busy`` edges checked
   * - S2
     - After mixing, HB1's decimation folds the segment 160 MHz away onto the
       wanted one. A 7-tap HB1 rejects it by only 39 dB, HB3 by 46 dB and a
       31-tap HB4 by 53 dB, so a strong PPDU appears on an idle subchannel.
     - high
     - Every stage rejects its alias bands by at least 60 dB: HB1 15 taps,
       HB3 11 taps, HB4 39 taps (ten pair reads and one write in its 12
       cycles).
     - filter response printed by the model's design procedure, and
       ``tb_segment test=leak``
   * - S3
     - The BIST select register is on a scan chain. A capture pattern can set
       it, and no mode times that edge into the SRAM multiplexers and the
       functional resets.
     - medium
     - The select is gated after its register with inverted ``test_mode`` at
       the top and in each partition, so it is 0 in shift and capture.
     - case analysis in the capture and shift constraints, which set
       ``test_mode`` to 1 and so time the select as 0
   * - S4
     - IEEE 1149.1 changes TDO on the falling edge of TCK. A rising-edge TDO
       meets the 10 ns budget but races the next device's TDI sample.
     - medium
     - ``tdo`` and ``tdo_en`` come from falling-edge flops, and the 10 ns
       output budget counts from the falling edge.
     - ``tb_top``: every run that uses the TAP checks that ``tdo`` changes
       only after a falling edge; the ``tdo`` output delay in every mode
   * - T1
     - At the slow corner the routed top misses the 470 ps output budget by
       28.8 ps on 9 of its 84 output paths, all on ``mac_busy``. The OR that
       forced the bitmap to all ones in reset and BIST sat between the flops
       and the route of about 135 um to the south pins, and ``mac_in_ready``
       and ``mac_out_valid`` had an AND in the same place.
     - medium
     - Every MAC output is driven directly by a flop, with the forcing at its
       D input. The flops take the next cycle's BIST hold, so BIST closes and
       reopens the ports in the same cycles as before. A core reset closes
       ``mac_out_valid`` and ``mac_busy`` at the next rising edge of
       ``core_clk``. The synchronized core reset also clears the
       ``mac_in_ready`` flop asynchronously, so that no request is accepted
       at that edge.
     - ``tb_top``: every run checks the closed ports from the first edge of
       a core reset and ``mac_in_ready`` low at that edge, ``resets`` a
       request held while ``core_rst_n`` falls 100 ps after an edge,
       ``bist`` and ``bist_traffic`` their closing and reopening around BIST,
       and ``tap`` the same with the BIST enable updated while ``tck`` is
       stopped; output setup in the top's sign-off, from the next routed
       build
   * - T2
     - Flat timing of the routed top misses hold inside partitions 0 and 1
       (-8.8 ps at SS, -13.0 ps at FF) where the partition alone passes.
       The partition's ``core_clk`` pin carried about 200 um of wire to two
       root buffers (18 fF), so the top's tree reached the pins with 402,
       411, 42 and 239 ps of transition, while the partition had been timed
       with a BUFx4 driving its pin.
     - medium
     - The partition buffers ``core_clk`` at its pin (a BUFx12f), and every
       mode's constraints take 10 to 60 ps of transition there, which the
       top's tree must deliver at each of the four pins. The partition
       repairs hold with 20 ps of margin.
     - ``scripts/flat_timing.sh``, which reports the transition at each
       partition's clock pin in every mode and corner and fails outside 10
       to 60 ps, and flat hold inside the partitions
   * - T3
     - The partition's grid joins the SRAMs' 96 nm M4 power pins with M4 to
       M5 vias whose M4 pads are 216 by 96 nm. The SRAMs have no layout, so
       each pad stands alone in the GDS, and the deck's M4.W.3 rule bars an
       M4 shape whose height is an even multiple of 24 nm: 1,792 markers in
       the top's sign-off.
     - medium
     - Each such pad is drawn 504 nm long and 96 nm tall along its pin, after
       the grid is built and again on the routed database, at both levels.
       Alone it is too wide for M4.W.3, and over the pin it merges into the
       stripe. A 120 nm pad was tried first and made a cross with the pin
       (M4.AUX.3).
     - the drc check of each level's sign-off, and the project's M4 height
       rule on the whole layout, which sign-off runs with the kit's deck
       because its sampled windows almost never fall on an SRAM
