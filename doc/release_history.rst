===============
Release history
===============

This is the record of Kushiro-REDM releases 1.0 to 1.8: how releases 1.5
to 1.8 were signed off, the status, figures and open items as they stood
at release 1.4, and the make targets of each release.

Release 1.8
===========

Release 1.8 mends the MBIST status at a core reset, whose first edge cleared
the fail bits while the TAP still saw done, by the patch
``eco/mbist_status_rtl.patch`` after those of release 1.7. The change is made
on the routed 1.7 top of both products in metal alone, as pin moves onto
nets that each top already carries, with no spare cell taken:
``redm_top-1.8`` over the 1.5 partition, and the grade's ``redm_top_1100``
(run record *Release 1.8*). The partitions do not change. One whole clean
``make signoff`` of commit ff2f00a ran from 01:08:41 to 04:13:07 UTC (3 h 4
min 26 s) and exited 0: every layout equalled its checksum,
``redm_antenna-1.5`` and ``redm_antenna_1100`` gave SIGNOFF PASS,
``redm_top-1.8`` and ``redm_top_1100`` SIGNOFF PASS with and without
``--release``, and the project checks of both products and the MBIST reset
bench passed. The README gives the release's figures and open items.

``make check-descriptor-read`` came after that run and changes no RTL or
layout. It bounds the wait of APB reads of the descriptor memories while
the generators walk, passes on both 1.8 copies and fails on the 1.8 copy
with a fixed-priority arbiter (run record *Descriptor reads under load*).
A whole clean ``make signoff`` of commit ef5a911, which adds it, exited 0
with all 33 runs passed and the same figures.

Release 1.7
===========

Release 1.7 mends the APB bridge's core handshake, whose code changed two
bits at once at a core reset, by the patch ``eco/core_state_rtl.patch``
after those of release 1.6, and makes the change on the routed 1.6 top of
both products through their spare cells, in metal alone: ``redm_top-1.7``
over the 1.5 partition, and the grade's ``redm_top_1100`` (run record
*Release 1.7*). The partitions do not change. One whole clean ``make
signoff`` of commit f3e17e4 ran from 14:21:05 to 19:36:42 UTC (5 h 15 min 37
s) and exited 0: every layout equalled its checksum, ``redm_antenna-1.5``
and ``redm_antenna_1100`` gave SIGNOFF PASS, ``redm_top-1.7`` and
``redm_top_1100`` SIGNOFF PASS with and without ``--release``, and the
project checks of both products passed. An earlier whole run, of commit
af582e2's files, exited 2 because the grade top's record row still held the
excepted endpoints of release 1.6; commit d8d579b renews it. The README
gives the release's figures and open items.

Release 1.6
===========

Release 1.6 mends two faults of the top's RTL in both products, the order
of the merge's remainders and the APB bridge's use of the core reset's
asynchronous fall, by the patches ``eco/merge_remainder_rtl.patch`` and
``eco/core_ready_rtl.patch`` and the bench patch
``eco/merge_remainder_tb.patch``. The top of each product is laid out afresh
with the 1.3 top's pins, pin order and outline: ``redm_top-1.6`` over the
unchanged 1.5 partition, and the grade's ``redm_top_1100`` over its
unchanged partition, which replaces the grade's top of release 1.4 (run
record *Release 1.6*). The flat clock check counts the 36 SRAM clock pins
from this release on. A clean ``make signoff`` of commit c9d26d9 exited 2,
since the grade's flat setup missed by 2.9 ps on the ``data_ready`` inputs.
The grade's top then took an ECO of its ready inputs after the hold repair
after routing, and a clean ``make signoff`` of commit fb428fa ran all 28 runs
in 4 h 47 min 42 s and exited 0: all four levels gave SIGNOFF PASS with and without
``--release``, and the project checks of both products passed. Both
products are signed off. The README gives the
figures of release 1.6 and its open items.

Release 1.5
===========

