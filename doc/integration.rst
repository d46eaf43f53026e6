================================
Kushiro-REDM integration notes
================================

Kushiro-REDM is delivered as one hard block, ``redm_top``, about 460 x 306 um,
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
       lockup latches
   * - BIST and TAP register map
     - top
     - *Kushiro-REDM interface*, sections TAP and MBIST registers

The SRAM macros have typical timing views only, so the Liberty arcs that pass
through them are estimates.


Placement
=========

The top outline is fixed. The partition is placed four times in the corners of
the block, ``u_antenna0`` north-west and ``u_antenna1`` north-east at R0,
``u_antenna2`` south-west and ``u_antenna3`` south-east mirrored about the X
axis (MX), so that the band-facing edge of each copy faces the top band in the
middle. The FFT ports are on the west edge of the block, the pilot and data
streams on the east edge, and APB, JTAG, scan, test and reset ports on the
south edge near the middle. ``clk`` enters at the south-west corner.

The block uses M1 to M7 for signals, and M8 and M9 for its power grid up to
the bumps, so chip-level signals must not be routed across it.


Clock
=====

``clk`` must be delivered to the pin at the south-west corner. Inside the block
a trunk runs to the centre of the top band and four equal branches run to the
partitions. The insertion delay from the pin to the registers is budgeted at
250 ps in the top and 300 ps in a partition, 550 ps in all against the limit of
600 ps, with skew under 100 ps. The chip clock tree balances the block against
the FFT and the detector with this figure. The routed layouts give 368 to
435 ps from the pin to the registers at the slow corner, a skew of 67 ps over
all 23,823 sinks (project flat clock check, run record *Top route*).

``pclk`` (100 MHz) and ``tck`` (25 MHz) are asynchronous to ``clk``. In scan
shift, ``clk`` and ``pclk`` must be driven at 100 MHz with aligned edges,
because some chains pass between the two domains.


Power
=====

The block is fed from bumps on a 50 um grid over its whole area, with VDD and
VSS alternating. M8 and M9 of the top carry the bump current down to M7 and to
the partitions' M6 supply pins. The static IR drop inside the block is held to
2.4% of the rail at the computed power, so that the 3% limit holds at 1.25
times the larger of full-rate demapping and all-macro MBIST. Each partition
takes 34.8 mW on the functional workload and 36.1 mW on all-macro MBIST (sign-off
power, an estimate because the SRAM views are typical only).


Resets
======

Each of ``rst_n``, ``presetn`` and ``trst_n`` may be asserted at any time and
is released through a synchronizer in its clock domain. A reset must be
released only after its clock is running, because the release needs clock
edges to pass the synchronizer. ``trst_n`` needs no ``tck`` edge to clear the
TAP, and it must be asserted at power-up so that MBIST cannot take the SRAMs.

While ``rst_n`` is low and for two ``pclk`` edges after it rises, APB accesses
other than ``ID`` answer ``PSLVERR``. An access that is waiting for the core
when ``rst_n`` is asserted also ends with ``PSLVERR``, and must be repeated
after the reset. Software waits for the core reset to end, writes ``NUM_RB``
and the descriptors, sets ``DESC_READY`` and then sets ``CTRL.ENABLE``.

After an MBIST run the SRAM contents are undefined. ``MBIST_CTRL.run`` must be
cleared before the core is reset with ``rst_n``, because a run bit still set
when the reset ends starts MBIST again. The descriptors are then written again
before functional use.


Detector interface
==================

``data_ready`` must never wait for pilots that are still to be delivered. Both
streams of an antenna are fed by one sequencer, so a detector that holds
``data_ready`` until it has received the pilots of a symbol stalls the pilots
as well and deadlocks the partition. A detector that needs the pilots first
must buffer the data. Each symbol ends on each stream with an empty beat that
carries ``last``, and no other beat carries it.


Status
======

The partition is signed off. The top is routed to GDS with the partitions
merged, and its open sign-off items are listed in the repository's pending list:
the east stream outputs have no top port buffer, the partitions' scan inputs
through the lockup latches are outside the equivalence checks, and the top's
drop on the MBIST workload is still to be confirmed. The hand-off views are
built by ``make route-antenna views-antenna route-top`` and are not released.
