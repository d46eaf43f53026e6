================================
Kushiro-REDM integration notes
================================

Kushiro-REDM is delivered as one hard block, ``redm_top``, of 470 x 306 um,
which contains four placed copies of the hardened partition ``redm_antenna``.
It serves four receive antennas between the FFT and the detector and runs its
core at 1.0 GHz. The ports, registers and timing rules are given in
*Kushiro-REDM interface*, and the design in *Kushiro-REDM specification*.


Hand-off views
==============

The Makefile builds the views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - view
     - levels
     - notes
   * - GDS
     - top
     - merged with the partition and the SRAM macros
   * - LEF abstract
     - top, partition
     - pins, routing obstructions and supply pins
   * - Liberty
     - top, partition
     - one per sign-off corner, setup at SS 0.63 V 100 C and hold at SS and
       FF
   * - gate-level netlist
     - top, partition
     - after scan insertion, with the SRAMs as macros
   * - SPEF
     - top, partition
     - one per sign-off corner
   * - SDC
     - top, partition
     - one per mode, ``func``, ``shift``, ``capture``, ``mbist`` and
       ``jtag`` at the top and the first four at the partition
   * - scan-chain definition
     - top
     - 32 chains from ``scan_in[i]`` to ``scan_out[i]``, with flop order and
       lockup latches (section Scan-chain definition)
   * - spare cells and changed masks
     - top, from release 1.2
     - every spare's name, cell, location and, from 1.3, state, and from
       1.3 the masks that changed against 1.2 (section Spare cells)
   * - BIST and TAP register map
     - top
     - *Kushiro-REDM interface*, sections TAP, MBIST registers and March C-
       through the TAP

The SRAM macros have typical timing views only, so the Liberty arcs that pass
through them are estimates.


Parasitics
----------

Each level's SPEF files are one extraction of its routed layout by the open
extractor, with the kit's rules file (``rcx_patterns.rules``) and the
platform's cut resistances, made as sign-off makes its own. The manifest
states, for each file, that it equals sign-off's extraction of the same
layout but for its date, when a sign-off run of that layout is in the build.
The kit holds a single extraction model, so the slow and the fast file of a
level are the same file.

Release 1.0 handed off the flow's own extraction instead, made in its final
report by the router. The table gives the worst slack of the check that binds
at each corner in the ``func`` mode, each corner timed alone on the routed
1.0 netlist, with that file and with sign-off's extraction. The top is timed
with the partition's timing view, so its figures are estimates.

=========  ======  =====  ===============  ===============  ==========
level      corner  check  flow's SPEF      sign-off         difference
=========  ======  =====  ===============  ===============  ==========
top        SS      setup  48.42 ps         51.77 ps         -3.35 ps
top        FF      hold   3.74 ps          1.50 ps          +2.24 ps
partition  SS      setup  35.39 ps         37.23 ps         -1.84 ps
partition  FF      hold   4.99 ps          5.41 ps          -0.42 ps
=========  ======  =====  ===============  ===============  ==========

The flow's file thus read the top's hold at the fast corner 2.2 ps kinder
than sign-off does, which is why the files handed off are now sign-off's.
The Liberty views are still timed with the flow's extraction.


Outline and pins
================

The die is 470 x 306 um. The four partitions sit in its corners,
``u_antenna0`` north-west and ``u_antenna1`` north-east at R0, ``u_antenna2``
south-west and ``u_antenna3`` south-east mirrored about the X axis (MX), so
that the band-facing edge of each copy faces the top band in the middle. A
strip of 9 um along the east and the west edge holds rows for the port
buffers.

=========================================================  ======  ============  ======
ports                                                      count   edge          layer
=========================================================  ======  ============  ======
``fft_*``                                                  140     west          M4, M6
``pilot_*``, ``data_*``                                    1,080   east          M4, M6
``apb_*``, ``jtag_*``, ``pclk``, ``tck``, ``rst_n``,       155     south, at     M5
``presetn``, ``trst_n``, ``scan_*``, ``test_mode``                 the foot of
                                                                   the channel
``clk``                                                    1       south, at     M5
                                                                   the west end
=========================================================  ======  ============  ======