Release 1.5 is the next base of the 1.0 GHz product: the partition laid out
afresh from its unchanged RTL with 516 spare cells in 12 clusters, under the
1.3 top, whose own layout does not change (*Kushiro-REDM specification*,
section Release 1.5; run records *Partition base 1.5* and *Release 1.5*).
Both products, release 1.5 and the 1.1 GHz grade of release 1.4, are
signed off by one clean run of commit eac4b59: a whole ``make signoff``
from a fresh clone with an empty ``build/`` ran all 27 runs, every run
passed, and it exited 0. In it ``redm_antenna-1.5``, ``redm_top-1.5``,
``redm_antenna_1100`` and ``redm_top_1100`` gave SIGNOFF PASS with and
without ``--release``, every MBIST IR run and every project check passed,
and every earlier layout rebuilt to its checksum; ``make handoff`` ran as a
whole after it. The 1.5 top has no frozen table, since its layout is the
1.3 top's byte for byte; ``make check-unchanged-top-1-5`` holds it to the
1.3 top's (*Kushiro-REDM design review*, row 78). A first clean run, of
commit 291e3e7, had that table and exited 2 on it, the 1.5 top's release
run failing; every other run of it passed. The README gives the figures
of release 1.5 and its open items.

Status at release 1.4
=====================

Release 1.4 adds a 1.1 GHz speed grade of the partition and the top: the
1.3 function, cycle for cycle, laid out afresh at both levels for a core
clock period of 909 ps, as a drop-in for the 1.3 top in the modem's
floorplan (*Kushiro-REDM specification*, section Speed grade 1.1 GHz; run
records *Speed grade 1.1 GHz* and *Release 1.4*). The grade needed no RTL
change and adds no register stage. Its constraints, settings and changed
scripts are copies in folders of their own, so the 1.0 GHz releases build
as before. The top's ports keep the 1.3 top's layers and shapes, the west
partitions' 540 stream nets have fixed repeater chains across the band, and
the partition's ready inputs keep 249 ps of the 379 ps left after the port
budget, a split derived from flat timing.

In the grade's working build, from commit e447d9f, the sign-off command gave
SIGNOFF PASS for ``redm_antenna_1100`` and for ``redm_top_1100`` with its
frozen table (the 1.3 top's pins, pin order and outline), ``signoff run
--release`` passed on both levels (the two planted port-path stages caught),
both MBIST configurations passed their IR check, and every project check
passed on the grade's layouts (flat timing in every mode at both corners
with setup +3.6 ps and hold +2.1 ps, and gate-level MBIST through the TAP at
909 ps reporting exactly the planted bit). In a fresh clone with an empty
``build/``, make rebuilt the partition, the 1.0 top, the 1.1 ECO and the 1.2
and 1.3 tops to their recorded checksums (the 1.3 top to
9fb56abc954525ce57ce7b6f4e2498a2), and laid out both levels of the grade to
the working build's checksums (partition f043b6121c530887781ed3562f257d5a,
top 06daac9601ca5e5c852ee934a9e0424a). ``make signoff`` as a whole was not
run from a clean checkout in this release. ``make handoff-1100`` built the
grade's views from the final layouts in the working build (17 partition and
19 top files, every SPEF equal to sign-off's extraction but for its date),
and ``make handoff`` as a whole was not run; the run record *Release 1.4*
gives what ran where. Release 1.4 is commit bb7a9ec; the commits after it
change tool log excerpts, pictures, documents and records, and no input of
the build. The figures below come from those runs.

The 1.0 GHz part stays release 1.3: the ``NUM_RB`` write guard added to the
routed 1.2 top through 15 of its spare cells, in metal alone, signed off in
the clean run of release 1.3 (commit e20db1c). Its figures below come from
that run.

RTL freeze of the 1.0 design is declared at commit bc0159f. The RTL change of
release 1.1 is the patch ``eco/slot_stop_rtl.patch``, which release 1.2
builds from too, and that of release 1.3 is ``eco/num_rb_guard_rtl.patch``
on top of it; the 1.1 GHz grade builds from the same patched copy. The
outline is fixed at 470 x 306 um.

