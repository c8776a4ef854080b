Top: global and detailed routing
================================

The top of commit ``cd008f1`` (RTL and flow) went from synthesis to global
routing on the routed partition's views in one run (``build/top``, 8
threads), after two faults of the first attempt had been fixed. The abstract
of the partition, the boundary registers, the MAC link paths and the SRAM
origins each needed a change, described below in the order they were found.

Partition abstract
------------------

The previous global routing (*Top: clock tree and global routing*) ended with
28 overflows, all in the gcell row at the partitions' pin edge, where the
bloated obstructions of the abstract covered the pins. The view writer now
keeps the blanket obstruction only up to 2.16 um below the north edge, which
is the partition's margin between core and die, and takes the exact shapes of
the routed partition inside that strip (``scripts/trim_abstract.py``, 654
shapes). On the earlier tree database the same global routing then ended with
no overflow, and so did every later one.

Boundary registers
------------------

Synthesis had merged the four sets of outbound boundary registers into one
set that drove all four partitions across the L. Each set is now an instance
of ``boundary_registers``, kept as a module. The synthesized top holds four
sets of 188 flops, and placement puts them between the sample FIFO and their
partition's pins (x from 138 to 200 um, just above the channel).

MAC link paths
--------------

The first run of ``6f4022a`` reached the clock tree with 136 endpoints from
the MAC input ports short by up to 124.5 ps::

    port -> top   136   -124.5  mac_out_ready -> u_report_queue/count[2]
    top -> port    16   -105.1  u_bist_control/hold_register -> mac_busy[5]

Two causes were found in the paths.

* The south pins lie under P2, so timing-driven global placement buffered the
  port nets while the port buffers still sat on the pins. Those buffers stood
  over P2, and legalisation carried 48 of them into the vertical channels, up
  to 110 um from every pin that they served::

      input376               182.8, 128.8   port buffer of mac_in_valid
      u_mac_request/place6183 132.9,  26.5  its only load
      u_mac_request/_1093_   174.3, 142.0   the next load

  The port-buffer hook now moves every buffer or inverter over a partition to
  the centre of its nets' pins before legalisation; none is left stranded.
* The report queue's count took ``mac_out_ready`` through eight gates after
  130 um of wire. It now selects between two counts formed ahead of it. The
  change was proved equivalent with Yosys (``equiv_simple`` and
  ``equiv_induct``, 1,297 of 1,297 cells), and a deliberately wrong copy
  failed the same proof.

With both fixes the run of ``cd008f1`` read:

=====================  ==========  ==========  ===========
stage                  setup WNS   setup TNS   hold WNS
=====================  ==========  ==========  ===========
detailed placement     -126.3 ps   (ideal clocks, no repair)
clock tree, repaired   -16.6 ps    -19 ps      +15.0 ps
global route, repaired -0.8 ps     -2.1 ps     +15.0 ps
=====================  ==========  ==========  ===========

The three endpoints left at global routing are ``mac_busy`` outputs. Hold
repair added 4,800 buffers after the tree and 81 at global routing.

One fault of the same kind remains. Global placement also draws logic
towards the south pins before the port buffers move, and 45 cells that are
neither buffers nor inverters (``u_mac_request`` request flops and top-level
gates of ``mac_busy``) stand at the bottom of the vertical channels, which the
specification reserves for wires and repeaters. Placing the port buffers in
the channel before global placement is the fix; it has not been made.

Global routing::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        786636   213795     27.18%      0 /  0 /  0
    M3        998222   190659     19.10%      0 /  0 /  0
    M4        757531   114783     15.15%      0 /  0 /  0
    M5        729931    28727      3.94%      0 /  0 /  0
    M6        484667    19623      4.05%      0 /  0 /  0
    M7       1263491    43712      3.46%      0 /  0 /  0
    Total    5020478   611299     12.18%      0 /  0 /  0

SRAM origins
------------

Detailed routing stopped after 12 minutes with ``DRT-0255`` at the survivor
memory. The fakeregfile's pins are 24 nm squares on M4, and the macro stack
had placed the three SRAMs 14 to 38 nm off the 48 nm M4 tracks. The macro hook
now snaps each SRAM origin to the M4 pitch. For the database in hand,
``flow/top/macro_tracks_eco.tcl`` moved the three SRAMs by the same rule
(-38, -14 and -26 nm, inside their 2 um halo) and rebuilt the supply grid
with the flow's ``pdn.tcl``; the grid came out with the same 9,573 and 9,679
wires and 31,030 and 31,502 vias on VDD and VSS.

Detailed routing
----------------

Detailed routing of the moved database (11 threads in the end, 10 at first)
cleared its violations in 68 minutes::

    [INFO DRT-0199]   Number of violations = 16126.
    [INFO DRT-0199]   Number of violations = 1770.
    [INFO DRT-0199]   Number of violations = 1304.
    ...
    [INFO DRT-0199]   Number of violations = 0.

It then stopped with signal 11 in ``dbITerm::setAccessPoint`` while writing
its access points back, before the database was saved. The partitions were
the only blocks whose pins carried preferred access points (207 each), left
from global routing, where the partition counts as a core cell. The router
frees a master's access points when it writes its own, so these references
were stale. ``route_post.tcl`` now clears them when the partition becomes a
block again, and the global-routing database was given the same treatment
for a second detailed routing. That routing was stopped after its first pass
(16,101 violations, as in the first routing), so whether the fix removes the
crash is not known yet.

A third detailed routing, on the same cleared database at 10 threads next to
other runs, reached no violation in 72 minutes and saved its database, so
clearing the access points removed the crash::

    [INFO DRT-0199]   Number of violations = 16101.
    [INFO DRT-0199]   Number of violations = 1774.
    [INFO DRT-0199]   Number of violations = 1303.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 354237 um.
    Total number of vias = 513315.

Final report and GDS
--------------------

The stock final report then stopped before writing the DEF::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

OpenDB reserves 30 obstructions of its own over the notch of the L outline,
and the stock report deletes every obstruction before it writes the DEF.
The final hook (``flow/top/final_rc.tcl``) now releases them first; the DEF's
die polygon leaves the notch out anyway. The report then wrote the final
database, DEF, netlist and SPEF, and the GDS merge took the routed
partition's GDS (``ADDITIONAL_GDS``, which the top's configuration lacked).
The flow's own final analysis with the extracted SPEF and the partition views
reads setup -21.8 ps (TNS -67.9 ps) at the slow corner.

The partition views in this analysis, and in the top's sign-off, are those
of the partition's ECO result. The top was routed on the base result's
abstract. The two abstracts have the same shapes above the blanket
obstruction's edge (y = 120.96 um on M2 and M3); they differ only inside it,
where the top cannot route.


Not run
-------

Sign-off, flat timing, the scan checks and the scan shift simulation of the
routed top are recorded in *Top sign-off*.
