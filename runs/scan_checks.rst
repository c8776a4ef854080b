Scan chain checks and shift simulation
======================================

Two scripts judge the stitched chains of a level. ``scripts/scan_chains.tcl``
traces every chain in a database from its ``scan_in`` port through the scan
inputs of flops, lockup latches and, at the top, the partitions' segments to
its ``scan_out`` port, writes the chain order and prints one PASS or FAIL line
a check. ``scripts/sim_scan.sh`` builds the level's gate-level netlist with
Verilator on the kit's cell models and the SRAM models, holds ``test_mode``
and ``scan_en`` at 1 and shifts a flush pattern (0011) and then a
pseudo-random pattern through all chains at once, each as long as the longest
chain plus 16 bits. Every bit that leaves a ``scan_out`` is compared with the
bit shifted in, allowing for the chain's length and inversions as the chain
order gives them.

::

    CHECK_DB=build/segment/results/asap7/cca_segment/base/6_final.odb \
    CHAIN_ORDER=build/scan/cca_segment.chains \
      openroad -exit -no_init scripts/scan_chains.tcl
    CHECK_DB=build/top/results/asap7/cca_top/base/6_final.odb \
    CHAIN_ORDER=build/scan/cca_top.chains SEGMENT_CHAINS=build/scan/cca_segment.chains \
      openroad -exit -no_init scripts/scan_chains.tcl
    scripts/sim_scan.sh segment top

``sim_scan.sh`` runs ``scan_chains.tcl`` itself on the database that its
netlist comes from, so its chain order always matches the netlist. It takes
``6_final.v`` where it exists and otherwise writes a netlist from the latest
stitched stage, and says which it used.

Chain order
-----------

The chain order is the scan hand-off of a level, one line an element, in
shift order. Instance names are OpenROAD's, with escaped brackets.

===========  ==============================================================
column       content
===========  ==============================================================
chain        chain number, the index of its ``scan_in`` and ``scan_out``
position     0 for the ``scan_in`` port, then one per element
instance     flop, lockup latch, partition pin (``u_segment0/scan_in[3]``)
             or port
cell         library cell, ``cca_segment`` or ``port``
clock_net    net on the element's clock pin
tree         clock port at the root of that net, or the partition instance
             whose own tree clocks the segment
inverting    ``yes`` where the bit at the next element's scan input is the
             inverse of the bit at this element's
flops        shift stages in the element: 1 a flop, 0 a latch or port, the
             segment's length for a partition
===========  ==============================================================

ASAP7 scan flops have only ``QN``, so every flop inverts and a chain's
polarity is the parity of its length, unless a repeater inverts as well.

Checks
------

=================  =========================================================
check              rule
=================  =========================================================
chains             every ``scan_in[i]`` reaches ``scan_out[i]`` with no fork
coverage           every scan flop and every partition segment is on a chain
scan_only_links    a net from a ``scan_in`` port or a lockup latch, or into a
                   partition's ``scan_in``, reaches no load through repeaters
                   but the next scan input
balance            the longest boundary chain, partition segment included, is
                   within 2% of the shortest
lockup             a ``DLL`` latch on the launching tree follows the last flop
                   before every change of clock tree; a partition's
                   ``scan_out`` counts as a change
synchronizer_end   no run of flops before a latch or port ends on a
                   ``sync_meta`` stage
unscanned          no TAP register (on ``tck``) and no reset synchronizer
                   stage is on a chain; at the top both must be found
wire_length        on a routed database, scan wire is at most 4% of the
                   routed signal wire
=================  =========================================================

Scan wire is the routed length of every net that serves only scan (its loads
are scan inputs, lockup latches, ``scan_out`` ports or repeaters towards
them), plus the part of each functional net that serves only its scan
inputs. That part is found on the routed wire itself: the net's segments
and vias form a graph, loose ends are trimmed, and then every end that no
functional pin holds is trimmed and counted. Lengths come from the router's
``report_wire_length``; clock nets are left out of both sides. On the
partition's 4,926 functional nets with a scan input wired directly, the
segments decoded this way add up to 34,157 um against the router's
34,215 um.

Partition results
-----------------

On ``6_final.odb`` of the partition's routed run (``6_final.v`` for the
simulation):

=================  ======  ===================================================
check              result  figure
=================  ======  ===================================================
chains             pass    8 of 8
coverage           pass    6,330 flops and 8 latches
balance            pass    791 to 792 flops, 0.13%
lockup             pass    8 changes of tree (each ``scan_out``), each after
                           ``scan_lockup_N`` (``DLLx1``) on ``core_clk``
synchronizer_end   pass    no synchronizer in the partition
unscanned          pass    no TAP or reset synchronizer in the partition
wire_length        fail    6.68% against 4%
shift simulation   pass    8 chains, 1,616 bits compared on each, none wrong
=================  ======  ===================================================

The wire figure is made of::

    FAIL wire_length: scan-only nets 3285 um (1592 nets) and scan branches of
    shared nets 9156 um (6330 nets) of 186328 um of signal wire, 6.68% (limit
    4%); scan-only nets alone 1.76%; clock wire 10213 um aside