Slack, power and IR drop rest on the SRAMs' typical-only Liberty (their arcs
carry an extra derate, their power is what Liberty and the specification's
figure per macro state), so they are estimates. The 1.1 GHz column's macro
power is scaled with the clock (4.4 mW per accessed 256x128).

===================================  ==================  =====================  =====================  ======================
target                               limit               1.0 GHz, release 1.3   1.1 GHz, release 1.4   check
===================================  ==================  =====================  =====================  ======================
setup, partition, every mode         0 ps at SS, 5% OCV  +37.3 ps               +23.7 ps               partition sign-off
hold, partition, SS and FF           0 ps                +5.4 ps                +2.9 ps                partition sign-off
setup, top, every mode               0 ps at SS, 5% OCV  +54.4 ps               +22.3 ps               top sign-off
hold, top, SS and FF                 0 ps                +10.5 ps               +10.3 ps               top sign-off
flat timing across both levels       0 ps                setup +39.1, hold      setup +3.6, hold       project checks
                                                         +5.0                   +2.1
symbol readout                       999 cycles          964 cycles             964 cycles             testbench workload
issue-to-first-RE latency            8 cycles            7 cycles               7 cycles               testbench workload
clock insertion over all sinks       600 ps              455.5 ps               476.3 ps               project checks
clock skew over all sinks            100 ps              64.6 ps                55.8 ps                project checks
SLVT share                           28%                 1.9% partition,        2.4% partition,        project checks
                                                         16.9% top              21.0% top
partition starting utilization       52%                 52.0%                  52.0%                  floorplan settings
channel between partitions           12 um               11.6 um                11.6 um                project checks
die area                             144,000 um2         143,820 um2            143,820 um2            sign-off goals
static IR drop, partition            0.6%                0.34% func, 0.48%      0.38% func, 0.40%      partition sign-off
                                                         MBIST                  MBIST                  and MBIST
static IR drop, top                  1.8%                1.47% func, 1.52%      1.60% func, 1.66%      top sign-off and
                                                         MBIST                  MBIST                  MBIST
scan chains                          32, within 5%       32 of 747 to 749       32 of 747 to 749       project checks
                                                         flops, 44 lockups      flops, 38 lockups
scan shift through every chain       pass                pass                   pass                   project checks
MBIST through the TAP, final         pass, and fail on   pass, and exactly the  pass at 909 ps, and    project checks
netlists                             a planted bit       planted bit            exactly the planted
                                                                                bit
instances, partition (routed)        19,400 planned      19,352                 17,613                 partition sign-off
instances, top's own (routed)        24,500 planned      24,485, and 1,808      24,017, and 1,764      top sign-off and
                                                         spares                 spares                 spare report
spare cells within reach             25 um, worked case  20.26 um, the worked   20.71 um; a two-gate   spare report and
                                     by type             case to all but 15     fix fits 91.5% of      spare reach
                                                         registers              registers, one gate
                                                                                98.9%
mutants caught, all and control      85% and 70%         partition 96.7% and    partition 93.3% and    sign-off mutants
                                                         95%, top 96.7% and     95% (release draw),
                                                         100%                   top 96.7% and 100%
coverage, lines and branches         90%                 100/100 partition,     100/100 partition,     sign-off coverage
                                                         99.5/99.1 top          99.5/99.1 top
===================================  ==================  =====================  =====================  ======================

The 1.3 change met its goals of no cell added, removed, moved or resized
and at most 54 nets routed again with 0, 0, 0, 0 and 54
(*Kushiro-REDM specification*, section Release 1.3), and changed the masks
M2 to M5 and V1 to V4 alone.

The planned instance counts are the specification's Sizes section, which
plans as placed and routed and counts the spares apart. The first plan of
22,000 and 15,000 counted the same way but from an estimated average cell,
and synthesis gives 12,984 and 16,345 (16,265 in 1.0); at the grade 13,022
and 16,401. The ECO of release 1.1 met its goals of 46 to 60 cells added,
at most 25 removed, 10 resized and 240 nets rerouted with 46, 21, 0 and 182
(*Kushiro-REDM specification*, section Release 1.1).

