===========
Release 1.4
===========

Release 1.4 adds the 1.1 GHz speed grade of the partition and the top, the
1.3 function laid out afresh at 909 ps (*Kushiro-REDM specification*,
section Speed grade 1.1 GHz; run record *Speed grade 1.1 GHz*). The 1.0 GHz
releases stay as they are.

How it was run
==============

The grade's layouts and every run of the grade below were made in one
working build, from commit e447d9f, whose inputs of the layouts are those of
the release commit: the commits after it add make rules for the sign-off
runs and pictures, the partition's MBIST power in the top's MBIST
configuration, documents and records. The runs were started by hand, side
by side, in the order that ``make signoff`` gives them. ``make signoff``
itself was not run from a clean checkout in this release, because the
session's time did not allow the grade's runs and a full clean run one after
the other. In its place a fresh clone of commit 8a37d67 with an empty
``build/`` rebuilt every layout of ``make signoff`` (the partition, the 1.0
top, the 1.1 ECO, the 1.2 and 1.3 tops and both levels of the grade) with
make's runner, and each DEF was compared with its recorded checksum and with
the working build's.

Verdicts
========

=====================  ===================================  ==============================================
run                    command                              verdict
=====================  ===================================  ==============================================
antenna-1100-signoff   ``make signoff-antenna-1100``        SIGNOFF PASS (``redm_antenna_1100``), 27
                       (with ``--record``)                  checks; setup +23.7 ps, hold +2.9 ps, 38.1 mW,
                                                            drop 0.38%
antenna-1100-mbist     ``make signoff-antenna-1100-mbist``  3 of 3 pass, 39.3 mW, drop 0.40%
antenna-1100-release   ``make release-antenna-1100``        SIGNOFF PASS, 28 checks, the record included;
                                                            mutants 93.3% of all and 95% of control,
                                                            coverage 100% of lines and branches
top-1100-signoff       ``make signoff-top-1100`` (with      SIGNOFF PASS (``redm_top_1100``), 31 checks,
                       ``--record``)                        the frozen table included; setup +22.3 ps,
                                                            hold +10.3 ps, 173.5 mW, drop 1.60%
top-1100-mbist         ``make signoff-top-1100-mbist``      3 of 3 pass, 178.9 mW, drop 1.66%, each
                                                            partition at 39.345 mW
top-1100-checks        ``make checks-top-1100``             every check passes (excerpt
                                                            ``runs/reports/project_checks_1100.txt``)
top-1100-release       ``make release-top-1100``            SIGNOFF PASS, 32 checks, the frozen table,
                                                            the record and the two planted stages
                                                            included; mutants 96.7% and 100%
=====================  ===================================  ==============================================

The grade's project checks gave flat setup +3.6 ps and hold +2.1 ps in every
mode at both corners, clock insertion 476.3 ps and skew 55.8 ps over 23,865
sinks, an SLVT share of 2.4% in the partition and 21.0% at the top, 2,776
floorplan items passed (channel 11.6 um, band 50.8 um), 8 partition chains
of 627 to 628 flops and 32 top chains of 747 to 749 flops with 38 lockups
that shift without a mismatch, no unknown output bit after reset at 909 ps,
and gate-level MBIST through the TAP at 909 ps that passes and reports
exactly the planted bit. The spare reach of the grade top gives a tenth
percentile of register slack of 83.0 ps, a two-gate fix through the nearest
band cluster fitting 91.5% of the 3,876 timed registers and a one-gate fix
98.9%.

The clean clone (commit 8a37d67, started 02:26 UTC) laid out every level of
``make signoff`` with make's runner on 8 threads a run:

==========  ====================  ========  ========  =========
run         make target           peak PSS  peak RSS  wall time
==========  ====================  ========  ========  =========
antenna     ``route-antenna``     0.7 GB    0.8 GB    2 min
top-1-0     ``route-top``         1.6 GB    1.6 GB    3 min
synth-1-1   ``synth-eco``         0.3 GB    0.3 GB    0 min
eco         ``route-eco``         1.1 GB    1.1 GB    14 min
top-1-2     ``route-top-1-2``     1.6 GB    1.7 GB    17 min
synth-1-3   ``synth-eco13``       0.3 GB    0.3 GB    0 min
top-1-3     ``route-top-1-3``     1.1 GB    1.1 GB    32 min
top-1100    ``route-top-1100``    1.7 GB    1.7 GB    29 min
==========  ====================  ========  ========  =========

