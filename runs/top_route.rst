=========
Top route
=========

The top was taken from global placement through scan stitching, its clock
trunk and trees, global and detailed routing to a GDS with the partition's
layout merged in. The partition was read through its abstract, written from
its routed database one corner a session. Timing below is at the slow corner
with 5% OCV and 30 ps setup uncertainty, from placement estimates up to the
clock tree and from global routes after it, unless a sign-off run is named.

Scan and clock structure
========================

The top's 3,812 scanned flops form 32 segments of 119 or 120 flops, each ended
by a lockup latch into chain i mod 8 of partition i/8. The four segments that
hold the 79 APB flops carry them between two runs of core flops, each change
of clock behind a lockup latch, so 40 latches stand in all and every latch
into a partition is clocked by ``clk``. With the partition's chains of 627 or
628 flops, the chains are 746 to 748 flops long (0.27% apart), and the
project's chain trace passes on the routed netlists.

The ``clk`` trunk runs from the south-west corner pin up the strip west of the
south-west partition to a buffer in the band's corner, then through two more
buffers to the band's centre, on a rule of double width and spacing. Two branch
buffers, halfway to each column of partitions, drive the north and south
partitions' clock pins. The top's own registers hang on a tree that the tree
builder makes below a root at the centre, behind delay buffers that bring
their mean arrival level with the partitions' registers, less a planned lead
of 40 ps. The partition's registers sit 230.2 ps (213.8 to 242.9 ps) behind its
clock pin, as measured on its routed database.

=================================  ================
item (slow corner, estimates)      value
=================================  ================
partition clock pins               246.2 ps
partition registers, mean          475.2 ps
top registers, mean                425.8 ps
=================================  ================

The project's flat clock check, on both routed netlists with their extracted
parasitics, reads 23,823 sinks between 383.1 and 464.1 ps at the slow corner,
a skew of 81.0 ps.

First trunk: insertion over budget
==================================

The first trunk had five buffers to the centre and a buffer at each partition
pin, seven stages in all. The partitions' pins were reached at 349 ps against
the budget of 250 ps::

    clk (in) 11.5, clock_trunk_0 55.0, clock_trunk_1..4 19 each,
    clock_branch_west 22.2, clock_leaf_u_antenna0 23.1 -> u_antenna0/clk 190.2 (fast)

The fix was fewer, stronger stages: the first buffer moved to the band's
corner, the trunk took three BUFx16f and the branch buffers drive two pins
each, four stages in all. The pins then came at 246.6 ps.

In the same run the APB flops led their segments, so ``scan_in[20]`` went to an
APB flop and the flow's constraints timed it against ``clk`` with the
crossing's 1 ns bound (-128 ps). The segments then started with core flops and
ended with the APB flops, which put an APB-clocked latch in front of three
partition inputs, a crossing that sign-off lists in capture mode. The APB flops
now stand in the middle of their segments.

Ready inputs against the reference register
===========================================

With the top's registers level with the partitions' (465 ps against 477 ps),
the ready inputs to the west partitions missed setup by 17 ps::

    pilot_ready[0] (in, 500 ps after the reference register at 465.2 ps)
    -> 6 buffers over 236 um -> u_antenna0/pilot_ready   slack -17.0 ps

The port delay counts from the top's mean register clock with late derates,
while the partition pin takes the early ones, and the route of 184 ps is longer
than the 150 ps of the budget. The top's registers are therefore clocked
40 ps ahead of the partitions' (``TOP_CLOCK_LEAD``). Skew over all ``clk``
sinks stays under 100 ps, and the first steps to 436 ps were too coarse with
BUFx4 delay buffers (one buffer added 64 ps), so BUFx12 are used.

Global route: the band's crossings
==================================

Global routing stopped with congestion in the first placement::

    [WARNING GRT-1285] 1416 nets must cross the edge of the area from (0.0, 0.0)
    to (281.6, 306.0) um, but at these settings the router counts 856 tracks
    across it, so the route can't finish.

No horizontal layer crosses a partition (M7 is vertical), and a ring memory
leaves 9 um of the band's 50.8 um to M2 and M4. The east memory pair stood
where the west partitions' 540 stream signals cross the band to the east edge.
Lower layer adjustments raised the tracks to 1,042, still short. Both memory
pairs were moved into the west half of the band (pair centres at 70 and
170 um), which the stream signals do not cross.

The next route was short at the east edge::

    [WARNING GRT-1285] 540 nets must cross the edge of the area from (454.3, 179.6)
    to (460.0, 306.0) um, but at these settings the router counts 276 tracks

The stream outputs of the east partitions face their ports across a strip of
4.6 um that has no rows, so their port buffers stood in the band and each net
ran down the strip and back. These 536 outputs now go from the partition pin
to the port alone. The inputs there keep their buffers, since removing those
left the near ready and fft pins 24 ps short of hold with the nets held.