On the east and west edges each port stands at the height of its partition pin
where that partition lies on the same edge, and in the band for the two
partitions on the far side, so all side ports lie near the band. The LEF
abstract gives every pin's position. The block routes signals on M1 to M7 and
uses M8 and M9 for its power grid up to the bumps, so chip-level signals must
not be routed across it.


Clock
=====

``clk`` enters at the south-west corner. A buffered trunk runs to the centre of
the band and four equal branches run to the partitions' clock pins, so the far
partition sees no more trunk than the near one (run record *Top route*,
section Scan and clock structure). The top's own registers are clocked 40 ps
ahead of the partitions' registers on purpose. The ready inputs count their
500 ps port delay from the block's mean register clock and cross the band to
the west partitions, and with both levels' registers level they missed setup
by 17 ps (run record *Top route*, section Ready inputs against the reference
register).

==============================  =============
item                            budget
==============================  =============
insertion in the top            250 ps
insertion in the partition      300 ps
total insertion                 550 ps
limit                           600 ps
skew over all ``clk`` sinks     under 100 ps
==============================  =============

The project's flat clock check counts every ``clk`` sink, the 36 SRAM clock
pins among them. At the slow corner it reads 395 to 458 ps from the pin, a
skew of 62.4 ps over 24,255 sinks, on the 1.0 GHz layouts of release 1.6, and
397 to 481 ps, a skew of 83.8 ps over 24,208 sinks, on those of the 1.1 GHz
grade (run record *Release 1.6*).

==========================  ====================  ====================
sinks                       1.0 GHz               1.1 GHz grade
==========================  ====================  ====================
top's own registers         4,087, 395 to 407 ps  4,088, 397 to 414 ps
top's SRAMs                 4, 409 to 415 ps      4, 410 to 424 ps
each partition's registers  5,033, 428 to 458 ps  5,021, 445 to 475 ps
each partition's SRAMs      8, 436 to 453 ps      8, 470 to 481 ps
==========================  ====================  ====================

The port budgets count from the mean clock arrival at the block's registers,
so the chip clock tree must balance that mean, about 450 ps after the pin at
the slow corner, against the FFT's and the detector's registers.

``pclk`` (100 MHz) and ``tck`` (25 MHz) are asynchronous to ``clk``. ``pclk``
clocks only the APB bridge and the scan lockup latches behind it, and ``tck``
only the TAP. In scan shift, ``clk`` and ``pclk`` must be driven at 100 MHz
with aligned edges, because some chains pass between the two domains.


Port budgets
============

Each budget is the time outside the block, counted from the clock's mean
arrival at the block's registers. The minimum delays are 0.

===========================================  ========  ==========  ==================================
ports                                        clock     each way    note
===========================================  ========  ==========  ==================================
``fft_valid``, ``fft_last``, ``fft_re``,     ``clk``   400 ps
``fft_ready``
``pilot_*``, ``data_*``                      ``clk``   500 ps      ready inputs included
``apb_*``                                    ``pclk``  4.5 ns
``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``     ``tck``   20 ns       ``jtag_tdo`` against the falling
                                                                   edge
``scan_in``, ``scan_out``                    ``clk``   2 ns        in shift, 400 ps in other modes
``scan_en``, ``test_mode``                   ``clk``   0 ps        constant within a mode
``rst_n``, ``presetn``, ``trst_n``           none                  asynchronous, released through
                                                                   synchronizers
===========================================  ========  ==========  ==================================

The partition's own budgets, and the share of the cycle left to the top's
routes, are derived in *Kushiro-REDM specification*, section Port budgets.


Power
=====

The block is fed from bumps at a pitch of 50 um over its whole area, with VDD
and VSS alternating. Each bump pad is 16 um wide on two M9 straps of its net.
M8 and M9 of the top carry the bump current down to M7 and to the partitions'
M6 supply pins. The static IR drop must stay within 3% of the rail at 1.25
times the larger of full-rate demapping and all-macro MBIST, which is 2.4% at
the computed power. Because the drops of the two levels add, 0.6% goes to the
partition and 1.8% to the top.

=====================  =============  ==========  ===========
level                  share          functional  MBIST
=====================  =============  ==========  ===========
partition              0.6%           0.34%       0.50%
top                    1.8%           1.47%       1.52%
=====================  =============  ==========  ===========

