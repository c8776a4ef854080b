Correlator width and partition size
===================================

``CORR_TAPS`` sets how many complex correlator taps the partition evaluates
each cycle (8 to 16). The partition was synthesized at 8, 12 and 16 with the
committed flow settings (slow corner, LVT first with RVT and SLVT, empty adder
map, ``-noabc``, ``DFFHQx4`` barred), the parameter set on the top module
through ``chparam`` (``VERILOG_TOP_PARAMS``). Each count is Yosys' own figure
for the mapped netlist, before scan flops replace the plain ones. The
committed RTL keeps its default of 8. Buffers count inverters too, and the
area includes the SRAMs.

Runs
----

``make synth-sweep`` writes each width to ``build/synth_sweep/tapsN``. The
sweep was made twice, since the RTL changed under it: first on the RTL that
the partition's first synthesis used (SHA-1 ``2d6cea92`` of ``rtl/segment/*.v``
and ``rtl/common/*.v`` concatenated), then on the front end as committed in
``ecafb2d`` with edits then in progress. The three runs of a sweep read the
same RTL, and the default run in ``build/segment`` gave exactly the figures of
``taps8`` each time.

============  ====  ======  =====  =======  ==========  =====
RTL           taps   cells  flops  buffers  area (um2)   SLVT
============  ====  ======  =====  =======  ==========  =====
``2d6cea92``     8  66,376  7,740   10,912       9,409  13.0%
``2d6cea92``    12  68,745  7,904   11,208       9,704  13.2%
``2d6cea92``    16  70,558  8,033   11,474       9,908  15.8%
``ecafb2d``      8  52,076  6,200    9,056       7,619  13.8%
``ecafb2d``     12  53,267  6,380    9,209       7,773  11.9%
``ecafb2d``     16  54,909  6,524    9,472       7,987  15.0%
============  ====  ======  =====  =======  ==========  =====

Going from 8 to 16 taps adds 2,833 cells (5.4%) and 368 um2 on the newer RTL,
4,182 cells on the older. The width is not what sets the partition's size.
The plan's estimate of 24,000 cells is missed by a factor of 2.2 at 8 taps,
and the specification's limit allows a synthesized netlist 72,000 cells.

Where the cells are
-------------------

A hierarchical synthesis of the newer RTL at 8 taps
(``build/synth_sweep/hier``, ``SYNTH_HIERARCHICAL=1``, no flattening below
any size) gives 57,120 cells, 10% more than flat synthesis, since no
optimization crosses a module boundary. The counts are its leaf cells under
each instance.

==============================  =======
instance                        cells
==============================  =======
``u_frontend.u_nco_mixer``        5,673
``u_frontend.u_hb1``              5,283
``u_frontend.u_hb2``              6,069
``u_frontend.u_hb3``              8,552
``u_frontend.u_hb4``             10,805
``u_backend.u_correlator``        5,796
``u_backend.u_detector``          7,078
``u_backend`` history, metric,    4,548
quantizer, events and glue
``u_registers``                   1,717
``u_bist``                        1,100
SRAM wrappers (multiplexers)        487
==============================  =======

The front end holds 36,383 cells, 64% of the partition, and the HB4 engine
alone 19%. On the older RTL the front end held 47,509 of 72,657 cells, with
eight ``sliced_multiplier`` instances of 2,217 cells each.

Hierarchical synthesis was not taken further: it costs 10% in cells, and the
netlist it writes declares ``signed`` ports, which the flow's Verilog reader
refuses (``STA-0171`` at ``input signed [13:0] in0_i``).

Decision
--------

``CORR_TAPS`` stays at 8. The die is sized from the synthesis at 8 taps
(``runs/segment_place.rst``, ``runs/segment_resize.rst``). Work on size
belongs in the front end, not in the correlator.

Not checked
-----------

The counts are synthesis figures only: no run placed the 12 and 16 tap
netlists, so their timing is unknown.
