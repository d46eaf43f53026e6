==============
Slot stop ECO
==============

Release 1.1 adds ``CTRL.SLOT_STOP`` (*Kushiro-REDM interface*, section Slot
stop) to the routed top of release 1.0 as an ECO (*Kushiro-REDM
specification*, section Release 1.1). The RTL patch changes the core
registers, the merge, the list ring, the burst issuer and the control block
that joins them. The partition is not touched. This record gives the run
``eco`` of the table of runs, made by ``make route-eco`` and signed off by
``make signoff-eco`` in the clean run of the *Release 1.1* record.

The change
==========

Synthesis of the patched copy gave 16,345 cells (1.0: 16,265). The
comparison with the routed 1.0 netlist proved 10,538 of the new netlist's
18,153 nets equal to routed nets and then compared 5,727 register, macro,
partition and port inputs. Five inputs differ and two registers are new::

    changed endpoints 5, cells added 46 (registers 2), cells removed 21, layout-only differences 32

==============================================  ====================================================
input                                           reason
==============================================  ====================================================
``u_control.u_core_registers.enable``           cleared by the hardware when a stop completes
``u_control.u_merge.state[0]``                  the merge does not begin symbol 0 while a stop waits
``u_control.u_core_registers.reg_rdata[1]``     ``CTRL`` bit 1 on a read
``u_control.u_core_registers.reg_rdata[3]``     ``STATUS`` bit 3, stop complete
``u_control.u_core_registers.reg_rdata[4]``     ``STATUS`` bit 4, the merge's memory
``u_control.u_core_registers.slot_stop``        new register
``u_control.u_core_registers.stopped``          new register
==============================================  ====================================================

The 32 layout-only differences are the partitions' scan inputs, which the
layout wires to the top's scan segments, and are left alone. The new logic
is 44 gates, copied from the new netlist down to nets that the routed
netlist already carries. The gates that fed the five changed inputs and fed
nothing else, 19 gates and 2 slew buffers, are removed. The two new
registers are scan flops on the clock leaf of
``u_control.u_core_registers.desc_memory`` and are put on its chain just
ahead of it, so that chain grows by two flops and the chains still hold 746
to 748 flops.

Placement and route
===================

The fillers were taken out and every cell of the start was locked while the
placer put the 46 new cells in free sites beside what they connect to. Two
of them moved more than 12 rows from their first place, the farthest 4.0 um.
The incremental route then rerouted the 152 nets whose pins changed, among
them the clock leaf and the scan enable leaf of the new registers, and left
no violation::

    eco: cells added 46, removed 21, nets rerouted 152
    [INFO DRT-0199]   Number of violations = 0.

Sign-off counts 182 rerouted nets, because the router also moved some
neighbours' wires. The frozen check passes with only the 21 removed cells and
the two new clock sinks as exceptions.

Timing view and repair
======================

The edited layout was extracted by the open extractor as sign-off extracts
it and timed in the ``func`` mode at both corners before any repair
(*Top timing against sign-off*, section ECO view). Nothing was negative, so
nothing was repaired::

    eco view before repair, func: setup 51.42 ps slow, 220.20 ps fast; hold 13.66 ps slow, 1.58 ps fast
    eco repair: 0 cells added or resized

The router's own timer, on the same layout and extraction, read the worst
setup at the slow corner 2.9 ps lower (48.57 ps on ``mbist_active`` into the
ring level, which sign-off times at 53.96 ps), so the open timer's view
decides.

Before and after
================

Figures of 1.0 are the sign-off run of the *Release 1.0* record, figures of
1.1 that of this release's clean run. Slack, power and IR drop rest on the
SRAMs' typical-only views and are estimates.

==================================  ================  ================
figure                              1.0               1.1
==================================  ================  ================
setup, worst over modes, SS         +51.6 ps          +51.5 ps
hold, worst over modes, FF          +1.6 ps           +1.6 ps
flat setup / hold                   +24.0 / +5.0 ps   +25.2 / +5.0 ps
IR drop, func / MBIST               1.47% / 1.52%     see Release 1.1
power, func workload                158.4 mW          158.4 mW
instances of the top                24,531            24,556
cell area                           3,413.5 um2       3,416.4 um2
wire length                         358,767 um        360,062 um
==================================  ================  ================

What failed or was not run
==========================

- The router's own netlist update was tried first on the synthesized netlist
  and removed the scan stitching (``tools/logs/eco_update_netlist_trial.txt``),
  so the edits are found and made by the project's scripts.
- A first comparison by random simulation alone missed the change of
  ``enable``, whose new term needs about 30 register bits at chosen values.
  Every endpoint whose simulation agrees is now proved by the solver.
- A second RTL draft that discarded the merge's run-ahead at a stop failed
  two 1.0 testbench runs and was dropped (*Kushiro-REDM design review*, rows
  28 to 31).
- The ECO was not repaired, so the repair path of ``flow/scripts/eco_repair.tcl``
  has not run on this change.