The measured drops are the worst rail of each workload in the sign-off runs
of the run record *Closure*.

Each partition takes 34.8 mW on the functional workload and 36.1 mW on
all-macro MBIST, and the whole block 158.4 mW and 164.0 mW. These figures are
estimates, because the SRAM views are typical only.


Resets
======

Each of ``rst_n``, ``presetn`` and ``trst_n`` may be asserted at any time, and
is released through a two-flop synchronizer of its own clock. ``rst_n`` must
stay low for at least three ``pclk`` periods (30 ns at 100 MHz). An access
decided at one of the first two ``pclk`` edges after the fall still sends its
request to the core, where it arrives up to two ``pclk`` periods and three
``clk`` cycles after the fall. The core leaves reset two ``clk`` edges after
the rise, and if it has already left reset when the request arrives, it serves
the request although the access ends with ``PSLVERR``. A reset must be
released only while its clock is running, because the release needs two edges
of that clock. No order between the three is needed. ``trst_n`` must be low at
power-up, because ``MBIST_CTRL.run`` is otherwise cleared only by ``tck`` edges
in Test-Logic-Reset, and a random 1 there would start MBIST and take the SRAMs.
It is released with ``jtag_tms`` high, so that the TAP stays in
Test-Logic-Reset, and it can stay low through functional operation. The
testbench releases ``trst_n``, ``presetn`` and ``rst_n`` in that order.

============  ========  ===============================================================
reset         clock     effect of this reset alone
============  ========  ===============================================================
``rst_n``     ``clk``   The partitions and the top's control return to their reset
                        state. ``fft_ready`` and the stream valids fall two ``clk``
                        edges after the assertion, and a beat on show is withdrawn.
                        ``CTRL``, ``NUM_RB`` and ``DESC_READY`` take their reset
                        values, and the SRAMs keep their contents. A run of MBIST
                        stops, and starts again at the release if ``run`` is still 1.
``presetn``   ``pclk``  The APB bridge returns to idle. The core registers keep their
                        values and the streams keep running.
``trst_n``    ``tck``   The TAP enters Test-Logic-Reset and ``run`` is cleared. A run
                        of MBIST stops, and the SRAM contents are then undefined, so
                        the core must be reset before use.
============  ========  ===============================================================

The APB outcomes at a reset, including the accesses that answer ``PSLVERR``
around a core reset, are given in *Kushiro-REDM interface*, sections APB
registers and Shared resources, and the full effect of each reset in
*Kushiro-REDM specification*, section Resets. After a core reset, software
waits until accesses stop answering ``PSLVERR``, writes ``NUM_RB`` and the
descriptors, sets ``DESC_READY`` and then sets ``CTRL.ENABLE``. The testbench
runs ``reset_core``, ``reset_apb`` and ``reset_tap`` each assert one reset
alone in mid-traffic and access the block right after its release.


Streams
=======

``data_ready`` must never wait for pilots that are still to be delivered. Both
streams of an antenna are fed by one sequencer in RE order. A stalled stream
whose output FIFO is full holds the sequencer at the next cycle that feeds
it, at the latest at the end-of-symbol command, and the other stream goes on
until then. A detector that holds ``data_ready`` until it has received the
pilots of a symbol stalls the pilots behind the held data beats and deadlocks
the partition. A detector that needs the pilots first must buffer the data.
Holding ``pilot_ready`` low is allowed. The data stream then goes on until
the pilot FIFO is full and the sequencer reaches a cycle with a pilot RE or
the end of the symbol.


Descriptor ready flags
======================

The two descriptor memories hold alternate slots of 14 symbols, memory 0 the
first slot after a core reset, and each has its flag in ``DESC_READY``. The
driver keeps one slot ahead of the merge. It writes a slot into a memory whose
flag is clear and then sets the flag by writing 1 to its bit. The hardware
clears the flag once the slot's last symbol has been merged, and the driver can
then write the next-but-one slot into that memory while the other one is read.
A memory whose flag is set refuses writes with ``PSLVERR``, and the flag must
be set only once the slot is complete, because the merge may start on it at
once. When the next memory's flag is still clear, the merge waits (``STATUS``
bit 1), and the readout and with it the FFT input wait too, with no data
lost. The register details are in *Kushiro-REDM interface*, section
Descriptor window.