Nets that carry scan alone (the port nets, the latches' nets and the shift
hold buffers on scan inputs) take 1.76%. The rest is the branch to each
flop's scan input from the previous flop's ``QN`` net, which carries
function too. The stitching hook orders each of the eight vertical stripes
down its west half and up its east half by height alone, so consecutive
flops can lie anywhere across a half-stripe of about 7.5 um. The chains'
flop-to-flop distance adds up to 14,663 um in that order; a greedy
nearest-neighbour order of the same flops in the same chains gives 9,525 um,
35% less, which would bring the share to about 4.3% at the same
proportion of routed to straight-line length. A tighter order (nearest
neighbour with improvement passes, or smaller regions a chain) is needed
to reach 4%. The figure stays open until the stitching order changes.

Simulation on the cell models
-----------------------------

The first simulation, on a netlist written from ``3_3_place_gp.odb``, failed
every chain from the first bit out. The kit's models have no delay, and
Verilator evaluates a flop whose clock passes a buffer or a clock gate after
the flops on the clock net itself, in the same time step. Such a flop then
takes its neighbour's new bit and the chain loses a stage. Three flops
(one on the clock, one behind an ``ICGx1``, one behind a ``BUFx2``) showed it
alone. The copy of the netlist that the simulation builds now drives every
register and latch output through a wrapper with 10 ps of clock-to-output
delay (``scripts/sim_scan_netlist.py``), which also renames LVT and SLVT cells
to their RVT twins, the only models the kit ships. With it the same netlist
passed, as did those of ``3_place.odb`` and, with the clock tree built,
``4_cts.odb`` and ``6_final.v``.

The build takes about 5 minutes for the partition (C++ without optimization)
and the run about 1 minute. ``dff.v`` of the kit's model folder is left out,
since it repeats the sequential file's ``DFFHQN`` models. The clock gate's
model is in the sequential file, so none had to be written.

Failing cases
-------------

The checks were run on copies of the placed partition with one fault each,
made by ``tests/cases/scan/break_chain.tcl`` from ``4_cts.odb``::

    FAULT=si: SI of u_frontend.u_hb2.odd_q\[6\]$_SDFFE_PN0P_ disconnected
    FAIL chains: 7 of 8 chains reach their scan_out: chain 2 ends after
      u_frontend.u_hb2.even_q\[6\]$_SDFFE_PN0P_ in nothing
    FAIL coverage: 5633 scan elements on chains, 704 scan flops or segments on none
    FAIL balance: 8 chains of 86 to 792 flops, longest 820.93% over shortest (limit 2%)

    FAULT=lockup: lockup latch scan_lockup_0 bypassed
    FAIL lockup: 8 changes of clock tree, faults: chain 0:
      u_frontend.u_nco_mixer.qs_low\[3\]$_DFF_P_ (core_clk) to scan_out[0] without a lockup latch

The simulation was run with one scan input tied low in its copy of the
netlist (``SCAN_BREAK_SI=INSTANCE``). On ``6_final.v``, with
``u_backend.u_correlator.pairs[0].both.imag_sum[4]`` (chain 5, position 500,
behind the correlator's clock gate)::

    chain  5:   791 flops, inverting,  1616 bits compared,   778 wrong, first in cycle 791
    segment: SCAN FAIL: 1 of 8 chains

The other seven chains passed in that run. The same fault on chain 3 of the
``4_cts.odb`` netlist failed that chain alone (833 of 1,616 bits wrong). The
broken netlist is a 5 MB copy and is not kept; the variable rebuilds it.

Top
---

The top has not been routed yet. A copy of its ``3_3_place_gp.odb`` from a
run on early partition views, with the partition's chain order from
``4_cts.odb``, gave:

=================  ======  ===================================================
check              result  figure
=================  ======  ===================================================
chains             pass    32 of 32
coverage           pass    5,857 elements (top flops, 33 latches, 32 segments)
balance            pass    971 to 972 flops (180 top flops and a segment of
                           791 or 792), 0.10%
lockup             pass    33 changes of tree: 32 into a partition and one
                           from ``core_clk`` to ``sample_clk``
synchronizer_end   pass
unscanned          pass    86 TAP registers and 12 reset synchronizer stages,
                           none on a chain
wire_length        n/a     not routed
=================  ======  ===================================================

Verilator refused the netlist written from that database::

    %Error-ASSIGNIN: netlist.v:55745:8: Assigning to input/const variable: 'core_clk'
    %Error-ASSIGNIN: netlist.v:55747:8: Assigning to input/const variable: 'scan_in'

The top's port-buffer hook moves each south port onto a new net
(``port_N``) and leaves the old net, with the port's name, on the buffer's
output. The netlist then joins the port to the buffer's output and leaves
``port_N`` floating, for 74 ports. With those nets renamed in a private copy
of the database, the simulation passed on all 32 chains (2,948 cycles,
about 30 minutes of build and 5 of run). The next top run, on the routed
partition's chain order, passed every chain check at ``4_cts.odb`` with the
same figures, and still has the 74 misnamed port nets, so its netlist fails
to build in the same way. The top's final netlist will have the same fault
until the hook keeps the port's net on the port side.

The ``scan_only_links`` check was added after these runs. On the partition's
ECO result it passes (16 links, none with a functional load). On a scratch
copy of that database with one AND2 input moved onto the ``scan_in[3]`` net
it fails::

    FAIL scan_only_links: 16 links from a scan input or lockup latch, or into a partition, 1 with a functional load: scan_in[3] to _50609_/A

Not run
-------

- The checks and the simulation on a routed top, which does not exist yet.
- The scan wire share of the partition was 6.68% in the base run. The ECO
  result reads 3.99% (*Partition ECO*).
