===========
Release 1.0
===========

Release 1.0 is commit 1b64a06. On a clean checkout of it, with an empty
``build/``, ``make signoff`` rebuilt both levels from the RTL to GDS and ran
the sign-off command and the project's checks (run record *Closure*). From the
same build, ``signoff run --release`` ran on each level, and ``make handoff``
built the hand-off views. The release runs went side by side with parts of
``make signoff``, each with its own output folder.

Verdicts
========

================================  ========================================  ================
run                               command                                   verdict
================================  ========================================  ================
partition                         ``make signoff`` (``redm_antenna.toml``)  SIGNOFF PASS
partition, all-macro MBIST        ``--only lock,power,ir``                  3 of 3 pass
top                               ``make signoff`` (``redm_top.toml``)      SIGNOFF PASS
top, all-macro MBIST              ``--only lock,power,ir``                  3 of 3 pass
project checks                    ``make -k checks``                        all pass
partition, release                ``--release``                             SIGNOFF PASS
top, release                      ``--release``                             SIGNOFF PASS
hand-off views                    ``make handoff``                          29 files, top LEF
                                                                            pins on their
                                                                            edges
================================  ========================================  ================

At a release the partition's own bench counts alone for mutants, so the
partition shows 28 of 30 (93.3%) there, with mutant 16 among the survivors,
against 29 of 30 in the run with its second bench. The bars are 85% and 70%.
The top's release run gives the figures of its ``make signoff`` run.

Every figure in the README was compared with these runs' reports and equals
them.

Time of each stage
==================

Wall time on 15 cores, with the flow at 8 threads. The release runs and the
hand-off went beside the top's sign-off and checks, which slowed them.

==========================================  ===========
stage                                       minutes
==========================================  ===========
partition synthesis and layout to GDS       3
partition sign-off                          25
partition MBIST configuration               10
top synthesis and layout to GDS             3
top sign-off, DRC its longest check         80
top MBIST configuration                     15
project checks                              38
partition release run                       16
top release run                             80
hand-off views                              2
==========================================  ===========

What failed or was not run
==========================

- The first clean run, of commit 3510a6d, failed the top's ``electrical``
  check only because the port buffer row was still pending, under which
  nothing failed. Commit 1b64a06 removed the row, and the clean run was made
  again. The layouts of the two runs are the same.
- DRC ran on the windows that the command draws (292 of 1,457 at the top),
  and LVS traced metal and vias to the cells' pins, since the kit has no LVS
  deck.
- The hand-off's netlists with supply pins were not run through an LVS of
  their own, and its SPEF files are the flow's extraction, not compared with
  the sign-off command's.
- The at-speed launch and capture pair of scan was not simulated.