Stopping between slots
======================

From release 1.1 the driver stops the carrier at a slot boundary by writing
``CTRL`` = 3 (``ENABLE`` and ``SLOT_STOP``) and polling ``STATUS`` until bit 3
(stop complete) reads 1. The slot that ends is the one that the merge has
begun last, which can lie beyond the slot being read out when the driver
keeps more than one slot ready, so the driver reads ``STATUS`` bit 4 for the
memory of the next slot and counts slots by ``SYMBOLS_DONE`` differences. The
stop leaves ``ENABLE`` at 0, so the driver can then change ``NUM_RB`` and set
``ENABLE`` again, and the next slot is formed from symbol 0 at the new size. The partitions may still deliver up to
four commands and their FIFOs' beats after the stop completes. Before a core
reset or an MBIST run the driver waits until the streams have shown the
last beat of symbol 13 on every antenna, which no register shows. The FFT
symbols of the next slot that are already buffered are read at the size in
force when ``ENABLE`` is set again. A write of ``ENABLE`` = 0 still holds the
carrier at once, in the middle of a symbol, and ``ENABLE`` at 0 with bit 3 at
0 after a core reset is not a completed stop (*Kushiro-REDM interface*,
section Slot stop).


Changing the carrier size
=========================

From release 1.3 the top refuses a write to ``NUM_RB`` while
``CTRL.ENABLE`` is 1. The write answers ``PSLVERR``, ``NUM_RB`` keeps its
value and ``STATUS`` bit 5 (write refused) is set. A 1.2 top takes such a
write, so a driver that ran on 1.2 must be checked for ``NUM_RB`` writes made
while the carrier is enabled. The driver changes ``NUM_RB`` only at a slot
boundary, that is after a core reset or after a completed slot stop (section
Stopping between slots). A write made after ``ENABLE`` = 0 alone is taken as
well, but the carrier may then be held in the middle of a slot, and the rest
of that slot is read at the new size (*Kushiro-REDM interface*, section APB
registers).

A ``PSLVERR`` on a ``NUM_RB`` write is then a driver bug, unless it comes
from a core reset, which also answers ``PSLVERR``. To tell the two apart, the
driver waits until accesses stop answering ``PSLVERR`` and reads ``STATUS``.
Bit 5 at 1 means that the write was refused and ``NUM_RB`` still holds the
old size. Bit 5 at 0 means that a core reset met the write, and the core must
be set up again as after any core reset. Bit 5 stays set until a ``NUM_RB``
write is taken or the core is reset. The outcomes at each meeting of
requests are given in *Kushiro-REDM interface*, sections APB registers and
Shared resources.


Spare cells
===========

From release 1.2 the top holds spare cells for changes made in metal alone
(*Kushiro-REDM specification*, section Spare cells). They stand in 40
clusters in the band between the partitions, four in the edge strips and
one pair of ``pclk`` flops among the APB registers; the hand-off lists each
(``redm_top_spares.csv``: name, cell, location). Every spare instance and
net begins with ``spare_``. A spare gate's inputs are tied low by a tie cell
of its cluster, its output is open, and it is marked do-not-touch. A change
that uses it clears the mark, cuts the gate's inputs from the tie net,
connects them and its output, and leaves the other spares on the tie net. A
spare flop is a scan flop on a chain, with D tied low through a tie cell of
its own, so a change that takes one keeps its scan input and output on the
chain, and the scan-chain definition already lists it. A sign-off setting
that must name the spares can match ``spare_*``.

A change inside ``redm_antenna`` needs a new base of the partition, which
holds no spares, and so does a change that needs a ``tck`` register or a
register with an asynchronous reset at the top.

Release 1.3 took 15 spares (14 gates in clusters ``c15``, ``c18`` and
``c21``, and the flop ``spare_c18_flop_0``) for the ``NUM_RB`` write guard.
Its spare list adds a column ``state`` (``free`` or ``taken``), and its
hand-off adds ``redm_top_masks.txt``, the layer-by-layer comparison of its
GDS with the 1.2 top's, which names the masks to be made again: M2 to M5
and V1 to V4. A taken spare flop keeps its instance name and its place on
its chain, so the scan-chain definition of 1.3 equals that of 1.2.


