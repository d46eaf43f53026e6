===========
Release 1.2
===========

Release 1.2 is the next base of the top: the 1.1 function laid out afresh
with spare cells (run record *Release 1.2 base*). Its evidence is a clean
run of commit ffd9fe4: a fresh clone with an empty ``build/``, in which
``make signoff`` rebuilt every level from the RTL to GDS, rebuilt and
compared the earlier releases, and ran the sign-off command and the
project's checks on the partition and the 1.2 top, side by side as far as
the machine's memory allowed; ``make handoff`` then ran in the same build.
The later commits of the release change documents, records and one log
excerpt under ``tools/``, and no input of the build.

Verdicts
========

``make signoff`` started at 15:15 UTC and ended at 17:19 UTC, with exit
status 0, after 2 hours 4 minutes. Its runner started each run once the runs it follows had
passed and the planned peaks of the runs in progress left room for it
within the machine's memory (40.1 GB of 47 free at the start).

==================  =============================  ==============================================
run                 make target                    verdict
==================  =============================  ==============================================
antenna             ``route-antenna``              routed, DEF md5 5d52b3b5c7f0b28578c7955fa08ab9bd
top-1-0             ``route-top``                  routed, DEF md5 b319639c0ad977d8be2fe4437df6e6d8
synth-1-1           ``synth-eco``                  the patched sources synthesized
eco                 ``route-eco``                  46 cells added, 21 removed, DEF md5
                                                   208574820cae51994cb0281c6ea3c708
top-1-2             ``route-top-1-2``              routed, DEF md5 587e04977572d39e57ea2f33b78371bc,
                                                   the same as the working build's
antenna-signoff     ``signoff-antenna``            SIGNOFF PASS (``redm_antenna``)
antenna-mbist       ``signoff-antenna-mbist``      3 of 3 pass, 35.9 mW
rebuilt             ``check-rebuilt``              PASS: the partition and the 1.0 top equal
                                                   their releases' checksums; the ECO equals
                                                   its checksum and the 1.1 record's 46 added,
                                                   21 removed, 24,556 instances and 360,062 um
                                                   of wire
top-1-2-signoff     ``signoff-top-1-2``            SIGNOFF PASS (``redm_top-1.2``), 31 checks,
                                                   the frozen pins, pin order and outline
                                                   included
top-1-2-mbist       ``signoff-top-1-2-mbist``      3 of 3 pass, 164.1 mW
top-1-2-checks      ``checks-top-1-2``             every check passes
top-1-2-release     ``release-top-1-2``            SIGNOFF PASS (``redm_top-1.2``, ``--release``), 31 checks
==================  =============================  ==============================================

The 1.2 top's sign-off gave setup +54.4 ps and hold +10.5 ps over every mode
and corner, IR drop 1.47% on the functional workload (158.5 mW), 26,293
placed cells with 3,606.7 um2 of cell area and 362,117 um of wire, mutants
96.7% of all and 100% of control, and coverage 99.5% of lines. The project's
checks on it gave flat setup +39.2 ps and hold +5.0 ps in every mode, clock
insertion 455.5 ps and skew 64.6 ps over 23,865 sinks, an SLVT share of
16.9% at the top and 1.9% in the partition, 2,776 floorplan items passed,
32 chains of 747 to 749 flops with 44 lockups that shift without a mismatch
(the spare flops among them), no unknown output bit after reset, and
gate-level MBIST through the TAP that passes and reports exactly the
planted bit. Excerpts are in ``runs/reports`` (``redm_top_1_2_*``,
``project_checks_1_2.txt``, ``redm_antenna_signoff_1_2.txt``,
``rebuilt_1_2.txt``).