=========================  ============  ==========  ==========  ============
run                        trunk pins    WNS ps      hold ps     GRT overflow
=========================  ============  ==========  ==========  ============
seven-stage trunk          349 ps        -128        +5.8        not run
four-stage trunk           247 ps        -17.0       +6.3        not run
lead 40 ps                 247 ps        +6.8        +6.3        21,896
memory pairs west          247 ps        +10.1       +6.2        7,049
no east port buffers       247 ps        +38.0       -6.3        0
east outputs only          247 ps        +51.5       +9.0        0
=========================  ============  ==========  ==========  ============

The last row is sign-off's slack on the first routed top, over all modes and
corners, and detailed routing left no router violation there. The rows before
it are the flow's figures at the clock tree or global route.

First sign-off
==============

The first full run on the routed top failed these items, with the fixes that
followed in the flow or the configuration:

======================  ==========================================  ============================
item                    figure                                      fix
======================  ==========================================  ============================
equiv (run)             yosys: no width for ``\scan_lockup_0``      nets named apart from their
                                                                    cells (``_out``)
hold/shift              -169 ps, APB request into the core's        shift holds the core's data
                        synchronizer, 44 endpoints                  pins free of pclk (below)
hold, every mode, FF    -0.6 ps, ``fft_last[2]`` into u_antenna2    hold margin 10 ps, was 5
structure/latch         36 lockup latches not listed                ``[[allow]]`` entry
equiv and rtl macros    32 partition scan inputs differ             pending, ``[[inserted]]``
                                                                    takes top ports only
ir, VDD and VSS         2.92% and 3.07% at the partitions' supply   M7 straps every 5.4 um, was
                        (limit 1.8%), top cells 1.74%               10.8, five points on each
                                                                    strap under a pad, then M7
                                                                    1.088 um wide (below)
electrical              536 east outputs with no port buffer        pending (above)
crossings               784 unlisted in func, 180 in capture        scan order (above), the rest
                                                                    pending
======================  ==========================================  ============================

In shift, ``clk`` and ``pclk`` are timed as one clock, but the core's
registers are clocked about 300 ps after the APB registers, so the APB
requests into the core's data pins failed hold although no flop takes its data
pin while shifting. The constraints now free those data pins of the hold
check from ``pclk`` in shift, and the lockup latches keep theirs.

The crossings that stay unlisted are the design's own: the APB and MBIST
synchronizers, the three resets with the asynchronous TAP clear, the held APB
address, data and read data, and the MBIST fail bits into the TAP. They need
``[[crossing]]`` entries written from the design's clocking.

Final sign-off
==============

The layout with these fixes routed with no router violation and no global
route overflow, at 24,205 cells and 3,467 um2 (taps and fill excluded). Its
full run gave:

================================  ==========================================
check                             result
================================  ==========================================
slack, every mode and corner      setup +45.1 ps (SS), hold +2.5 ps (FF)
clocks, sdc, constrained,         pass
exceptions, structure
placement, grid, routing, lvs,    pass
macros, parasitics, corners
design, bench, coverage,          pass
gatesim, power
ir                                VSS passes, VDD 1.88% (13.2 mV at
                                  u_antenna0) against 1.8%
electrical                        open, the 536 east outputs
crossings                         780 design crossings unlisted in func
equiv, rtl                        32 partition scan inputs differ, all
                                  through the lockup latches
================================  ==========================================

``equiv`` and ``rtl`` stopped in that run on an ``[[inserted]]`` entry that
named the partitions' scan inputs, which it does not take. They were run again
alone without it, and the figures above are from that run. The run was
stopped in DRC (30 of 286 windows done) to make room for the next layout.

The M7 straps were then widened from 0.544 to 1.088 um, which doubles the vias
into the partitions' M6 pins. That layout (24,160 cells, 3,424 um2) was checked
with ``--only power,ir,slack,electrical,routing,grid,lvs``:

================================  ==========================================
check                             result
================================  ==========================================
slack, every mode and corner      setup +31.0 ps (SS), hold +3.1 ps (FF)
ir                                1.61% at worst (11.3 mV), limit 1.8%
grid, routing, lvs, power         pass (158.65 mW)
electrical                        open, the 536 east outputs
================================  ==========================================

The project's scan trace and flat clock check pass on it: 32 chains of 746 to
748 flops with 40 lockup latches, and 23,823 clock sinks between 383.1 and
464.1 ps (skew 81.0 ps). DRC, mutants, levels, goals and record were not run on
either layout, and the other checks of the full run were not repeated on the
last one.

Not done
========

The all-macro MBIST workload needs a second sign-off configuration of the top.
It takes the same files, modes and limits, with ``[power]`` on the ``mbist``
mode, a testbench run that keeps March C- going on all 36 macros at 1.0 GHz
over the power window (``from_ns`` and ``to_ns``), and the partition's power
from a run of the same workload, since a hardened block counts with its own
run's power. The IR sources are those of this configuration.