Test modes
==========

=============  ===============  =============  ==============  ==================  ===================
mode           ``test_mode``    ``scan_en``    ``clk``         resets              TAP
=============  ===============  =============  ==============  ==================  ===================
scan shift     1                1              100 MHz, edges  ``rst_n`` and       ``trst_n`` low
                                               aligned with    ``presetn`` high
                                               ``pclk``
capture        1                0              1.0 GHz,        ``rst_n`` and       ``trst_n`` low
                                               launch on       ``presetn`` high
                                               capture
MBIST          0                0              1.0 GHz         all three           ``tck`` up to
                                                               released            25 MHz
=============  ===============  =============  ==============  ==================  ===================

In test mode the reset synchronizers are bypassed, so the reset pins drive
the resets directly and are held high from the last shift through launch and
capture. The TAP and the synchronizer flops
are not scanned, and ``trst_n`` low keeps the TAP in Test-Logic-Reset so that
MBIST cannot start during scan.

For MBIST the core runs at speed with the functional set-up, because the
sequencer and the engines are reset by ``rst_n`` like the rest of the core.
MBIST holds off the FFT input, the streams and the descriptor window, as
*Kushiro-REDM interface*, section Shared resources, gives. The TAP sequence,
the expected ``jtag_tdo``, the run time and the steps after the run are given
in *Kushiro-REDM interface*, section March C- through the TAP.


Scan-chain definition
=====================

The block has 32 scan chains. Chain i runs from ``scan_in[i]`` through a
segment of the top's own flops, a lockup latch, and chain i mod 8 of partition
i/8 (``u_antenna0`` to ``u_antenna3``), to ``scan_out[i]``. Every scanned flop
is a rising-edge scan flop clocked from ``clk`` or ``pclk``. A lockup latch
follows each top segment, and one more stands wherever a top segment passes
between ``clk`` and ``pclk`` flops. Each latch is clocked by the flop that
launches into it and is transparent while that clock is low, so it adds no
shift cycle. The kit's scan flop has only an inverted output, so each flop
passes on the complement of what it holds.

The partition is also delivered with a definition of its own 8 chains, from
``scan_in[k]`` to ``scan_out[k]`` of ``redm_antenna``, without lockup latches.


Format
------

``make scan-definition`` writes the definition of each level from the chains
traced in its routed database, together with the case analysis and clock
periods of the level's ``shift`` constraints. The files are
``build/handoff/redm_top/redm_top_scan.json`` and
``build/handoff/redm_antenna/redm_antenna_scan.json``. Both are JSON with one
line per element. ``make check-scan-shift`` compares every chain traced in the
final netlists with the definition and fails on any difference in ports,
length, order, inversion, clock or active edge. Its shift simulation then takes
the expected lengths, order and inversions from the definition.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - level
     - field
     - meaning
   * - file
     - ``design``
     - ``redm_top`` or ``redm_antenna``
   * - file
     - ``shift.constants``
     - value of each input held by case analysis in shift (``scan_en`` 1,
       ``test_mode`` 1)
   * - file
     - ``shift.clocks``
     - each clock port used by a chain element, with its shift period in ps
   * - file
     - ``chain_count``, ``longest``
     - number of chains, and the length of the longest one in flops
   * - file
     - ``generator``, ``sources``
     - script and inputs that wrote the file
   * - chain
     - ``index``, ``scan_in``, ``scan_out``
     - chain number and its input and output ports
   * - chain
     - ``length``
     - number of flops, which is the number of shift cycles from
       ``scan_in`` to ``scan_out``
   * - chain
     - ``output_inverted``
     - true where ``scan_out`` gives the complement of the bit shifted in at
       ``scan_in``
   * - chain
     - ``elements``
     - flops and lockup latches in shift order, the element nearest
       ``scan_in`` first
   * - element
     - ``kind``
     - ``flop`` or ``latch``
   * - element
     - ``instance``
     - instance path in the netlist of the level. A slash separates the
       partition instance from the cell name, and the dots inside a cell name
       belong to the name (``u_antenna2/u_bank_read.g_bank[0].word[23]$_DFF_P_``).
   * - element
     - ``inverted``
     - true where the element holds the complement of the bit shifted in at
       ``scan_in``
   * - element
     - ``clock``
     - clock port of the element
   * - element
     - ``active``
     - ``rise`` for a flop that takes data on the rising edge, ``low`` for a
       latch that is transparent while its clock is low