Open items at release 1.4
-------------------------


One item stands in ``signoff/pending``. The others stand as written down,
not as misses:

======================================  =====================================================================
item                                    note
======================================  =====================================================================
the clean run of release 1.4            ``make signoff`` was not run from a clean checkout; the grade's
                                        sign-off, MBIST, checks and release runs ran in the working build,
                                        and a clean clone rebuilt every layout to its checksum, which ``make
                                        check-rebuilt-all`` confirmed there (run record
                                        *Release 1.4*); the grade's runs' peak memory was not measured
the whole hand-off                      ``make handoff`` was not run in this release; the grade's views were
                                        built alone (``make handoff-1100``), and the earlier releases' views
                                        are those of release 1.3
thin margins of the grade               flat setup +3.6 ps on the ready inputs and flat hold +2.1 ps at the
                                        fast corner; the partition's own hold is +2.9 ps
spare reach of the grade                the grade's slack gives a two-gate fix a reach of 12 um at the tenth
                                        percentile, against the 25 um rule by which the clusters were
                                        placed; a two-gate fix fits 91.5% of the registers, one gate 98.9%
the 1.3 function in CI                  CI runs the 1.3 bench at 909 ps on the grade's copy and skips the
                                        same ten runs at 1 ns while the two copies are equal
partition mutant 16 in four states      the partition bench's run ``mbist_stop`` catches it in the
(pending)                               two-state simulator only, because the extra compare reads the
                                        macro's output while it is not enabled, which the kit's model
                                        drives unknown
spares after the 1.3 change             15 APB bridge registers near clusters ``c18`` and ``c21`` have one
                                        ``OA332x1`` in reach in place of the worked case's two (named in
                                        the specification, section Release 1.3); the spare report gives
                                        this as a figure
depth of the change's logic             read data bit 5 takes five levels of spare gates, more than the two
                                        that the distance rule assumes; its setup slack fell from +148.9
                                        to +88.3 ps and needed no repair
the merged testbench runs               only the first case of each merged run starts from power-up, so the
                                        gate-level runs from random and all-ones starts reach fewer cases
                                        from such a start; ``mbist_fail`` keeps a run of its own, since its
                                        plusargs plant stuck bits for the whole run; ``num_rb_stop`` finds
                                        the stop's completing edge with ``CTRL`` writes and assumes that a
                                        ``NUM_RB`` write of the same bus timing reaches the core in the same
                                        cycle (it fails, not passes, if not)
spare flops on ``pclk``                 the two stand within 29.1 um of every APB register, beyond the
                                        25 um that binds the clusters and the core clock's flops; ``tck``
                                        and asynchronous-reset registers have no spare and need a new base
the core reset into the partitions      the partitions' timing views hide 120 ps of the reset's flat path,
                                        so the 1.2 flow bounds it at 780 ps to their pins; only flat
                                        timing judges it
the core reset's assertion through its  taken by the crossings check on its written reason and printed as
synchronizer, and the test-mode reset   not verified: behind its synchronizer the core reset reaches every
bypass                                  register's synchronous reset through the synchronizer's
                                        asynchronous clear
surviving mutants                       partition 24 and 105, which no port can observe, and top 20, proved
                                        equivalent by ``make prove-mutant-top-20`` (*Proof of top mutant 20*)
======================================  =====================================================================

Release 1.4
===========

Release 1.4 is commit bb7a9ec (run records *Speed grade 1.1 GHz* and
*Release 1.4*). It adds the 1.1 GHz grade: ``redm_antenna_1100`` and
``redm_top_1100``, laid out from the 1.3 copy of the sources at 909 ps with
the locked bench of the 1.3 function and the grade's locked limits. The
first layouts met at the partition and in the merge loop, and missed on the
west partitions' streams, whose 540 nets cross the band; keeping them on M6
and M7 choked the pin fields, and fixed chains of three repeaters each took
their route from up to 207 ps to 130 to 145 ps. The top's ports are placed
from the 1.3 top's routed DEF, so that the frozen table holds. The
partition's ready inputs keep 249 ps, derived from the flat route. The
project's MBIST and reset simulations take the clock period as an option
and run the grade at 909 ps, and the top's MBIST drop counts each partition
at the grade partition's own MBIST power. Two planted register stages on
port paths each fail the bench. The design review's rows 57 to 64 give the
rules of the request's review with the run that covers each.

