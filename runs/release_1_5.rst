===========
Release 1.5
===========

Release 1.5 is the next base of the 1.0 GHz product: the partition laid out
afresh from its unchanged RTL with spare cells, under the 1.3 top, whose own
layout does not change (*Kushiro-REDM specification*, section Release 1.5;
run record *Partition base 1.5*). The 1.1 GHz grade stays release 1.4.

Two clean runs were made. The first, of commit 291e3e7, passed 26 of its
27 runs: the 1.5 top's release run failed on the frozen table that its
configuration then had (section The first clean run). The table was
removed, and the second clean run, of commit eac4b59, passed all 27 runs
and exited 0 (section The second clean run).

The second clean run
====================

The change
----------

The 1.5 top's layout is the 1.3 top's byte for byte, so a frozen table
that starts from the 1.3 top's DEF has no change to compare, and the
sign-off command refuses a start that is the final layout. Commit 7a30843
takes the ``[frozen]`` table and the five change goals out of the 1.5 top's
configuration and the three pending rows of that table out of
``signoff/pending``, whose only row is now partition mutant 16. That the top
is unchanged rests on the chain that ``make signoff`` runs: the 1.2 base and
the 1.3 change rebuilt to their checksums (``rebuilt``), the 1.3 top signed
off with its own frozen table against 1.2 (run record *Release 1.3*), and
the guard ``make check-unchanged-top-1-5``, which ``route-top-1-5`` runs and
which holds the 1.5 top's DEF to the 1.3 top's md5
(9fb56abc954525ce57ce7b6f4e2498a2) and its database to the 1.3 top's byte
for byte. Commit cb5f33f makes the 1.5 top's hand-off manifest name the
partition GDS merged into the top's GDS, with its digest and the merge
check's report, and eac4b59 writes the change into *Kushiro-REDM design
review* (rows 73 and 78), the README and *Release history*.

The guard on bad inputs
-----------------------

``make check-unchanged-top-1-5-bad-input`` ran in the build of the first
clean run, with the files of commit 7a30843. It writes two bad inputs and
runs the guard on each:

- a copy of the DEF with its first placed standard cell moved one site to
  the right (``_16778_`` ``INVx1_ASAP7_75t_SL`` from ( 210330 133650 ) to
  ( 210384 133650 )), with the true database: the guard failed on the DEF's
  md5 (e85946bd3f2a1f02f8e6dc44da38eb4b against the recorded
  9fb56abc954525ce57ce7b6f4e2498a2);
- the true DEF with a copy of the database whose last byte differs: the DEF
  passed, and the guard failed at the database's comparison ("differ: byte
  54585289").

The target printed "PASS the guard failed" for both and exited 0; the guard
itself on the true files printed PASS for the DEF and the database. make's
output is the report excerpt ``check_unchanged_bad_input.txt`` under
``runs/reports``.

The working build
-----------------

In the same build, with the files of commit 7a30843 (run
``top-1-5-no-frozen`` in *Runs*),
``make signoff-top-1-5`` gave SIGNOFF PASS ``redm_top-1.5`` (30 checks
passed; frozen, antenna, rebuilt and faults not applicable; 1,189 s) and
``make release-top-1-5`` gave SIGNOFF PASS with ``--release`` (1,333 s).
The frozen check says "the configuration freezes nothing". Every figure of
the record equalled the committed row but for rounding, so no record row
changed. ``make handoff-top-1-5`` with the files of commit eac4b59 wrote
the manifest with the merged partition GDS.

The run
-------