To load the value v into an element, shift in v XOR ``inverted`` at the
element's position. A value h held in an element leaves at ``scan_out`` as
h XOR ``inverted`` XOR ``output_inverted``.


Shift and capture
-----------------

Scan runs with the following inputs held for the whole test:

=================  =========================================================
input              value
=================  =========================================================
``test_mode``      1, so the core and APB resets come straight from their pins
``rst_n``          1
``presetn``        1
``trst_n``         0, so the TAP stays in Test-Logic-Reset and MBIST is idle
``tck``            stopped
=================  =========================================================

In shift, ``scan_en`` is 1 and ``clk`` and ``pclk`` run at 100 MHz with their
rising edges aligned at the ports. The lockup crossings between them are timed
as synchronous in the ``shift`` constraints, so the two clocks must not be
skewed at the pins. The ``shift`` constraints take ``scan_in`` to be stable
from 2 ns after a rising edge of ``clk``, and ``scan_out`` to be valid 2 ns
before the next rising edge, where the tester strobes it.

A pattern is applied as follows:

#. With ``scan_en`` at 1, give ``longest`` shift cycles. A chain shorter than
   the longest takes its first bits as padding. The bits that leave
   ``scan_out`` in these cycles are the previous pattern's unload.
#. Set ``scan_en`` to 0 while ``clk`` is low, at least half a shift period
   before the next rising edge. ``scan_en`` is set by case analysis in every
   mode, so its buffer tree is not timed.
#. Capture. In ``capture`` mode ``clk`` gives a launch edge and a capture edge
   1.0 ns apart, with every input unchanged between them. ``pclk`` stays at
   its 10 ns period, and its crossings with ``clk`` are asynchronous in
   capture, so a pattern must mask any value that crosses between the two
   clocks.
#. Set ``scan_en`` back to 1 while ``clk`` is low and unload the chains while
   the next pattern is loaded.

The shift simulation runs this procedure on the final netlists of the
partition and of the top, without cell delays. It loads every chain twice over, checks the output of each chain and, over the
last 16 shift cycles, the state of every flop against the definition. It then
gives one capture edge on ``clk`` and ``pclk`` together at the shift rate and
checks every unloaded bit against the value the flop captured. The at-speed
launch and capture pair was not simulated. Its timing is signed off in the
``capture`` mode.


Speed grade 1.1 GHz
===================

The 1.1 GHz grade of release 1.4 replaces the 1.3 top in the modem's
floorplan. Its outline, ports, their layers and shapes and their order are
those of the 1.3 top, and its function is that of the current 1.0 GHz
release, cycle for cycle.
``make handoff`` builds its views into ``build/handoff/redm_antenna_1100``
and ``build/handoff/redm_top_1100``, beside those of the earlier releases,
with the same file names. They add a typical corner to the Liberty views
(SS, TT and FF), and the top's Liberty is built against the grade
partition's.

In the grade ``clk`` runs at 1.1 GHz (909 ps) in ``func``, ``capture``,
``mbist`` and ``jtag``, so the launch and capture edges of ``capture`` are
909 ps apart. Shift stays at 100 MHz, ``pclk`` at 100 MHz and ``tck`` at 25
MHz. The top's port budgets are those of section Port budgets, in ps, and
the crossings between ``clk`` and ``pclk`` or ``tck`` are bounded at 909 ps.
The partition's ready inputs take an input delay of 630 ps (249 ps inside
the partition), and every other registered partition pin 679 ps.

======================  ==============  ==========  ======
level                   share           functional  MBIST
======================  ==============  ==========  ======
partition               0.6%            0.38%       0.40%
top                     1.8%            1.60%       1.66%
======================  ==============  ==========  ======

The grade's top holds the spare clusters of release 1.2 (1,764 spares), and
its spare list is handed off as for 1.2. A fix through them reaches two gate
levels on nine registers in ten (*Kushiro-REDM specification*, section
Speed grade 1.1 GHz).

Release 1.5
===========

