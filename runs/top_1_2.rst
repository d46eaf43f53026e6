=================
Release 1.2 base
=================

Release 1.2 lays out the 1.1 function afresh as the next base of the top,
with spare cells for changes in metal alone (*Kushiro-REDM specification*,
sections Spare cells and Release 1.2). This record gives the worked case
behind the spare mix, the spares as planned and as placed, the layout runs
that led to the base, and the base's figures against release 1.1. The runs
are ``top-1-2-*`` in the table of runs.

The worked case
===============

The slot-stop change of release 1.1 added 44 gates and 2 registers for 5
changed register inputs (run record *Slot stop ECO*). Its edit list
(``build/eco/edits/slot_stop.tcl``, written by ``make eco-edits``) counted by
cell type:

======================  =====  ========================  ======
cell                    count  cell                      count
======================  =====  ========================  ======
``INVx1``               7      ``AO221x1``               2
``AND2x2``              6      ``AND4x1``                2
``AND5x1``              4      ``OA21x2``                2
``AO21x1``              4      ``OA332x1``               2
``AO32x1``              4      ``NOR2x1``                1
``AND3x1``              3      ``OR4x1``                 1
``AO332x1``             3      ``AO33x2``                1
``SDFHx1`` (registers)  2      ``OA22x2``, ``OA211x2``   1 each
======================  =====  ========================  ======

Runs
====

===============  ==================================================  ========================================
run              change                                              outcome
===============  ==================================================  ========================================
top-1-2-first    one lattice at 23 um, 14 band clusters of the       routed clean, 390 spares; a review of
                 class-average kit and 4 strip clusters, hold        the plan found the worked case out of
                 margin 8 ps after routing                           reach (design review, rows 37 to 48)
top-1-2-reach    two lattices at 21 um, half the worked case by      1,764 spares, every register reaches the
                 type in a band cluster, ties of 8, two pclk flops   worked case; flat timing missed the core
                 at one point, hold margin 5 ps                      reset into the east partitions by 42.4
                                                                     ps
top-1-2          the core reset bounded at 780 ps to the partition   the base: 1,808 spares, flat timing met
                 pins in the flow's constraints, the pclk flops at
                 the middles of the two halves of the APB registers
===============  ==================================================  ========================================

Flat timing of ``top-1-2-reach`` (``make checks-top-1-2``) failed in ``func``
at the slow corner::

    u_antenna1/rst_n_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  981.41 1023.80  -42.38 (VIOLATED)
    u_antenna3/rst_n_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  981.41 1022.24  -40.83 (VIOLATED)

The layout's own view passed the same path, because the partition's timing
view gives its ``rst_n`` pin a setup time of -25 to -105 ps at the slow
corner (its clock insertion less its input buffer and two hold buffers),
while the core reset's bound of one period ignores clock latency. The 1.0
top met it with 100 ps to spare by chance of its buffering (the reset
reached ``u_antenna1`` at 881 ps). The 1.2 flow now bounds the core reset at
780 ps to the partition pins, and the next layout passed flat timing in
``func`` at the slow corner with +39.2 ps.

Spares as planned and as placed
===============================

The plan (``top-1-2``, log of the placement repair stage)::

    spare plan: 40 band clusters (19 and 21 in the two lattices) for 3886 registers within 21.0 um
      (lattice pitch 37.83 um, edge rows 130.815 and 176.985 um, offset 15 um, 15 and 131 registers
      given extra points), 4 strip clusters
    spare cells: 1808 created in 45 clusters, 1152 gates and 42 flops, for 3886 registers

The spare report on the final layout (``make spares-top-1-2``) found every
spare as created, each gate input on a spare tie-low net and each output
open:

================================  ===========  ===========
figure                            plan         placed
================================  ===========  ===========
band clusters                     40           40
strip clusters                    4            4
``pclk`` flops                    2            2
gates                             1,152        1,152
flops                             42           42
tie cells (low and high)          614          614
spare cells                       1,808        1,808
worst register to band cluster    21 um        20.26 um
distance rule                     25 um        25 um
widest cluster (from its mean)    2.5 um       12.41 um
worst ``clk`` register to a       n/a          20.68 um
``clk`` spare flop
worst ``pclk`` register to a      n/a          29.13 um
``pclk`` spare flop
================================  ===========  ===========

The report counts each spare cell from its own centre, so the clusters that
detailed placement spread still count only the cells within the rule. Every
one of the 3,886 registers has within 25 um at least the worked case in each
cell type (8 ``INVx1``, 6 ``AND2x2``, 4 ``AND3x1`` and ``AND5x1``, 4 of each
``AO21x1``, ``AO32x1`` and ``AO332x1``, and 2 of each other cell at the
least) and two ``clk`` spare flops. The ``pclk`` flops reach the APB
registers within 29.13 um, beyond the rule, which binds only the clusters
and the core clock's flops.

