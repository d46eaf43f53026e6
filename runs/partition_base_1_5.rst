===================
Partition base 1.5
===================

Release 1.5 lays the 1.0 GHz partition out afresh from its unchanged RTL
with spare cells, under the 1.3 top, whose layout does not change
(*Kushiro-REDM specification*, section Release 1.5). This record gives the
plan, the mix, the runs that led to the layout, the boundary comparison with
the 1.0 partition and the figures before and after. The runs are
``antenna-1-5-*`` and ``top-1-5-*`` in the table of runs.

Plan and mix
============

The netlist is the 1.0 partition's (12,984 cells). Every pin is placed
from the 1.0 partition's routed DEF at the floorplan, which reported
``partition pins: 396 pins as in the 1.0 partition``. ``make spare-mix-1-5``
counted 1,289 cells in the fan-in of the 899 control registers and gave the
kit of 26 gates to which a buffer and an XOR were added (specification,
section Spare cells of the partition, Mix).

The distance rule came from the 1.0 layout: the tenth percentile of setup
slack at the partition's 5,021 register inputs, each at its worst over
``func``, ``capture``, ``mbist`` and ``shift`` at the slow corner, on an
extraction made as sign-off makes it, was 342.3 ps (342.0 ps in ``func``
alone). The FIFOs (728 ps), the rotator (569 ps) and the bank reads (390
ps) set it. The write control (41.6 ps) and the command input (47.7 ps)
keep far less, since their pin registers hold only the port budget.

Runs
====

Each run below went from the netlist to GDS in about three minutes on 8
threads, so each change was judged on the routed layout.

==================  ==============================================  ======================================
run                 change                                          result
==================  ==============================================  ======================================
antenna-1-5-first   lattices at the core's corner offset            12 clusters, 5 of them in empty
                    (fewest points first, ties to the lowest        corners of the strip and at the
                    offset)                                         channels' ends; routed clean, flow
                                                                    slack +39.1 ps
antenna-1-5-spread  ties broken by the registers' distance from     12 clusters, still three at the
                    the points                                      die's corners; routed clean, +26.2
                                                                    ps; not signed off
antenna-1-5-slide   each kept point slides toward the mean of its   12 clusters, every one beside logic
                    registers while it still reaches them all       it serves; SIGNOFF PASS, but the
                                                                    all-macro MBIST drop failed
antenna-1-5         the macro clock buffers set two rows lower      SIGNOFF PASS, MBIST drop 0.44%
==================  ==============================================  ======================================

The MBIST failure of ``antenna-1-5-slide`` was::

    FAIL  ir  drop/VSS: 0.61343 % (at most 0.6), 4.29 mV at _15185_ (198.99, 124.74)

The hot spot was 1.5 um wide, at the east end of the core's top row in the
channel of the fourth macro pair, where ``u_bank_h1_b3_u_macro_clock_buffer``
(a ``BUFx12`` that drives a macro clock every cycle of March C-) had been
legalized into the top row (124.47 um). The 1.0 layout has it one row lower
(124.2 um) and dropped 0.50%. The nearest M6 straps end about 2.5 um below
that row and the nearest M5 strap of the core grid stands 4.3 um to the
west, since the next one lies in the macro's halo. This is the corner that
the 1.0 partition's first IR run found (run record *Partition IR drop*). The
grid is the 1.0 partition's, so the fix is in placement: a copy of the clock
repair sets each macro clock buffer two rows lower before legalization, and
all eight now stand at 123.66 or 123.93 um.

Spare placement
===============

.. figure:: ../doc/images/redm_antenna_1_5_spares.png
   :width: 800
   :alt: the routed 1.5 partition with its 12 spare clusters

   The routed 1.5 partition (``make picture-antenna-1-5``), macros in blue,
   standard cells in grey and the spare clusters in orange.

The plan put eight clusters in the strip toward the band and four in the
channels between the macro pairs. The slide draws the two lattices' points
toward the same registers, so most clusters stand in pairs, one of each
lattice. Every cluster stands within 0.44 um of its planned point after
legalization, and its widest cell 3.4 um from the cluster's centre. The
spare report (``make spares-1-5``) gives:

============================================  ==========================
figure                                        1.5 partition
============================================  ==========================
spare cells                                   516: 336 gates, 12 flops,
                                              156 tie-low and 12 tie-high
