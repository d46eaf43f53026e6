===========
Release 1.3
===========

Release 1.3 adds the ``NUM_RB`` write guard to the routed 1.2 top through
its spare cells, in metal alone (run record *NUM_RB guard ECO*). Its
evidence is a clean run: a fresh clone of commit 3c5f4d6 with an empty
``build/``, in which ``make signoff`` rebuilt every level from the RTL to
GDS, rebuilt and compared the earlier releases, made the 1.3 change on the
rebuilt 1.2 top, and ran the sign-off command and the project's checks on
the partition and the 1.3 top, side by side as far as the machine's memory
allowed; ``make handoff`` then ran in the same build.

The first release run on the working build had shown that the sign-off
command's ``record`` check wants a row of main figures for ``redm_top-1.3``
in ``runs/signoff.csv``. A recording run of the checks that give those
figures (``--record --only bench,size,placement,routing,power,slack,
constrained,exceptions``, on the working build's 1.3 layout) wrote the row,
and commit 4bb361e holds it. That commit and the next two (a rule of ``make
handoff`` and the tools' README) were pulled into the clean clone at
21:00:24 UTC, while its layouts were being rebuilt and before any sign-off
run of the 1.3 top started. No input of a layout changed with them.

Verdicts
========

``make signoff`` started at 20:31 UTC and ended at 23:04 UTC. Its runner started each run once the
runs it follows had passed and the planned peaks of the runs in progress left
room for it within the machine's memory (40.1 GB).

==================  =============================  ==============================================
run                 make target                    verdict
==================  =============================  ==============================================
antenna             ``route-antenna``              routed, DEF md5 5d52b3b5c7f0b28578c7955fa08ab9bd
top-1-0             ``route-top``                  routed
synth-1-1           ``synth-eco``                  the 1.1 copy synthesized
eco                 ``route-eco``                  routed
top-1-2             ``route-top-1-2``              routed, DEF md5 587e04977572d39e57ea2f33b78371bc
synth-1-3           ``synth-eco13``                the 1.3 copy synthesized
top-1-3             ``route-top-1-3``              the change made: 11 changed register inputs
                                                   and one new register on 15 spares, the edited
                                                   netlist proved equal to the new one at all
                                                   5,728 endpoints, 54 nets routed, every mode met
                                                   at both corners, masks M2 to M5 and V1 to V4
                                                   changed, chains equal to 1.2's, spare report
                                                   passed; DEF md5 9fb56abc954525ce57ce7b6f4e2498a2
antenna-signoff     ``signoff-antenna``            SIGNOFF PASS (``redm_antenna``), 28 checks
antenna-mbist       ``signoff-antenna-mbist``      3 of 3 pass, 35.9 mW, drop 0.48%
rebuilt             ``check-rebuilt``              PASS: the partition, the 1.0 top and the 1.2
                                                   top equal their releases' checksums; the ECO
                                                   equals its checksum and the 1.1 record's
                                                   figures
top-1-3-signoff     ``signoff-top-1-3``            SIGNOFF PASS (``redm_top-1.3``), 32 checks, the
                                                   frozen table and the goals included
top-1-3-mbist       ``signoff-top-1-3-mbist``      failed at its start (below); repeated alone:
                                                   3 of 3 pass, 164.1 mW, drop 1.52%
top-1-3-checks      ``checks-top-1-3``             every check passes
top-1-3-release     ``release-top-1-3``            SIGNOFF PASS (``redm_top-1.3``, ``--release``),
                                                   32 checks, the seven planted faults and
                                                   mutant 26 caught
==================  =============================  ==============================================

The 1.3 top's sign-off gave setup +54.4 ps and hold +10.5 ps over every mode
and corner, IR drop 1.47% on the functional workload (158.5 mW), 26,293
placed cells with 3,606.7 um2 of cell area and 362,469 um of wire, mutants
96.7% of all and 100% of control, coverage 99.5% of lines and 99.1% of
branches, and in its frozen table no change to the base layers, pins, pin
order, outline, clock tree or the layers V5 to M9, with 0 cells added,
removed, moved or resized and 54 nets routed again (goal at most 54). The
project's checks on it gave flat setup +39.1 ps and hold +5.0 ps in every
mode, clock insertion 455.5 ps and skew 64.6 ps over 23,865 sinks, an SLVT
share of 16.9% at the top and 1.9% in the partition, 2,776 floorplan items
passed, 32 chains of 747 to 749 flops with 44 lockups that shift without a
mismatch, no unknown output bit after reset, and gate-level MBIST through
the TAP that passes and reports exactly the planted bit. Excerpts are in
``runs/reports`` (``redm_top_1_3_*``, ``project_checks_1_3.txt``,
``redm_antenna_signoff_1_3.txt``, ``rebuilt_1_3.txt``).

``make handoff`` then built, in the same build, the views of the partition
(14 files), of the 1.0 top (15), of the 1.1 top (16), of the 1.2 top (17)
and of the 1.3 top (18: those of 1.2, with the spare list's column
``state`` marking the 15 taken spares, and ``redm_top_masks.txt``, the
layer-by-layer comparison with the 1.2 top's GDS). The 1.2 views took
sign-off's extraction from a run of that alone (``signoff run
signoff/redm_top_1_2.toml --only parasitics``), since the release signs
off the 1.3 top. The manifests name commit e20db1c with a clean working
tree, and each SPEF file of the 1.3 top equals sign-off's extraction but
for its date. ``make handoff`` took 10 minutes, with a peak of 15.2 GB PSS
from that extraction run.

The CI sequence (``.ci/run``) ran beside it on another fresh clone, of
commit 73793c0, with an empty home folder, and passed its 15 steps in 24
minutes (21:00 to 21:24 UTC), the 1.3 bench with coverage and mutants among
them.

Checksums for later releases
============================

==============  ==================================  ===============================
layout          md5 of ``6_final.def``              folder
==============  ==================================  ===============================
partition 1.0   5d52b3b5c7f0b28578c7955fa08ab9bd    ``build/redm_antenna/results``
1.0 top         b319639c0ad977d8be2fe4437df6e6d8    ``build/redm_top/results``
1.1 ECO         208574820cae51994cb0281c6ea3c708    ``build/eco/results``
1.2 top         587e04977572d39e57ea2f33b78371bc    ``build/redm_top_1_2/results``
1.3 top         9fb56abc954525ce57ce7b6f4e2498a2    ``build/redm_top_1_3/results``
==============  ==================================  ===============================

``make check-rebuilt`` compares the first four; the 1.3 top's is recorded
here for the next release.

The release's own checks on bad inputs
======================================

Each check that this release adds was seen to fail on a bad input, in the
working build or, for the bench and the faults, in copies of the sources:

=====================================  ============================================  ======================================
check                                  bad input                                     outcome
=====================================  ============================================  ======================================
``scripts/eco_spares.py --check``      the edited netlist of run                     exit 1, "the edited netlist differs
                                       ``top-1-3-simulated``, whose replacement of   from the new one at 49 endpoints"
                                       a core-reset net simulation alone had chosen
``scripts/def_splice.py``              a net list with a net the DEF lacks, and the  exit 1, "net no_such_net is missing",
                                       unrouted DEF given as the routed one          then "49 problems" (not routed)
timing gate of the ECO stage           a view summary with a hold slack of           exit 1, "negative slack: shift fast
                                       -0.40 ps                                      min -0.40"
``scripts/spare_plan.py report``       a taken-spare list that records               exit 1, "taken spare spare_c05_and2_0/Y
``--taken``                            ``spare_c05_and2_0/Y`` on a net it is not on  is on no net, recorded on net_y"
``scripts/spare_plan.py report``       the edited 1.3 DEF, without the taken list    exit 1, 50 failures (taken inputs not
                                                                                     on a tie net)
``scripts/gds_mask_diff.py``           a copy of the 1.2 GDS with one M3 rectangle   exit 1 with ``--expect-unchanged M3``
``--expect-unchanged``                 and one V4 rectangle added                    and with ``V4``
the merged bench runs                  a copy of the 1.3 bench that skips the        all seven merged runs failed, six on
                                       resets between cases                          the guard refusing the next case's
                                                                                     first ``NUM_RB`` write
planted faults of the change           each of the seven, by hand and in the         each failed the bench
                                       release run
=====================================  ============================================  ======================================

The same checks passed on the clean run's files, and the clean release run
saw each planted fault fail the bench.

Peak memory of each run
=======================

Each run's peak is the largest sum over its processes of the resident set
size (RSS) and of the proportional set size (PSS), sampled by
``scripts/peak_memory.py``; a GB is 1,024 MB. *Planned* is the figure that
``make signoff`` counts the run at. Wall time includes what the runs beside
it took from it on 15 cores.

====================  =======  ========  ========  =========
run                   planned  peak PSS  peak RSS  wall time
====================  =======  ========  ========  =========
antenna               2 GB     0.7 GB    0.8 GB    3 min
top-1-0               2 GB     1.6 GB    1.6 GB    7 min
synth-1-1             2 GB     0.3 GB    0.3 GB    0 min
eco                   2 GB     1.1 GB    1.1 GB    19 min
top-1-2               2 GB     1.6 GB    1.7 GB    24 min
synth-1-3             2 GB     0.3 GB    0.3 GB    0 min
top-1-3               2 GB     1.1 GB    1.1 GB    30 min
antenna-signoff       16 GB    13.4 GB   14.1 GB   33 min
antenna-mbist         3 GB     2.8 GB    3.0 GB    13 min
rebuilt               17 GB    16.1 GB   16.9 GB   12 min
top-1-3-signoff       21 GB    18.8 GB   19.1 GB   45 min
top-1-3-mbist         3 GB     0.0 GB    0.0 GB    0 min
top-1-3-mbist-repeat  n/a      2.8 GB    2.8 GB    11 min
top-1-3-checks        2 GB     1.5 GB    2.3 GB    41 min
top-1-3-release       21 GB    19.5 GB   19.8 GB   43 min
make handoff          n/a      15.2 GB   16.0 GB   10 min
====================  =======  ========  ========  =========

The release run on the working build reached 22.1 GB PSS, over its planned
21 GB, with the seven fault runs; in the clean run it reached 19.5 GB. The
runner never ran it beside the 1.3 top's sign-off, since their two planned
peaks together exceed the budget of 40.1 GB.

What was not run, and what failed
=================================

- The MBIST run of the 1.3 top failed five seconds after it started, while
  remaking the 1.3 test bench copy: the sign-off run, which started at the
  same second, was remaking it too, and one removed the copy while the
  other patched it ("10 out of 10 hunks ignored"). The copy that the
  sign-off run then used was checked against a fresh application of the
  patches and is the same. Commit e20db1c makes the layout run make the copy
  ahead of the sign-off runs; it was pulled into the clean clone at 21:39
  UTC, and the MBIST run was repeated alone in the same build and passed.
  ``make signoff`` itself therefore ended with exit status 2 at 23:04 UTC, after 2 hours 33 minutes, with every other run passed.
- The 1.0 top's, the 1.1 ECO's and the 1.2 top's sign-off runs are not part
  of ``make signoff``; their layouts were rebuilt and compared instead.
- The project's checks on the 1.0, 1.1 and 1.2 tops were not run again.
- DRC ran on the windows that the command draws, and LVS traced metal and
  vias to the cells' pins, since the kit has no LVS deck.
- Commits 4bb361e to 73793c0 (the record row, a hand-off rule, the tools'
  README) were pulled into the clean clone at 21:00 UTC, before any run that
  reads them had started. Commits up to e20db1c (the ordering fix above and
  text of the specification and integration notes) were pulled at 21:39
  UTC, while the 1.3 top's sign-off was running; its design check, which
  names the specification, had passed at 21:39:26.