``make signoff`` was started at 00:58:05 UTC, 48 minutes into a session,
from a fresh clone of commit eac4b59 with an empty ``build/`` (a link to a
new folder) on the same machine of 15 cores and 47 GB, with
``/usr/bin/time -v`` around it. It ran whole and ended at 03:04:41 UTC after
2 h 6 min 35 s with exit status 0: make's runner ran all 27 runs and every
one passed. No other build or sign-off ran on the machine during it. ``make handoff``
then ran as a whole in the same build, from 03:04:41 to 03:09:08 UTC
(4 min 27 s, exit 0, largest process 1.1 GB). The runner's log, every
sign-off run's verdict line and the verdict lines of the build, check,
rebuilt and arc runs are in the report excerpt ``release_1_5_clean_2.txt``
under ``runs/reports``, written by ``scripts/clean_run_excerpt.py`` (which
fails on a missing run log, as a run on a missing folder showed, and wrote
the first clean run's excerpt again with one more line, the merge check's
closing PASS, on that run's logs); the
1.5 top's sign-off and release logs are in ``redm_top_1_5_signoff_clean.txt``
and ``redm_top_1_5_release_clean.txt`` there.

Before and after
----------------

=========================  ===================================  ==============================
run                        first clean run, commit 291e3e7      second clean run, commit
                                                                eac4b59
=========================  ===================================  ==============================
``top-1-5-signoff``        SIGNOFF OPEN: 29 passed; open:       SIGNOFF PASS: 30 passed; not
                           frozen, goals                        applicable: frozen, antenna,
                                                                rebuilt, faults
``top-1-5-release``        SIGNOFF FAIL: 29 passed; failed:     SIGNOFF PASS: 30 passed; not
                           frozen, goals                        applicable: frozen, antenna,
                                                                rebuilt, faults
other 25 runs              passed                               passed
``make signoff``           exit 2, 2 h 31 min 50 s              exit 0, 2 h 6 min 35 s
``make handoff``           exit 0, 305 s                        exit 0, 267 s
=========================  ===================================  ==============================

The lines of the 1.5 top's sign-off report that changed, from its release
run (the sign-off run's are the same, with its own times)::

    N/A   frozen       the configuration freezes nothing
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS redm_top-1.5: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the first clean run, the same report had ``ERROR frozen`` ("frozen.start
is the final layout itself") and ``goals`` failing on the five change
goals. The three goals that remain are the specification's own.

Runs
----

Exit status, wall time and peak memory of each run of the second clean
run, in the order in which they ended.

======================  ====  ======  =======  =====================================================
run                     exit  wall s  peak MB  verdict or result
======================  ====  ======  =======  =====================================================
antenna                 0     68      695      the 1.0 partition routed, chains
antenna-1-5             0     78      784      routed with 516 spares, chains, equivalence
top-1-0                 0     109     1,644    the 1.0 top routed
synth-1-1               0     6       323      synthesized
spares-1-5              0     127     647      spare report and reach
antenna-1-5-mbist       0     309     2,846    lock, power and IR pass
eco                     0     389     1,098    the 1.1 ECO
top-1-2                 0     466     1,747    the 1.2 top routed
synth-1-3               0     6       324      synthesized
top-1-3                 0     801     1,147    the 1.3 change
top-1-5                 0     226     890      1.3 layout copied to its checksum, the guard, GDS
                                               merge, merge check, abstract and LEF comparison,
                                               chains
top-1-5-mbist           0     318     2,757    lock, power and IR pass
top-1100                0     650     1,726    the grade's partition and top routed
antenna-1100-mbist      0     323     2,494    lock, power and IR pass
antenna-1100-signoff    0     604     14,565   SIGNOFF PASS ``redm_antenna_1100``, 28 checks
arcs-1-5                0     1,076   5,264    PASS arc comparison
top-1100-mbist          0     349     2,781    lock, power and IR pass
top-1-5-checks          0     1,095   1,584    every project check passes on the 1.5 layouts
top-1100-checks         0     1,150   1,767    every project check passes on the grade's layouts
antenna-1-5-signoff     0     701     17,573   SIGNOFF PASS ``redm_antenna-1.5``, 29 checks
antenna-1-5-release     0     590     15,009   SIGNOFF PASS ``redm_antenna-1.5`` ``--release``
rebuilt                 0     302     16,556   the 1.0 partition, the 1.0, 1.1, 1.2 and 1.3 tops and
                                               both levels of the grade equal to their releases
top-1100-signoff        0     1,769   20,866   SIGNOFF PASS ``redm_top_1100``, 32 checks
antenna-1100-release    0     523     16,477   SIGNOFF PASS ``redm_antenna_1100`` ``--release``
top-1-5-signoff         0     1,094   20,600   SIGNOFF PASS ``redm_top-1.5``, 30 checks
top-1-5-release         0     974     19,875   SIGNOFF PASS ``redm_top-1.5`` ``--release``
top-1100-release        0     1,021   19,976   SIGNOFF PASS ``redm_top_1100`` ``--release``
======================  ====  ======  =======  =====================================================

Peak memory is the sum of each run's processes' proportional set sizes, as
the runner records it in ``build/release``. The four top sign-off and
release runs ran one at a time, as the runner's exclusive group sets.

Hand-off
--------

``make handoff`` built the views of every release in ``build/handoff``.
The 1.5 top's manifest lists 18 files with the run ``route-antenna-1-5``
beside its own, and a section "merged GDS" that names the partition GDS
merged into ``redm_top.gds`` (``build/redm_antenna_1_5/results/6_final.gds``,
sha256 a898924876...ce763, 31,684,848 bytes), which is the file that the
1.5 partition's own manifest lists as its GDS, and the merge check's
report. Every SPEF of both 1.5 levels and of both levels of the grade
equals the sign-off command's extraction in this build but for its date.
The SPEF files of the 1.0 partition and the 1.0 and 1.3 tops are marked
"not compared" in their manifests, since ``make signoff`` of release 1.5
runs no sign-off of those levels.

Figures
-------

Every figure equals the first clean run's. The sign-off reports give the
1.5 partition setup +16.6 ps, hold +5.0 ps and 34.9 mW, the 1.5 top setup
+52.1 ps, hold +10.5 ps and 158.9 mW, the grade's partition setup +23.7 ps
and hold +2.9 ps and its top setup +22.3 ps and hold +10.3 ps. The flat
timing logs of both products' project checks are equal, line for line, to
the first clean run's (the 1.5 top's func at the slow corner: setup WNS
43.6 ps), and every check's verdict line is the same. The 1.5 top's DEF
equals the 1.3 top's md5, and every earlier layout rebuilt to its
checksum. The record check of each sign-off run found its figures within
2% of ``runs/signoff.csv``.

Open
----

- Nothing of release 1.5 or of the grade is open in the sign-off command:
  both products are signed off by this one clean run of commit eac4b59.
- Partition mutant 16 stays on the pending list with its reason; no
  verdict of this run rests on it, since every sign-off run gave PASS.
- The hand-off's SPEF files of the 1.0 partition and the 1.0 and 1.3 tops
  were not compared with a sign-off extraction in this build.

The first clean run
===================

The run
-------

``make signoff`` was started at 20:33:49 UTC, two minutes into a session,
from a fresh clone of commit 291e3e7 with an empty ``build/`` (a link to a
new folder) on a machine of 15 cores and 47 GB, with ``/usr/bin/time -v``
around it. It ran whole and ended at 23:05:40 UTC after 2 h 31 min 50 s,
with exit status 2: make's runner ran all 27 runs, and one of them,
``top-1-5-release``, failed. Each run's exit status, wall time and peak
memory (the sum of its processes' proportional set sizes) are the runner's
records in ``build/release``. The runner's log and every run's verdict
line are kept in the report excerpt ``release_1_5_clean.txt`` under
``runs/reports``.

``make handoff`` then ran as a whole in the same build, from 23:05:40 to
23:10:45 UTC (305 s, exit 0, largest process 1.1 GB).

``top-1-5-release`` was then repeated alone in the same build
(``top-1-5-release-repeat``, 23:21:16 to 23:39:11 UTC). It gave the
same verdict: SIGNOFF FAIL, 29 checks passing and only the frozen table
and the goals failing, on their pending 'tool:' rows.

Runs
----

Exit status, wall time and peak memory of each run of the clean run, in the
order in which they ended, and the repeat after it. An exit status of 2 is
make's, for a recipe that failed.

======================  ====  ======  =======  =====================================================
run                     exit  wall s  peak MB  verdict or result
======================  ====  ======  =======  =====================================================
antenna                 0     60      789      the 1.0 partition routed, chains
antenna-1-5             0     78      731      routed with 516 spares, chains, equivalence
top-1-0                 0     102     1,661    the 1.0 top routed
synth-1-1               0     6       324      synthesized
spares-1-5              0     117     647      spare report and reach
antenna-1-5-mbist       0     267     2,817    lock, power and IR pass, 35.98 mW
eco                     0     346     1,086    the 1.1 ECO
top-1-2                 0     418     1,754    the 1.2 top routed
synth-1-3               0     4       275      synthesized
top-1-3                 0     828     1,139    the 1.3 change
top-1-5                 0     308     939      1.3 layout copied to its checksum, new GDS merge,
                                               merge check, abstract and LEF comparison, chains
top-1-5-mbist           0     396     2,781    lock, power and IR pass, 163.57 mW
top-1100                0     863     1,814    the grade's partition and top routed
antenna-1100-mbist      0     384     2,876    lock, power and IR pass, 39.35 mW
antenna-1100-signoff    0     750     15,835   SIGNOFF PASS ``redm_antenna_1100``, 28 checks
arcs-1-5                0     1,344   5,265    PASS arc comparison, 5,480 tables, 0 failures
top-1100-mbist          0     444     2,747    lock, power and IR pass, 178.89 mW
top-1-5-checks          0     1,480   1,596    every project check passes on the 1.5 layouts
top-1100-checks         0     1,433   1,758    every project check passes on the grade's layouts
antenna-1-5-signoff     0     845     15,091   SIGNOFF PASS ``redm_antenna-1.5``, 29 checks
antenna-1-5-release     0     865     16,586   SIGNOFF PASS ``redm_antenna-1.5`` ``--release``
rebuilt                 0     473     16,498   the 1.0 partition, the 1.0, 1.1, 1.2 and 1.3 tops and
                                               both levels of the grade equal to their releases
top-1100-signoff        0     2,372   22,030   SIGNOFF PASS ``redm_top_1100``, 32 checks
antenna-1100-release    0     857     16,222   SIGNOFF PASS ``redm_antenna_1100`` ``--release``
top-1-5-signoff         0     1,569   21,066   SIGNOFF OPEN ``redm_top-1.5``: 29 checks pass;
                                               frozen and goals open ('tool:')
top-1-5-release         2     1,034   19,405   SIGNOFF FAIL ``redm_top-1.5`` ``--release``: 29
                                               checks pass; frozen and goals fail, as they must
                                               while they are pending ('tool:')
top-1100-release        0     1,077   20,780   SIGNOFF PASS ``redm_top_1100`` ``--release``
top-1-5-release-repeat  2     1,072   19,123   SIGNOFF FAIL ``redm_top-1.5`` ``--release``, the
                                               same 29 passes and the same two failures
======================  ====  ======  =======  =====================================================

The four top sign-off and release runs ran one at a time, as the runner's
exclusive group sets, and took 101 minutes of the 152; the largest sum of
the runs' reserved memory was 39 GB of the 40.1 GB budget.

Hand-off
--------

``make handoff`` built the views of every release beside each other in
``build/handoff``: the 1.5 partition (18 files, among them Liberty and SPEF
at the slow, typical and fast corners, the scan-chain definition of 8
chains of 629 to 630 flops and the list of its 516 spares) and the 1.5 top
(19 files, with the GDS of the new merge, the 32 chains of 749 to 751 flops
and the list of its 1,808 spares), with those of 1.0 to 1.4. Every SPEF of
the 1.5 levels and of the grade is equal to the sign-off command's
extraction in this build but for its date. The SPEF files of the 1.0
partition, the 1.0 top and the 1.3 top are marked "not compared" in their
manifests, since ``make signoff`` of release 1.5 runs no sign-off of those
levels.

Figures
-------

The clean run gave the figures of the working build and of the earlier
attempt again: the 1.5 partition's setup +16.6 ps, hold +5.0 ps and
34.9 mW; the 1.5 top's setup +52.1 ps, hold +10.5 ps and 158.9 mW; flat
setup +43.6 ps and hold +3.9 ps over every mode at both corners; clock
insertion 459.3 ps and skew 68.4 ps over 23,913 sinks; SLVT 1.2% in the
partition and 16.9% at the top; 8 partition chains of 629 to 630 flops and
32 top chains of 749 to 751 with 44 lockups, which shift without a
mismatch; no unknown output after reset; and gate-level MBIST through the
TAP that passes and reports exactly the planted bit. The arc comparison's
tightest margins are 0.84 ps (``pilot_ready``, setup at the slow corner) and
6.16 ps (``fft_re[27]``, hold at the fast corner), as in *Partition base
1.5*. The 1.5 top's DEF equals the 1.3 top's (md5
9fb56abc954525ce57ce7b6f4e2498a2). The record check of each sign-off run
found its figures within 2% of ``runs/signoff.csv``.

The grade, release 1.4, passed every run in the same clean run: SIGNOFF
PASS with and without ``--release`` at both levels (partition setup
+23.7 ps and hold +2.9 ps, top setup +22.3 ps and hold +10.3 ps), MBIST IR
at both levels, and every project check (flat setup +3.6 ps and hold
+2.1 ps).

The frozen table
----------------

Before the clean run, the frozen check was tried again with the sign-off
command 1.6d on a minimal layout of one cell: with a start DEF equal to the
final DEF it refuses ("frozen.start is the final layout itself"); with a
start that differs in one instance name it runs and compares. The 1.5 top's
DEF must equal the 1.3 top's, so its frozen table cannot run and stays
pending ('tool:'), with its five goals. ``make check-frozen-top-1-5`` stands
in, and passed in ``top-1-5-checks``: the 1.5 top's DEF and database equal
the 1.3 top's byte for byte.

Open after the first clean run
------------------------------

- The 1.5 top's frozen table and its five goals stay pending ('tool:').
  While they are, the 1.5 top's verdict is SIGNOFF OPEN, its release run
  fails, and a whole ``make signoff`` exits 2; the clean run cannot exit 0
  with this command.
- Every other run of the clean run passed, and ``make handoff`` passed as a
  whole after it.

The earlier attempt
-------------------

A first ``make signoff`` was started at 18:06 UTC from a fresh clone of
commit 703852b, late in a session, and stopped at 20:11 UTC during its last
run (``top-1100-release``), so it had no exit status. In it,
``top-1-5-mbist`` failed on a missing typical view of the 1.5 partition
(commit d3ec894 makes every view part of ``route-top-1-5``, pulled into the
clone mid-run; the repeat passed), and ``make handoff`` ran before the top
sign-off runs, so some SPEF files were not compared. Every other run that
ended gave the verdicts above.