Signed off in release 1.4: the grade's partition and top by the sign-off
command (SIGNOFF PASS, the top's frozen table included, and the release run
on both levels), the MBIST drop of both, and every project check
on the grade's layouts. Open: the items of section Open items at release
1.4.

Release 1.3
===========

Release 1.3 is commit e20db1c (run records *NUM_RB guard ECO* and
*Release 1.3*). The RTL change is a patch on the 1.1 sources, applied with
the slot-stop patch to a source copy of its own and synthesized apart, so
the 1.1 copy and netlist, the 1.1 ECO and the 1.2 top rebuild as they were.
The change was made on the routed 1.2 top by the ECO steps through spares
(``scripts/eco_spares.py`` and ``flow/scripts/spare_eco_*.tcl``): 11
changed register inputs and one new register took 14 spare gates and one
spare flop within 9.5 um of what they serve, the edited netlist was proved
equal to the new one before routing, the 54 changed nets were routed on M2
to M5 with every other wire held, and every mode met at both corners as in
1.2 (read data bit 5, now five gate levels deep, kept +88.3 ps of setup).
The testbench's runs now merge cases, each from all three resets, so the
design's bench holds the 1.0, slot-stop and guard cases in ten runs, and
top mutant 26 is caught at a release; seven faults planted in the change's
expressions each fail the bench. ``make handoff`` builds the 1.3 views with
the spare list marking taken and free spares and the list of changed masks.
The design review's rows 49 to 56 give the rules of the request's review
with the test or run that covers each.

Signed off in release 1.3: the partition and the 1.3 top by the sign-off
command (SIGNOFF PASS, frozen table and goals included, and the release run
on the 1.3 top), the MBIST drop of both, and every project check on the 1.3
layout. Closed: the ECO steps through spares (``spare_eco_steps``) and the
survival of top mutant 26 at a release. Open: the items of section Open
items at release 1.4.

Release 1.2
===========

Release 1.2 is commit ffd9fe4 (run record *Release 1.2*). The top is laid
out afresh from the 1.1 function with spare cells: 40 clusters in the band,
4 in the edge strips and two spare flops on ``pclk``, 1,152 gates, 42 scan
flops and 614 tie cells in all. The plan, its worked case and what was placed
are in the run record *Release 1.2 base*; the design review's rows 32 to 48
give the rules of the request's review and the findings of a review of the
spare plan, with the test or run that covers each. Hold is now repaired after
routing on the view that sign-off times, and the top's hold at the fast
corner rose from +1.6 ps to +10.5 ps. The 1.0 top's own sign-off, stopped in
the clean run of 1.1, ran to its end alone and passed, which closes its
pending row. ``make handoff`` builds the 1.2 views, its scan-chain
definition and the list of spare cells (``redm_top_spares.csv``) beside
those of 1.0 and 1.1.

Signed off in release 1.2: the partition and the 1.2 top by the sign-off
command (SIGNOFF PASS, and the release run on the 1.2 top), the MBIST drop
of both, and every project check on the 1.2 layout. Left open then, and
closed by release 1.3: the ECO steps that would make a change through the
spares (``spare_eco_steps``). The sign-off command took the spare cells as
they are, so no item is pending on the command.

Release 1.1
===========

Release 1.1 is commit 78c835f (run record *Release 1.1*). It adds the
slot stop as an ECO and closes the findings of the release review of 1.0:
the proof of top mutant 20 is a make target, the MBIST power window ends at
the observed done (19,632 ns), the ECO's timing view reads within 0.15 ps of
sign-off's at both corners, and the hand-off SPEF files are sign-off's
extraction, which the manifest states. The finding on partition mutant 16 in
four-state simulation stays open (pending). ``make handoff`` built the 1.1
views of the top from the ECO's database (15 files, the top LEF's 1,376 pins
on their edges) beside the partition's and the 1.0 top's views (29 files),
with a manifest for each, after the two make-rule fixes of commits 02c9b3a
and bc70acd. Every SPEF file handed off equals sign-off's extraction of its
layout but for its date.

