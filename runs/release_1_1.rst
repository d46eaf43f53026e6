===========
Release 1.1
===========

Release 1.1 adds the slot stop to the routed top of release 1.0 as an ECO
(run record *Slot stop ECO*). Its evidence is a clean run of commit 78c835f:
a fresh clone with an empty ``build/``, in which make rebuilt the partition
and the 1.0 top from the RTL to GDS and then the ECO, and the sign-off
command and the project's checks ran on the results. The runs went side by
side, each with its own output folder, as ``make signoff`` and ``make
signoff-eco`` would make them one after another. The later commits of the
release change documents, records and the pending list, and two make rules
of the hand-off: commit 02c9b3a writes the ECO's ``6_final.sdc``, which the
clean run lacked, and commit bc70acd names the ECO's scan-chain definition
by its path. The hand-off views were built after those commits from the same
clean build.

Verdicts
========

=====================================  ========================================  =================
run                                    command                                   verdict
=====================================  ========================================  =================
partition layout                       ``make route-antenna``                    DEF equal to 1.0's
partition                              ``make signoff-antenna``                  SIGNOFF PASS
partition, all-macro MBIST             ``make signoff-antenna-mbist``            3 of 3 pass
1.0 top layout                         ``make route-top``                        DEF equal to 1.0's
1.0 top                                ``make signoff-top``                      stopped, see below
ECO                                    ``make route-eco``                        46 added, 21
                                                                                 removed, no repair
ECO sign-off                           ``signoff run`` (``redm_top_eco.toml``)   SIGNOFF PASS
ECO, all-macro MBIST                   ``--only lock,power,ir``                  3 of 3 pass
project checks on the ECO              ``make checks-eco``                       all pass
ECO, release                           ``--release``                             SIGNOFF PASS
hand-off views                         ``make handoff``                          29 files of 1.0
                                                                                 and 15 of 1.1, SPEF
                                                                                 equal to sign-off's
=====================================  ========================================  =================

The ECO's sign-off passed its frozen table (placement with the 21 removed
cells, clock tree with the two new registers as exceptions, pins, pin order
and outline unchanged), its goals (46 cells added, 21 removed, 0 resized,
182 nets rerouted) and the levels check on the partition's run of the same
clean build.

The figures of the ECO's sign-off: setup +51.5 ps and hold +1.6 ps over
every mode and corner, IR drop 1.47% on the functional workload (158.4 mW)
and 1.52% on the all-macro MBIST workload (163.9 mW), 24,556 instances,
mutants 96.7% of all and 100% of control (93.3% and 100% by the design's
own bench, which binds at a release), coverage 99.5% of lines and 99.1% of
branches. The partition's sign-off gave its 1.0 figures again, with the
MBIST drop now 0.48% (0.50% in 1.0), because the MBIST window now ends at the
observed done and is 233 ns longer. The project's checks on the ECO gave
flat setup +25.2 ps and hold +5.0 ps, clock insertion 461.3 ps and skew
59.9 ps over 23,825 sinks, and 32 chains of 746 to 748 flops that shift
without a mismatch. Excerpts are in ``runs/reports`` (``redm_top_eco_*``,
``project_checks_eco.txt``, ``redm_antenna_signoff_1_1.txt``).

Release review findings
=======================

==================================  ===========================================================
finding                             outcome
==================================  ===========================================================
top mutant 20, proof outside the    ``make prove-mutant-top-20`` proves it by k-induction in
repository                          33 s, and its negative twin fails (*Proof of top mutant 20*)
partition mutant 16 in four states  open, in ``signoff/pending``: the run ``mbist_stop`` catches
                                    it in two states only, because the extra compare reads the
                                    macro's output while it is not enabled, which the kit's model
                                    drives unknown. A run stopped on the first read of element 1
                                    was added to the bench.
``mbist_end_ns`` computed           taken from the first TAP capture that reads done: 19,632 ns,
                                    against 19,399 computed, so the window covers the whole run
fast-corner view 8 ps kinder        cause: hold repaired on estimated wires (5.6 ps), the
                                    flow's extraction (2.2 ps) and the SDC's reference register
                                    (0.7 ps). The ECO's view reads within 0.15 ps of sign-off's
                                    at both corners (*Top timing against sign-off*).
hand-off SPEF is the flow's         the hand-off SPEF files are now sign-off's extraction, made
                                    by the open extractor, and the manifest states it and checks
                                    it against sign-off's file
==================================  ===========================================================

Time of each stage
==================

Wall time on 15 cores, with the flow at 8 threads, and several runs side by
side, which slowed each of them.

==========================================  ===========
stage                                       minutes
==========================================  ===========
partition synthesis and layout to GDS       3
1.0 top synthesis and layout to GDS         8
ECO: synthesis, proofs, edits, route        30
partition sign-off                          26
ECO sign-off                                88
ECO release run                             83
project checks on the ECO                   91
==========================================  ===========

What failed or was not run
==========================

- The 1.0 top's own sign-off run was started in the clean run and stopped
  after about 60 minutes, while its DRC ran, because four sign-off runs side
  by side left too little memory. The 1.0 top's layout is equal byte for byte
  to that of release 1.0, whose clean run gave SIGNOFF PASS and passed its
  release run, and the project's checks on the 1.0 top were not run again.
- A first attempt at the release run beside the ECO's sign-off was stopped for
  memory and started again.
- DRC ran on the windows that the command draws, and LVS traced metal and
  vias to the cells' pins, since the kit has no LVS deck.
- The ECO's repair step had nothing to repair, so its repair path has not
  run on this change.
