First routed partition
======================

The resized partition (``segment_resize.rst``) went on through detailed
routing, fill and the final report (``do-route``, ``do-finish``, ``do-gds``).
The router converged in 25 minutes::

    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/cca_segment.toml --only timing,layout,logic`` then judged
the routed database with freshly extracted parasitics, in 10 minutes. The
pending list was set aside for the run, since the command refuses two lists
(``tb/pending`` and ``signoff/pending``).

=============  ======  =====================================================
check          result  figure or finding
=============  ======  =====================================================
placement      pass    cell area 7,194 um2, die 15,318 um2
grid           pass
size           pass    52,076 synthesized cells
structure      fail    6 constant outputs and 5 unread inputs not listed
equiv          pass    compared with scan_en = 0
parasitics     pass
electrical     fail    the 8 ``scan_out`` ports driven by the lockup latches
                       with no port buffer
crossings      pass
slack          fail    setup -8.4 ps in func, capture and bist at SS,
                       ``rst_n`` into ``u_frontend.u_hb4.partial_q``, 24
                       endpoints; hold +8.7 ps
macros         pass
corners        pass
constrained    pass
clocks         pass
sdc            pass
exceptions     pass
power          pass    46.6 mW
ir             fail    VDD 1.47% at ``u_hb4_bank1``, VSS 1.72% beside the
                       history SRAM, against 0.4%
routing        pass    198,730 um of signal wire, no marker
rtl            fail    the layout is older than the RTL, which changed after
                       this run's synthesis
=============  ======  =====================================================

Fixes
-----

``scan_out``: the stitching hook now puts a buffer between each lockup latch
and its pin, and removes the tie cell that held the port low.

Constant outputs and unread inputs: the six output bits that the partition
ties low (``cfg_rdata[27]``, ``[29]``, ``[31]``, ``evt_data[41:40]``,
``evt_data[47]``) and the five write bits that no register takes
(``cfg_wdata[31:27]``) are listed under ``[[allow]]`` with their reasons.

Static drop: the worst VSS node sat in the first row above the history SRAM,
whose rail met no M5 strap because the core grid stopped a halo short of the
macro, and in the rows between the two east SRAMs. A sweep of grid variants
on the placed database with OpenROAD's own drop analysis (its figures run
higher than sign-off's on VSS and lower on VDD) gave:

============================================  ======  ======
grid                                          VDD     VSS
============================================  ======  ======
stock pitches, SRAM halo 1.08 um              1.24%   3.39%
SRAM halo 0                                   1.24%   1.52%
and M5 every 2.7 um                           1.21%   0.85%
and M6 every 2.7 um                           0.71%   0.66%
and SRAM straps every 1.35 um                 0.58%   0.60%
and M5 every 1.35 um                          0.43%   0.38%
and M6 0.544 um wide                          0.40%   0.37%
============================================  ======  ======

The grid now has M5 pairs every 1.35 um, M6 pairs every 2.7 um at 0.288 um
and no halo around the SRAMs, which blocks 23% of M5 and 25% of M6. The
history SRAM moved down onto the metric store with 1.2 um between them, so
that no row is left in the gap.

Slack: the 24 endpoints are ``rst_n`` paths, which the RTL must shorten.

The next run (``segment_final.rst``) takes all of this from synthesis on.