Release 1.5 is the next base of the 1.0 GHz partition, with spare cells,
under the 1.3 top unchanged. The partition's outline, pins, their layers,
shapes and order, and its abstract are those of the 1.0 partition, and the
top's layout is the 1.3 top's byte for byte, so the top's LEF, ports and
wiring are those of release 1.3. The function is the 1.3 function. ``make
handoff`` builds its views into ``build/handoff/redm_antenna_1_5`` and
``build/handoff/redm_top_1_5``, with the same file names as the earlier
views and Liberty at SS, TT and FF. The top's GDS is a new merge of the 1.3
top with the 1.5 partition, and the top's Liberty is built against the 1.5
partition's.

The partition's timing arcs at its pins are compared with the 1.0
partition's per port and corner, each change bounded by the 1.3 top's slack
at the endpoints that the port reaches (*Kushiro-REDM specification*,
section Release 1.5). The partition's spare list,
``redm_antenna_spares.csv``, gives 516 spares in 12 clusters (``a00`` to
``a11``), each cell with its name, type and place. The top's list is the 1.3
top's. The scan chains of the top grow by the partitions' spare flops, to
749 to 751 flops, and the scan-chain definitions give the new lengths.

======================  ==============  ==========  ======
level                   share           functional  MBIST
======================  ==============  ==========  ======
partition               0.6%            0.42%       0.44%
top                     1.8%            1.47%       1.51%
======================  ==============  ==========  ======

Release 1.6
===========

Release 1.6 replaces the top of both products with one built from the mended
sources and laid out afresh: at 1.0 GHz over the 1.5 partition, and in the
grade over the grade partition. The partitions are unchanged, and each top
keeps the outline, ports, port layers, shapes and order of the 1.3 top. The
function is the 1.3 function with two changes. The merge keeps the order of
the list where a run ends inside another (*Kushiro-REDM specification*,
section Merge), and the APB bridge answers around a core reset as section
Resets of the specification gives. ``make handoff`` builds the 1.0 GHz top's
views into ``build/handoff/redm_top_1_6``, beside the 1.5 partition's, and the
grade top's into ``build/handoff/redm_top_1100``, with the same file names as
the earlier views and Liberty at SS, TT and FF. The top's scan chains hold
759 to 761 flops at 1.0 GHz and 757 to 759 in the grade.

Release 1.7
===========

Release 1.7 changes the 1.6 top of both products in metal alone, through
its spare cells, so that the APB bridge's core handshake leaves its busy
state one bit at a time at a core reset. The APB outcomes are those that
section Resets of the specification gives, and the function is otherwise
that of release 1.6. The cells, their places, the pins, the clock tree and
the scan chains are those of release 1.6. The 1.0 GHz top takes four spare
gates and the grade's top five, in clusters ``c23`` and ``c24``, and in each
19 nets are routed again on M2 to M5. ``make handoff`` builds
the views into ``build/handoff/redm_top_1_7`` and
``build/handoff/redm_top_1100_1_7``, as for release 1.6, with the spare list
marking the taken spares and ``redm_top_masks.txt``, which names the masks
to be made again: M2 to M5 and V1 to V4, and in the grade also V5 and M6,
where one rerouted net had a piece of its old wiring.

Release 1.8
===========

Release 1.8 changes the 1.7 top of both products in metal alone, so that
the MBIST status reads at a core reset as *Kushiro-REDM interface*, section
MBIST registers, gives it: no reset clears done or the fail bits, and done
falls one ``clk`` edge after active. The function is otherwise that of
release 1.7. The cells, their places, the pins, the clock tree and the scan
chains are those of release 1.7, and no spare is taken: three pins at
1.0 GHz and five in the grade move onto nets that the top already carries,
and four and five nets are routed again. ``make handoff`` builds the views
into ``build/handoff/redm_top_1_8`` and ``build/handoff/redm_top_1100_1_8``,
as for release 1.7, and ``redm_top_masks.txt`` names the masks to be made
again: M2 to M7 and V1 to V6.

Status
======

The hand-off views are built by ``make handoff`` from the routed databases
that ``make signoff`` leaves, into ``build/handoff``, with a manifest that
gives each file's run, commit and checksum. The sign-off state of each level
is given in the repository's README.