Its wall times include what the sign-off runs beside it took from it on 15
cores; it ran at a lower priority.

The CI sequence (``.ci/run``) ran on another fresh clone, of commit
bb7a9ec, with an empty home folder, beside the grade's runs, and passed its
16 steps in 65 minutes at a lower priority, the grade's bench with coverage
and mutants at 909 ps among them. It passed again on a fresh clone of
commit 30c4d64, alone on the machine, in 21 minutes.

Checksums
=========

==============  ==================================  ===============================  ============================
layout          md5 of ``6_final.def``              folder                           clean clone
==============  ==================================  ===============================  ============================
partition 1.0   5d52b3b5c7f0b28578c7955fa08ab9bd    ``build/redm_antenna/results``   equal
1.0 top         b319639c0ad977d8be2fe4437df6e6d8    ``build/redm_top/results``       equal
1.1 ECO         208574820cae51994cb0281c6ea3c708    ``build/eco/results``            equal
1.2 top         587e04977572d39e57ea2f33b78371bc    ``build/redm_top_1_2/results``   equal
1.3 top         9fb56abc954525ce57ce7b6f4e2498a2    ``build/redm_top_1_3/results``   equal
grade           f043b6121c530887781ed3562f257d5a    ``build/redm_antenna_1100/``     equal to the working build
partition                                           ``results``
grade top       06daac9601ca5e5c852ee934a9e0424a    ``build/redm_top_1100/results``  equal to the working build
==============  ==================================  ===============================  ============================

``make check-rebuilt-all`` then ran in the clean clone after its layouts
(04:28 to 04:45 UTC) and passed: the first five equal their releases, and
the ECO also passed the sign-off command's routing and parasitics checks
with the figures of its release record. The grade's checksums are recorded
here for the next release.

The release's own checks on bad inputs
======================================

=========================================  =========================================  ====================================
check                                      bad input                                  outcome
=========================================  =========================================  ====================================
the grade's port script                    the 1.3 top's DEF with a port renamed,     stops: "the design has no port
(``flow/scripts_1100/top_pins.tcl``)       and with a port placed rotated             data_keep_x", and "data_keep[10] is
                                                                                      not placed unrotated"
the frozen table of ``redm_top_1100``      ``top-1100-repeaters``, whose ports        FAIL frozen: 1,065 pins changed,
                                           followed the grade partition's pins        1,006 out of order
the planted port-path stages               each applied to the grade's copy           the bench fails (SIGNOFF FAIL,
                                                                                      bench), both stages
flat timing's period check                 the 1.0 GHz constraints with 909 ps        FAIL: clk period 1000.0 ps in
                                           expected                                   constraints/redm_top/func.sdc
the MBIST simulation at 909 ps             the planted fault removed from the         FAIL: fail bits 000000000,
                                           memory model                               expected 000400000
the simulations' clock option              0.9095 ns and 0 ns                         refused: not whole picoseconds,
                                                                                      not a positive time
``scripts/spare_reach.py``                 an unparsed slack line, a register         exit 1 with the line, the register
                                           without slack, an empty file               or "empty"
the hand-off LEF check of the grade        the top's abstract LEF with its SIZE       the rule fails with exit 2
                                           changed
=========================================  =========================================  ====================================

What was not run, and what failed
=================================

- ``make signoff`` was not run from a clean checkout. The grade's sign-off,
  MBIST, checks and release runs ran in the working build, by hand and side
  by side, so their peak memory was not measured; the runner counts them at
  the 1.3 figures (16 GB for the partition's sign-off, 21 GB for the top's
  sign-off and release, 3 GB for an MBIST run, 2 GB for the checks).
- ``make handoff`` was not run. ``make handoff-1100`` built the grade's
  views from the final layouts in the working build, at commit 5ce9407 with
  the later commits' settings and records in its tree (its manifests list
  them): 17 files of the partition and 19 of the top, the top's Liberty
  built against the partition's, every SPEF equal to sign-off's extraction
  but for its date.
- The sign-off of ``top-1100-repeaters`` (30 of 31 checks passed, frozen
  failed) and a partition release run started on the partition before its
  ready-input budget changed (stopped) belong to trials, not to the release.
- DRC ran on the windows that the command draws, and LVS traced metal and
  vias to the cells' pins, since the kit has no LVS deck.
- The flat margins are thin: setup +3.6 ps on the ready inputs and hold
  +2.1 ps at the fast corner; the partition's own hold is +2.9 ps.