Release 1.0
===========

Release 1.0 is commit 1b64a06 (run record *Release 1.0*). Both levels were
signed off: ``make signoff`` from a clean checkout gave SIGNOFF PASS for the
partition and the top, both MBIST configurations passed their IR check, the
project's checks passed, and ``signoff run --release`` passed on each level.
Its top figures were setup +51.6 ps, hold +1.6 ps, IR drop 1.47% func and
1.52% MBIST, 24,531 instances, and flat setup +24.0 ps.

Make targets by release
=======================

===================================  =================================================
command                              result
===================================  =================================================
``make place-antenna``               partition from RTL through global placement
``make route-antenna``               partition routed, GDS, DEF, netlist, SPEF, chains
``make route-top``                   1.0 top routed with the partitions merged
``make checks``                      the project's own checks on the 1.0 layouts
``make route-eco``                   release 1.1: the slot-stop ECO on the routed top
``make signoff-eco``                 the ECO's sign-off and its MBIST drop
``make checks-eco``                  the project's own checks on the ECO's layout
``make route-top-1-2``               release 1.2: the top laid out afresh with
                                     spare cells, its chains and spare report
``make checks-top-1-2``              the project's own checks on the 1.2 layout
``make signoff-top-1-2``             the 1.2 top's sign-off
``make route-top-1-3``               release 1.3: the NUM_RB guard through the 1.2
                                     top's spares, its timing in every mode, GDS,
                                     chains, spare report and changed masks
``make checks-top-1-3``              the project's own checks on the 1.3 layout
``make signoff-top-1-3``             the 1.3 top's sign-off
``make check-rebuilt``               the partition, the 1.0 top, the ECO and the
                                     1.2 top compared with their releases
``make route-top-1100``              release 1.4: the 1.1 GHz grade's partition and
                                     top to GDS, chains, spare report and reach
``make checks-top-1100``             the project's own checks on the grade
``make signoff-top-1100``            the grade top's sign-off (and
                                     ``signoff-antenna-1100``, ``-mbist`` and
                                     ``release-*-1100`` targets)
``make check-rebuilt-all``           the partition and the 1.0, 1.1, 1.2 and 1.3
                                     tops compared with their releases
``make route-antenna-1-5``           release 1.5: the partition laid out afresh
                                     with spare cells on the 1.0 partition's pins
``make spares-1-5``                  the 1.5 partition's spare report and reach
``make arcs-1-5``                    the 1.5 partition's boundary arcs against the
                                     1.0 partition's, within the 1.3 top's slack
``make route-top-1-5``               the 1.3 top's layout held to its checksum,
                                     merged with the 1.5 partition, its chains,
                                     merge check, LEF comparison and the check
                                     that it is unchanged
``make check-unchanged-top-1-5``     the 1.5 top's DEF and database against the
                                     1.3 top's, byte for byte (``-bad-input``:
                                     the same check on a moved instance and on a
                                     changed database, each of which must fail)
``make checks-top-1-5``              the project's own checks on the 1.5 layouts
``make signoff-top-1-5``             the 1.5 top's sign-off (and
                                     ``signoff-antenna-1-5``, ``-mbist`` and
                                     ``release-*-1-5`` targets)
``make check-rebuilt-all-1-5``       every earlier layout and the 1.4 grade's
                                     partition compared with its checksum
``make route-top-1-6``               release 1.6: the mended top laid out afresh
                                     over the 1.5 partition with the 1.3 top's
                                     pins, chains and spare report
``make checks-top-1-6``              the project's own checks on the 1.6 layouts,
                                     with ``check-core-ready``
``make signoff-top-1-6``             the 1.6 top's sign-off (and ``-mbist`` and
                                     ``release-top-1-6``)