``make handoff`` then built, in the same build, the views of the partition
(14 files), of the 1.0 top (15), of the 1.1 top (16) and of the 1.2 top
(17: GDS, LEF, netlists with and without supplies, Liberty and SPEF at both
corners, one SDC a mode, the scan-chain definition ``redm_top_scan.json``,
the list of spare cells ``redm_top_spares.csv`` with the name, cell,
location and orientation of each of the 1,808, notes and a manifest). The
manifests name commit ffd9fe4 with one path changed: the partition's
placement excerpt under ``tools/``, which the build rewrites and which
commit 36de5b2 now holds as the build writes it. Each SPEF file of the 1.2
top equals sign-off's extraction but for its date.

The CI sequence (``.ci/run``) ran beside it on another fresh clone of
commit ffd9fe4 with an empty home folder and passed its 13 steps in 25
minutes, the 1.2 top's placement and early sign-off among them.

Checksums for later releases
============================

==============  ==================================  ===============================
layout          md5 of ``6_final.def``              folder
==============  ==================================  ===============================
partition 1.0   5d52b3b5c7f0b28578c7955fa08ab9bd    ``build/redm_antenna/results``
1.0 top         b319639c0ad977d8be2fe4437df6e6d8    ``build/redm_top/results``
1.1 ECO         208574820cae51994cb0281c6ea3c708    ``build/eco/results``
1.2 top         587e04977572d39e57ea2f33b78371bc    ``build/redm_top_1_2/results``
==============  ==================================  ===============================

``make check-rebuilt`` compares the first three; the 1.2 top's is recorded
here for the next release.

The release's own checks on bad inputs
======================================

Each check that this release adds was run once on a bad input, by hand in
the clean build, and failed as it should:

==================================  ==============================================  ======================================
check                               bad input                                       outcome
==================================  ==============================================  ======================================
``scripts/spare_plan.py report``    the 1.2 DEF with the 58 cells of cluster c36    exit 1, 48 failures, such as 159
                                    moved 100 um east                               registers without ``INVx1`` within
                                                                                    25 um and 106 without a spare flop
``scripts/spare_plan.py report``    the 1.2 DEF with input B of                     exit 1, "spare_c00_and2_0/B is
                                    ``spare_c00_and2_0`` taken off its tie net      unconnected"
``scripts/check_rebuilt.py``        the 1.2 DEF with one spare moved by one row     exit 1 on the md5
``scripts/check_rebuilt.py``        the ECO with 47 cells added recorded, then      exit 1 on the added cells, then on
                                    with 360,100 um of wire                         the wire
``scripts/run_within_memory.py``    a run of a make target that does not exist,     exit 1: the first run failed and
                                    and a second run that follows it                the second was not run
==================================  ==============================================  ======================================

The same commands on the clean run's files passed.

Peak memory of each run
=======================

Each run's peak is the largest sum over its processes of the resident set
size (RSS) and of the proportional set size (PSS, which shares a page among
the processes that map it), sampled by ``scripts/peak_memory.py``; a GB is
1,024 MB. *Planned* is the figure that ``make signoff`` counts the run at.
Wall time includes what the runs beside it took from it on 15 cores.

================  =======  ========  ========  =========
run               planned  peak PSS  peak RSS  wall time
================  =======  ========  ========  =========
antenna           2 GB     0.8 GB    0.8 GB    2 min
top-1-0           2 GB     1.5 GB    1.6 GB    5 min
synth-1-1         2 GB     0.3 GB    0.3 GB    0 min
eco               2 GB     1.1 GB    1.1 GB    17 min
top-1-2           2 GB     1.7 GB    1.7 GB    20 min
antenna-signoff   16 GB    14.3 GB   15.0 GB   25 min
antenna-mbist     3 GB     2.7 GB    3.0 GB    10 min
rebuilt           17 GB    16.1 GB   16.9 GB   10 min
top-1-2-signoff   21 GB    20.6 GB   21.3 GB   48 min
top-1-2-mbist     3 GB     2.7 GB    2.8 GB    10 min
top-1-2-checks    2 GB     1.6 GB    2.3 GB    38 min
top-1-2-release   21 GB    18.5 GB   18.8 GB   48 min
make handoff      n/a      0.8 GB    0.8 GB    4 min
================  =======  ========  ========  =========