share of instances (macros counted)           2.60% of 19,871
share of standard-cell area                   1.39%, 45.8 of 3,291.4 um2
registers with two clusters' mix in 98 um     100% of 5,021
worst register to nearest cluster             63.5 um
nearest spare of every type, median / worst   23.3 / 65.5 um
tenth percentile of register slack            342.6 ps (control 46.5 ps)
two-gate fix fits the register's slack        97.3% (control 89.8%)
one-gate fix fits the register's slack        97.5% (control 89.8%)
============================================  ==========================

The 50 registers with under 30 ps of slack take no fix through spares at
all, however near. They are the write control's and command input's pin
registers, whose slack is the port budget's (worst 20.6 ps at
``u_write_assembler.re_q[16]``).

Boundary with the frozen top
============================

``make arcs-1-5`` compares the 1.5 partition's Liberty views with the 1.0
partition's, arc by arc, per port and corner, right after the route and
before the partition's sign-off (``signoff-antenna-1-5`` depends on it).
Each port's bound is the 1.3 top's least slack at the endpoints that the
port reaches, over the five modes: hold at the fast corner and at the slow
corner with the four partitions as their 1.0 views on an extraction of the
1.3 top (``flow/scripts_1_5/boundary_slack.tcl``), and setup from flat
timing of both 1.3 layouts at the slow corner (``scripts/boundary_bounds.py``).
``scripts/arc_compare.py`` fails on any change beyond its port's bound.

In the working build of this release the comparison passed: 5,480 tables,
no change beyond its bound. The tightest margins:

========================  ==========  =========================================
port                      check       margin left of its bound
========================  ==========  =========================================
``pilot_ready``           setup, SS   0.84 ps
``fft_re[27]``            hold, FF    6.16 ps
========================  ==========  =========================================

The least bounds were 16.38 ps for hold at the fast corner
(``u_antenna0/fft_re[3]``), 69.39 ps for hold at the slow corner and
39.13 ps for setup at the slow corner. The comparison failed once, as it
must, on the 1.1 GHz grade's partition views (59 changes beyond their
bounds). The clean run repeats the comparison; its log is
``build/arcs_1_5/compare_1_5.txt``, and the release record gives its
figures.

How the comparison judges, and what it leaves out:

- A table is compared at the union of both views' index points, with
  interpolation where an index differs; output loads reach up to 1.25 times
  the load that the top puts on the port.
- A change of input capacitance is turned into delay at the driving top
  cell (14.6 ps/fF at SS and 6.3 ps/fF at FF on data, 1.44 and 1.25 ps/fF on
  the clock), a coarse model of the top's drivers.
- Hold at the slow corner was added to the two checks asked for, since the
  top's hold is signed off at both corners.
- Output transition tables and the clock pin's own arcs have no bound and
  are listed, not judged; setup at the fast corner is not checked.
- On ``fft_re[9]`` the top's setup slack fell 0.25 ps more than the
  comparison predicted; flat timing of the 1.5 partition under the 1.3 top
  (the project's checks) judges the boundary in full.

Figures before and after
========================

Sign-off figures of the 1.0 partition are those of its record row (release
1.0, rebuilt to its checksum since), and of the 1.5 partition those of
``antenna-1-5-signoff``.

=======================================  ===============  ===============
figure                                   1.0 partition    1.5 partition
=======================================  ===============  ===============
setup slack, every mode, slow corner     +37.3 ps         +16.6 ps
hold slack, both corners                 +5.4 ps          +5.0 ps
worst setup path                         FFT input        ``fft_re[28]`` to
                                                          ``re_q[28]``
instances (spares and macros aside)      19,352           19,347
spare cells                              none             516
cell area                                3,242.7 um2      3,292.1 um2
wire length                              192,913 um       192,100 um
clock latency, skew (flow)               198.2 to 216.6,  201.7 to 225.4,
                                         18.3 ps          23.7 ps
hold buffers (tree, route)               3,523, 965       3,550, 955
scan chains                              627 to 628       629 to 630
functional power                         34.8 mW          34.9 mW
functional drop, VDD / VSS               0.34% / n/r      0.35% / 0.42%
all-macro MBIST power                    36.1 mW          36.0 mW
all-macro MBIST drop, VDD / VSS          0.44% / 0.50%    0.39% / 0.44%
abstract (LEF)                           (reference)      equal
=======================================  ===============  ===============

The worst setup path moved from 37.3 to 16.6 ps on an FFT input register,
whose slack is the 200 ps that the port budget leaves inside the partition
and follows the clock's arrival at that register. The top sees such a change
only through the arcs above.

Unchecked and open
==================

The boundary bounds are read from the 1.3 top with the 1.0 partition's
views (hold) and from flat timing of the 1.3 layouts (setup); a port that
no path of the top passes in any mode has no bound and is listed.