``make check-core-ready``            the bridge's view of the core reset reaches
                                     only a two-flop synchronizer, in the netlist
                                     that ``NETLIST`` names (``-bad-input``: the
                                     1.3 top's netlist, which must fail)
``make check-rebuilt-all-1-6``       every earlier layout, and the 1.6 top and
                                     the grade's mended top against the
                                     checksums of their working build
``make route-top-1-7``               release 1.7: the core handshake's mend
                                     through the 1.6 top's spares, its timing in
                                     every mode, GDS, chains, spare report and
                                     changed masks
``make route-top-1100-1-7``          the same change on the grade's top
``make checks-top-1-7``              the project's own checks on the 1.7 layouts
                                     (``checks-top-1100-1-7`` on the grade's)
``make signoff-top-1-7``             the 1.7 top's sign-off (and ``-mbist`` and
                                     ``release-top-1-7``); from release 1.7 on,
                                     ``signoff-top-1100`` signs off the grade's
                                     changed top
``make check-bridge-reset``          the bridge's reset bench with late
                                     synchronizer stages on both 1.7 copies
                                     (``-bad-input``: the 1.6 copy, which must
                                     fail)
``make check-rebuilt-all-1-7``       every earlier layout, the 1.6 tops
                                     included, and both 1.7 tops against the
                                     checksums of their working build
``make route-top-1-8``               release 1.8: the MBIST status mend as pin
                                     moves on the 1.7 top, its timing in every
                                     mode, GDS, chains, spare report and changed
                                     masks
``make route-top-1100-1-8``          the same change on the grade's 1.7 top
``make checks-top-1-8``              the project's own checks on the 1.8 layouts
                                     (``checks-top-1100-1-8`` on the grade's)
``make signoff-top-1-8``             the 1.8 top's sign-off (and ``-mbist`` and
                                     ``release-top-1-8``); from release 1.8 on,
                                     ``signoff-top-1100`` signs off the grade's
                                     1.8 top
``make check-mbist-reset``           the MBIST reset bench with late
                                     synchronizer stages on both 1.8 copies
                                     (``-bad-input``: the 1.7 copy, which must
                                     fail)
``make check-rebuilt-all-1-8``       every earlier layout, the 1.7 tops
                                     included, and both 1.8 tops against the
                                     checksums of their working build
``make check-descriptor-read``       APB reads of the descriptor memories
                                     while the generators walk, on both 1.8
                                     copies (``-bad-input``: the 1.8 copy with
                                     a fixed-priority arbiter, which must fail)
``make signoff``                     release 1.8: every level to GDS, the earlier
                                     releases compared, one sign-off of each
                                     partition, and for both 1.8 tops:
                                     sign-off, MBIST drop, the project's checks
                                     and the release runs, with the bridge's
                                     and the MBIST reset benches and the
                                     descriptor read bench, side by side as
                                     memory allows, two top sign-off runs
                                     never together
``make signoff-1-1``                 the release 1.1 sequence
``make handoff``                     hand-off views of the partition and of the
                                     1.0, 1.1, 1.2 and 1.3 tops, of both levels
                                     of the grade, of both 1.5 levels and of
                                     the 1.6, 1.7 and 1.8 tops of both
                                     products, after ``make signoff``
``make prove-mutant-top-20``         the proof that top mutant 20 is equivalent
``make picture-top``                 the picture of the 1.0 top
``make picture-top-1-2``             the picture of the routed 1.2 top
``make picture-top-1-3``             the placement picture of the 1.3 spares
``make picture-top-1100``            the picture of the grade's top as laid
                                     out, before the 1.7 change
                                     (``picture-antenna-1100`` for the grade's
                                     partition); the committed picture of that
                                     name shows the top of release 1.4
``make picture-top-1100-1-7``        the picture of the grade's 1.7 top
``make picture-top-1100-1-8``        the picture of the grade's 1.8 top
``make ci``                          the CI sequence, which is the test command
``python3 model/make_cases.py``      regenerates ``tests/cases``
===================================  =================================================