By cell, as placed: 168 ``INVx1``, 124 ``AND2x2``, 80 each of ``AND3x1``,
``AND5x1``, ``AO21x1``, ``AO32x1`` and ``AO332x1``, 48 ``BUFx2``, 44
``NOR2x1``, 40 each of ``AND4x1``, ``OR4x1``, ``AO221x1``, ``AO33x2``,
``OA21x2``, ``OA332x1``, ``OA22x2``, ``OA211x2`` and ``XOR2x1``, 4 each of
``NAND2x1`` and ``OR2x2``, 42 ``SDFHx1``, 570 ``TIELOx1`` and 44
``TIEHIx1``.

=================  ===========  ====================
rows               utilization  spare area (um2)
=================  ===========  ====================
band               18.1%        158.86
west strip         1.2%         1.43
east strip         2.4%         1.43
=================  ===========  ====================

Utilization is the standard-cell area over the row area of each region, tap
cells and fill aside, spares included.

Against release 1.1
===================

Figures of the 1.2 top from its sign-off (``signoff run
signoff/redm_top_1_2.toml``) and the project's checks (``make
checks-top-1-2``), in the release's working build at commit 9596e4b's
layout, which the clean run of the *Release 1.2* record rebuilt with the same
DEF (md5 587e04977572d39e57ea2f33b78371bc). Those of 1.1 are the ECO's in
the clean run of release 1.1.

==================================  ==================  ==================
figure                              1.1 (ECO)           1.2 base
==================================  ==================  ==================
setup, worst mode, SS               +51.5 ps            +54.4 ps
hold, worst mode, FF                +1.6 ps             +10.5 ps
hold, worst mode, SS                n/r                 +22.8 ps
flat setup, func, SS                +25.2 ps            +39.2 ps
flat hold, func, FF                 +5.0 ps             +5.0 ps
clock insertion, all sinks (flat)   461.3 ps            455.5 ps
clock skew, all sinks (flat)        59.9 ps             64.6 ps
top sinks of ``clk`` (flat)         n/r                 3,781 (40 spare)
IR drop, func                       1.47% (158.4 mW)    1.47% (158.5 mW)
IR drop, all-macro MBIST            1.52% (163.9 mW)    1.52% (164.1 mW)
instances, routed                   24,556              26,293 (1,808 spare)
cell area                           3,416.4 um2         3,606.7 um2
wire length                         360,062 um          362,117 um
SLVT share of the top               18.4%               16.9%
scan chains                         746 to 748 flops    747 to 749 flops
==================================  ==================  ==================

The spares add 1,808 instances and 161.7 um2 of cell area, and the top's own
logic comes to 24,485 instances. Hold at the fast corner rose from +1.6 ps to
+10.5 ps because it is now repaired after routing on the view that sign-off
times: the repair added or resized 230 cells at a 5 ps margin.

The flow's slack against sign-off's
===================================

Worst slack in ``func``, in ps. The router's view is its own timer on its
database with the open extractor's parasitics; the project's view is the open
extractor with OpenSTA, one corner loaded a session, as sign-off reads it
(``flow/scripts/eco_view.tcl``), which decides the hold repair.

=======================================  =========  =========  ========  ========
view                                     setup SS   setup FF   hold SS   hold FF
=======================================  =========  =========  ========  ========
router's view, before the hold repair    54.02      222.51     10.00     4.41
project's view, before the hold repair   54.38      222.40     10.18     4.48
project's view, after the hold repair    54.37      222.40     23.72     10.51
sign-off, ``func`` mode                  54.37      222.53     22.77     10.51
=======================================  =========  =========  ========  ========

After the repair the project's view reads within 0.13 ps of sign-off at both
corners but for hold at the slow corner, where sign-off reads 0.95 ps less
on ``scan_in[11]``, whose budget in ``func`` sign-off's port table sets and
the view does not restate. The flow's own final report, on its own
extraction and with the 780 ps reset bound, gives the worst setup slack as
+45.3 ps and no hold violation.

What failed or was not run
==========================

- ``top-1-2-first`` and ``top-1-2-reach`` were not signed off; their
  figures in the table of runs are the project's view before the hold
  repair.
- The project's checks on the base ran in the release's working build in
  one ``make checks-top-1-2`` run and a second run of the scan shift alone,
  because the first stopped before the shift: the 1.2 flow's constraints file
  was moved while it ran, and make found a prerequisite gone. The clean run
  of the *Release 1.2* record ran them all in one run.
- The spare cells were not used by a change in this release, so no fix
  through them has been timed.
