===========
Release 1.5
===========

Release 1.5 is the next base of the 1.0 GHz product: the partition laid out
afresh from its unchanged RTL with spare cells, under the 1.3 top, whose own
layout does not change (*Kushiro-REDM specification*, section Release 1.5;
run record *Partition base 1.5*). The 1.1 GHz grade stays release 1.4.

How it was run
==============

``make signoff`` was started at 18:06 UTC from a fresh clone of commit
703852b with an empty ``build/`` on a machine of 15 cores and 47 GB, with
``/usr/bin/time`` around it; each run's exit status, wall time and peak
memory (the sum of its processes' proportional set sizes) are make's
runner's records in ``build/release``. It was started late in a session,
and was stopped at 20:11 UTC during its last run, so it has no exit
status of its own and does not count as the release's clean run.

``top-1-5-mbist`` failed at 18:33 on a missing typical view of the 1.5
partition: ``route-top-1-5`` built only the slow view. Commit d3ec894 makes
every view part of that step; it was pulled into the clone at 18:42, so the
runs that started after it ran on d3ec894, and the run was repeated alone in
the same build (``top-1-5-mbist-repeat``). The partition's MBIST run started
before the lock folder was reachable from the clone, so its lock check is
N/A; every later run compared the lock.

``make handoff`` ran as a whole in the same build while the top sign-off
runs were still to come (19:15 to 19:23 UTC, exit 0, 476 s, 15.6 GB), so the
manifests of the levels whose sign-off extraction was not there yet say
that their SPEF files were not compared.

Runs
====

Exit status, wall time and peak memory of each run, in the order in which
they ended.

=====================  ====  ======  =========  ====================================================
run                    exit  wall s  peak MB    verdict or result
=====================  ====  ======  =========  ====================================================
antenna                0     58      668        routed, chains
antenna-1-5            0     66      691        routed with 516 spares, chains, equivalence
top-1-0                0     90      1,599      routed
synth-1-1              0     6       276        synthesized
spares-1-5             0     123     647        spare report and reach
antenna-1-5-mbist      0     255     2,856      power and IR pass, 35.98 mW; lock N/A (see above)
eco                    0     340     1,087      the 1.1 ECO
top-1-2                0     413     1,667      routed
synth-1-3              0     4       279        synthesized
top-1-3                0     754     1,140      the 1.3 change
top-1-5                0     227     906        1.3 layout copied to its checksum, new GDS merge,
                                                merge check, abstract and LEF comparison, chains
top-1-5-mbist          2     8       417        SIGNOFF FAIL: no typical partition view
top-1100               0     706     1,802      the grade's partition and top routed
top-1-5-mbist-repeat   0     364     2,820      lock, power and IR pass, 163.57 mW
antenna-1100-mbist     0     328     2,850      lock, power and IR pass
top-1-5-checks         0     1,185   1,583      every project check passes
top-1100-mbist         0     384     2,757      lock, power and IR pass
antenna-1100-signoff   0     730     18,229     SIGNOFF PASS ``redm_antenna_1100``
arcs-1-5               0     1,296   5,264      PASS arc comparison, 5,480 tables, 0 failures
top-1100-checks        0     1,209   1,569      every project check passes
antenna-1-5-signoff    0     659     14,718     SIGNOFF PASS ``redm_antenna-1.5``, 29 checks
antenna-1-5-release    0     684     16,982     SIGNOFF PASS ``redm_antenna-1.5`` ``--release``
rebuilt                0     380     16,482     every earlier layout equal to its release
top-1100-signoff       0     1,917   20,490     SIGNOFF PASS ``redm_top_1100``, 32 checks
antenna-1100-release   0     578     16,692     SIGNOFF PASS ``redm_antenna_1100`` ``--release``
top-1-5-signoff        0     1,140   20,907     SIGNOFF OPEN ``redm_top-1.5``: 29 checks pass;
                                                frozen and goals open ('tool:')
top-1-5-release        2     968     21,824     SIGNOFF FAIL ``redm_top-1.5`` ``--release``: 29
                                                checks pass; frozen and goals fail, as expected
                                                while they are pending ('tool:')
top-1100-release       --    --      --         started at 20:00 UTC and stopped at 20:11 UTC
                                                with the whole run, unfinished
=====================  ====  ======  =========  ====================================================

Figures
=======

The clean build gave the figures of the working build again: the 1.5
partition's setup +16.6 ps, hold +5.0 ps and 34.9 mW; the 1.5 top's setup
+52.1 ps, hold +10.5 ps and 158.9 mW; flat setup +43.6 ps and hold +3.9 ps
over every mode at both corners; clock insertion 459.3 ps and skew 68.4 ps
over 23,913 sinks; SLVT 1.2% in the partition and 16.9% at the top; 8
partition chains of 629 to 630 flops and 32 top chains of 749 to 751 with 44
lockups, which shift without a mismatch; no unknown output after reset; and
gate-level MBIST through the TAP that passes and reports exactly the planted
bit. The arc comparison's tightest margins are 0.84 ps (``pilot_ready``,
setup at the slow corner) and 6.16 ps (``fft_re[27]``, hold at the fast
corner), as in *Partition base 1.5*. The rebuilt check found the 1.0
partition, the 1.0, 1.1, 1.2 and 1.3 tops and both levels of the 1.1 GHz
grade equal to their checksums, and the 1.5 top's DEF equal to the 1.3
top's (md5 9fb56abc954525ce57ce7b6f4e2498a2).

Open
====

- The clean ``make signoff`` must run whole, started early in a session.
- The 1.5 top's frozen table and its five goals stay pending ('tool:'): the
  sign-off command, 1.6d included, refuses a start equal to the final
  layout. ``make check-frozen-top-1-5`` stands in. While they are pending
  the 1.5 top's verdict is SIGNOFF OPEN and its release run fails, so a
  whole ``make signoff`` exits 1.
- ``make handoff`` must run again after a whole ``make signoff``, so that
  every SPEF comparison has its sign-off extraction.