At most 40 GB of planned peaks ran side by side (15:42 to 15:50: the
rebuilt comparison, the 1.2 top's sign-off and its checks). The 1.2 top's
sign-off came within 0.4 GB of its planned 21 GB.

What was not run, and what failed
=================================

- The 1.0 top's and the 1.1 ECO's sign-off runs are not part of ``make
  signoff``; their layouts were rebuilt and compared instead. The 1.0 top's
  sign-off ran in this release's working build (next section), and the
  ECO's last sign-off is that of release 1.1 on the same DEF.
- The project's checks on the 1.0 top and on the ECO were not run again.
- DRC ran on the windows that the command draws (292 of the 1.2 top's
  1,457), and LVS traced metal and vias to the cells' pins, since the kit
  has no LVS deck.
- No change has yet been made through the spare cells: the ECO steps that
  would map one onto them are pending (``spare_eco_steps``).
- The build rewrote one tracked log excerpt under ``tools/`` (above).
- Nothing failed in the clean run. Its release run left two mutants of the
  top surviving (``redm_top_1_2_release.txt``): 20, proved equivalent
  (*Proof of top mutant 20*), and 26, the merge's drained flag of the slot
  stop stuck at 0. The slot-stop run ``slot_stop_resets`` catches 26 in the
  full sign-off, but the four slot-stop runs stand as an extra bench, which
  the command does not count at a release, so the design's bench alone
  caught 28 of 30 (93.3%, against 85%). The release run of 1.1 left the same
  survivor, and its record did not list it. A trial outside the clean run
  put the four runs into a copy of the design's bench (``signoff run
  --only lock,design,bench,gatesim,coverage,mutants``, stopped during
  mutants): bench, coverage and gatesim passed, the slot-stop runs among
  them on the synthesized and the final 1.2 netlist from three random starts
  and from all ones (32 of 32), and the design check failed, since a
  design's bench takes at most 12 runs and the twelve 1.0 runs fill it. The
  survivor stays listed in the README; a bench that merges runs would count
  it.

The 1.0 top's own sign-off
==========================

The clean run of release 1.1 stopped the 1.0 top's sign-off for memory
(pending row ``clean_run_top_1_0``). Its layout then equalled release 1.0's,
md5 b319639c0ad977d8be2fe4437df6e6d8 of ``build/redm_top/results/6_final.def``,
and so did the layout rebuilt for this release. The sign-off was run twice in
the release's working build (``make signoff-top``), each time with no other
sign-off run beside it:

=====  ==============================  =========  =======  ======================================
run    before it                       wall time  peak     verdict
                                                  (RSS)
=====  ==============================  =========  =======  ======================================
1      the partition and the 1.0 top   47 min     24.9 GB  SIGNOFF FAIL on ``levels`` and
       rebuilt, no partition sign-off                      ``record`` only
2      the partition's sign-off; the   54 min,    21.2 GB  SIGNOFF PASS, 30 checks passed
       1.0 top remade (same DEF)       6 of them
                                       layout
=====  ==============================  =========  =======  ======================================

The first run failed only because the partition had no sign-off run of its
own in that build: the ``levels`` check wants one on the same GDS, and the
top's power takes each partition's power from it, so the power read 19.1 mW
against the recorded 158.4 mW. After ``make signoff-antenna`` the second run
passed every check (setup +51.6 ps, hold +1.6 ps, as in release 1.0), which
closes the row. The second run also remade the 1.0 top's synthesis and
layout first, because a constraints file of the 1.2 flow then stood in the
1.0 top's constraint folder, whose files are prerequisites of the 1.0 rules;
the remade DEF has the same md5. Commit 0a5d0fa moved the file to a folder of
its own.
