====
Runs
====

Every run that decided something, in order. For placed runs, timing is at the
slow corner with 5% OCV and 30 ps setup uncertainty and ideal clocks, hold is
the worst hold slack over all modes at the fast corner before any hold repair,
and overflow is the global placer's final density overflow. For routed runs,
timing and hold are sign-off's with extracted parasitics over all modes and
corners, overflow is the global router's, and DRC counts the router's
violations. Area is the standard-cell area without macros, taps and fill.
``n/r`` marks a figure that was not recorded. A run whose commit is ``n/r``
was made from a working tree between two commits, whose hash was not written
down, and the next commit holds its scripts.

======================  =======  =============  ======  ======  =======  ========  =========  ========
run                     commit   stage reached  WNS ps  TNS ps  hold ps  overflow  DRC        area um2
======================  =======  =============  ======  ======  =======  ========  =========  ========
antenna-place-depth8    bc0159f  global place   0       0       -7.6     0.099     n/a        2,700
antenna-place-depth12   bc0159f  global place   0       0       -7.8     0.100     n/a        2,825
top-place-m4m6          0c717ed  floorplan      failed  failed  n/a      n/a       n/a        n/a
top-place               0c717ed  global place   0       0       n/a      0.099     n/a        2,759
antenna-route-first     2bb107a  routed         -1.7    -10.6   +5.7     0         0          3,265
antenna-route           2bb107a  routed         +1.4    0       +0.2     0         0          3,257
antenna-budget-200      0d15458  sign-off PASS  +32.9   0       +4.5     0         0          3,224
antenna-straps-centred  25b8391  sign-off PASS  +37.3   0       +5.4     0         0          3,243
top-trunk-seven         n/r      clock tree     -128    -515    +5.8     n/a       n/a        n/a
top-trunk-four          n/r      clock tree     -17.0   -29     +6.3     n/a       n/a        n/a
top-route-congested     n/r      global route   +6.8    0       +6.3     21,896    n/a        n/a
top-memories-west       n/r      global route   +10.1   0       +6.2     7,049     n/a        n/a
top-route               n/r      routed         +51.5   0       +9.0     0         0          3,418
top-route-m7-narrow     n/r      routed         +45.1   0       +2.5     0         0          3,467
top-route-final         2ce3b1c  routed         +31.0   0       +3.1     0         0          3,424
top-route-rebuilt       25b8391  sign-off run   +45.8   0       +2.0     0         0          n/r
top-strips-groute       51d85e4  global route   +26.0   0       n/r      0         n/a        n/r
top-strips              7d8b5c7  sign-off run   +51.6   0       +1.6     0         n/r        3,414
closure-first           3510a6d  sign-off FAIL  +51.6   0       +1.6     0         0          3,414
closure                 1b64a06  sign-off PASS  +51.6   0       +1.6     0         0          3,414
release-1.0             1b64a06  release PASS   +51.6   0       +1.6     0         0          3,414
eco                     78c835f  sign-off PASS  +51.5   0       +1.6     0         0          3,416
release-1.1             78c835f  release PASS   +51.5   0       +1.6     0         0          3,416
top-1-0-signoff         n/r      sign-off PASS  +51.6   0       +1.6     0         0          3,414
top-1-2-first           6de26f2  routed         +53.0   0       +4.0     0         0          n/r
top-1-2-reach           f68c43f  routed         +71.0   0       +2.0     0         0          n/r
top-1-2                 50dc2e8  sign-off PASS  +54.4   0       +10.5    0         0          3,607
release-1.2             ffd9fe4  release PASS   +54.4   0       +10.5    0         0          3,607
top-1-3-simulated       n/r      edit stage     n/a     n/a     n/a      n/a       n/a        n/a
top-1-3-held            n/r      edit stage     n/a     n/a     n/a      n/a       n/a        n/a
top-1-3                 n/r      routed         +54.4   0       +10.5    n/a       0          3,607
top-1-3-release-trial   n/r      release FAIL   +54.4   0       +10.5    0         0          3,607
release-1.3             e20db1c  release PASS   +54.4   0       +10.5    0         0          3,607
antenna-1100-first      427442f  sign-off PASS  +29.9   0       +6.0     0         0          3,214
top-1100-first          427442f  routed         -14.2   n/r     +10.2    n/r       0          n/r
top-1100-upper          64ec5c5  detail route   n/a     n/a     n/a      1,464     41,279     n/a
top-1100-repeaters      6c5550a  sign-off FAIL  +3.7    0       +10.4    0         0          3,909
top-1100-chains         n/r      routed         +21.5   n/r     n/a      n/r       0          n/r
top-1100-ports          22e4750  routed         +20.7   n/r     n/a      n/r       0          n/r
antenna-1100            e447d9f  sign-off PASS  +23.7   0       +2.9     0         0          3,086
top-1100                e447d9f  release PASS   +22.3   0       +10.3    0         0          3,795
antenna-1-5-first       n/r      routed         +39.1   n/r     n/r      n/r       0          n/r
antenna-1-5-spread      n/r      routed         +26.2   n/r     n/r      n/r       0          n/r
antenna-1-5-slide       n/r      sign-off PASS  n/r     0       n/r      0         0          n/r
antenna-1-5             703852b  release PASS   +16.6   0       +5.0     0         0          3,292
top-1-5                 703852b  sign-off OPEN  +52.1   0       +10.5    0         0          n/r
antenna-1-5-clean       291e3e7  release PASS   +16.6   0       +5.0     0         0          3,292
top-1-5-clean           291e3e7  release FAIL   +52.1   0       +10.5    0         0          3,607
antenna-1100-clean      291e3e7  release PASS   +23.7   0       +2.9     0         0          3,086
top-1100-clean          291e3e7  release PASS   +22.3   0       +10.3    0         0          3,795
top-1-5-no-frozen       7a30843  release PASS   +52.1   0       +10.5    0         0          3,607
antenna-1-5-clean-2     eac4b59  release PASS   +16.6   0       +5.0     0         0          3,292
top-1-5-clean-2         eac4b59  release PASS   +52.1   0       +10.5    0         0          3,607
antenna-1100-clean-2    eac4b59  release PASS   +23.7   0       +2.9     0         0          3,086
top-1100-clean-2        eac4b59  release PASS   +22.3   0       +10.3    0         0          3,795
top-1-6-working         6cfd21d  sign-off FAIL  +61.3   0       +10.4    0         0          3,753
top-1100-1-6-working    6cfd21d  sign-off part  +21.0   0       +10.3    0         n/r        3,997
top-1100-ready-delay    n/r      routed         +15.7   0       +9.8     0         n/r        n/r
antenna-1-5-clean-3     c9d26d9  release PASS   +16.6   0       +5.0     0         0          3,292
top-1-6-clean-3         c9d26d9  release PASS   +61.3   0       +10.4    0         0          3,753
antenna-1100-clean-3    c9d26d9  release PASS   +23.7   0       +2.9     0         0          3,086
top-1100-clean-3        c9d26d9  release PASS   +21.0   0       +10.3    0         0          3,997
top-1100-eco-1          n/r      routed         +21.2   0       +10.0    0         0          n/r
top-1100-eco-2          n/r      routed         +21.2   0       +10.0    0         n/r        n/r
top-1100-eco-3          n/r      routed         +21.2   0       +10.0    0         n/r        n/r
top-1100-ready-eco      fb428fa  routed         +21.2   0       +10.0    0         0          n/r
antenna-1-5-clean-4     fb428fa  release PASS   +16.6   0       +5.0     0         0          3,292
top-1-6-clean-4         fb428fa  release PASS   +61.3   0       +10.4    0         0          3,753
antenna-1100-clean-4    fb428fa  release PASS   +23.7   0       +2.9     0         0          3,086
top-1100-clean-4        fb428fa  release PASS   +21.0   0       +10.0    0         0          3,997
top-1-7-eco             b52f89f  routed         +61.1   0       +10.4    n/a       0          n/r
top-1100-1-7-eco-1      b52f89f  routed         +21.2   0       +10.0    n/a       3          n/r
top-1100-1-7-eco        af582e2  routed         +21.2   0       +10.0    n/a       0          n/r
top-1-7-record          b52f89f  sign-off part  +61.5   0       +10.4    n/a       0          3,753
antenna-1-5-clean-5     af582e2  sign-off PASS  +16.6   0       +5.0     0         0          3,292
antenna-1100-clean-5    af582e2  sign-off PASS  +23.7   0       +2.9     0         0          3,086
top-1-7-clean-5         af582e2  release PASS   +61.5   0       +10.4    0         0          3,753
top-1100-clean-5        af582e2  sign-off FAIL  +21.0   0       +10.0    0         0          3,997
antenna-1-5-clean-6     f3e17e4  sign-off PASS  +16.6   0       +5.0     0         0          3,292
antenna-1100-clean-6    f3e17e4  sign-off PASS  +23.7   0       +2.9     0         0          3,086
top-1-7-clean-6         f3e17e4  release PASS   +61.5   0       +10.4    0         0          3,753
top-1100-clean-6        f3e17e4  release PASS   +21.0   0       +10.0    0         0          3,997
top-1-8-eco-spares      n/r      mapped         n/a     n/a     n/a      n/a       n/a        n/a
top-1-8-eco             16c0357  routed         +61.2   0       +10.4    n/a       0          n/r
top-1100-1-8-eco-1      n/r      proof FAIL     n/a     n/a     n/a      n/a       n/a        n/a
top-1100-1-8-eco        16c0357  routed         +21.1   0       +10.0    n/a       0          n/r
top-1-8-record          8a866b2  sign-off PASS  +61.5   0       +10.4    0         0          3,753
top-1100-1-8-record     e451fbf  sign-off PASS  +21.0   0       +10.0    0         0          3,997
top-1-8-release         e451fbf  stopped        n/a     n/a     n/a      n/a       n/a        n/a
antenna-1-5-clean-7     ff2f00a  sign-off PASS  +16.6   0       +5.0     0         0          3,292
antenna-1100-clean-7    ff2f00a  sign-off PASS  +23.7   0       +2.9     0         0          3,086
top-1-8-clean-7         ff2f00a  release PASS   +61.5   0       +10.4    0         0          3,753
top-1100-clean-7        ff2f00a  release PASS   +21.0   0       +10.0    0         0          3,997
antenna-1-5-clean-8     ef5a911  sign-off PASS  +16.6   0       +5.0     0         0          3,292
antenna-1100-clean-8    ef5a911  sign-off PASS  +23.7   0       +2.9     0         0          3,086
top-1-8-clean-8         ef5a911  release PASS   +61.5   0       +10.4    0         0          3,753
top-1100-clean-8        ef5a911  release PASS   +21.0   0       +10.0    0         0          3,997
top-1100-reason         14bc29a  sign-off PASS  +21.0   0       +10.0    0         0          3,997
top-1100-reason-rel     5564c26  release PASS   +21.0   0       +10.0    0         0          3,997
======================  =======  =============  ======  ======  =======  ========  =========  ========

Records:

- *Partition sizing*: the output FIFO depth.
- *Partition placement*: the outline and the first
  placed timing.
- *Top placement*: the side-pin layers and the first
  placed top.
- *Partition routing*: scan chains, clock tree, routing
  and the first full sign-off of the partition.
- *Top routing*: scan segments and lockup latches, the clock
  trunk, the memory pairs and port buffers against global route congestion,
  and the top's sign-off. Its runs before ``top-route`` stopped at the clock
  tree or global route, and their figures are the flow's own.
- *Partition IR drop*: the MBIST workload and the M6 straps.
- *Top IR drop*: both workloads at the top.
- *Closure*: the edge strips and port buffers, the
  partitions' scan inputs in the equivalence checks, the worst paths, and the
  clean ``make signoff`` of both levels from which the README's figures come.
  The partition rows of that run equal ``antenna-straps-centred``.
- *Release 1.0*: the release runs of both levels.
- *Top timing against sign-off*: why the flow's view of
  the 1.0 top was kinder than sign-off's, and the ECO's timing view.
- *Proof of top mutant 20*: the k-induction proof and
  its negative run.
- *Slot stop ECO*: the change of release 1.1 on the routed top
  (run ``eco``).
- *Release 1.1*: the clean run of release 1.1 and the
  release review's findings.
- *Release 1.2 base*: the spare plan and its worked case,
  the 1.2 layout runs, the spares as placed, and the base against release
  1.1. The figures of ``top-1-2-first`` and ``top-1-2-reach`` are the 1.2
  flow's timing view before its hold repair, not sign-off's.
- *Release 1.2*: the 1.0 top's sign-off, the clean
  run of release 1.2 with each run's peak memory, and the checksums of the
  rebuilt releases.
- *NUM_RB guard ECO*: the change of release 1.3 through
  the 1.2 top's spares (runs ``top-1-3-*``). The timing of ``top-1-3`` is
  the ECO stage's view, which is sign-off's extraction and timer. The
  release trial ran the sign-off command with ``--release`` on ``top-1-3``
  in the working build: every check passed, the seven planted faults failed
  the bench, and it failed on ``drc`` alone, whose GDS a rebuild of the
  same build had removed under it, and on ``record``, which had no row for
  the 1.3 top yet.
- *Release 1.3*: the clean run of release 1.3 with
  each run's peak memory, the checksum of the 1.3 top, and the release's
  own checks on bad inputs.
- *Speed grade 1.1 GHz*: the classes of paths of the
  1.1 GHz grade at 1.0 GHz, at its first layout and after each change, and
  its layout runs (``antenna-1100-*``, ``top-1100-*``). The timing of the
  routed ``top-1100-*`` runs that did not reach sign-off is the flow's view
  in ``func`` on sign-off's extraction and timer, with the partition's
  views; ``top-1100-chains`` and ``top-1100-ports`` were stopped after
  detailed routing, before their hold repair.
- *Release 1.4*: the grade's sign-off, MBIST, project
  checks and release runs in the working build, the clean clone's rebuild
  of every layout against its checksum, and the release's own checks on bad
  inputs.
- *Partition base 1.5*: the 1.5 partition's plan, spare mix, the runs that
  placed its spare clusters (``antenna-1-5-*``; the timing of
  ``antenna-1-5-first`` and ``-spread`` is the flow's), the boundary
  comparison with the 1.0 partition and the figures before and after.
  ``antenna-1-5`` and ``top-1-5`` ran in the working build of the files of
  commit 703852b.
- *Release 1.5*: the two clean runs of release 1.5. The ``*-clean`` rows
  are one whole ``make signoff`` of commit 291e3e7 from a fresh clone, in
  which the 1.5 top's release run failed only on the frozen table that its
  configuration then had. ``top-1-5-no-frozen`` is the 1.5 top's sign-off
  and release run without that table, in the build of that clean run with
  the files of commit 7a30843. The ``*-clean-2`` rows are one whole
  ``make signoff`` of commit eac4b59 from a fresh clone, in which all 27
  runs passed and which exited 0. The record gives each run's verdict, wall
  time and peak memory, the hand-off after each clean run, the guard on bad
  inputs, the earlier attempt, and what stays open.
- *Release 1.7*: the core handshake's mend, its bench with late
  synchronizer stages, the metal-only change on both 1.6 tops and the
  clean run.
- *Release 1.6*: the mended merge and bridge, the clock check over every
  sink, and the layouts of the 1.6 top and the grade's mended top.
  ``top-1-6-working`` is the 1.6 top's sign-off in the working build of the
  files of commit 6cfd21d, which failed only its planted fault without the
  merge's mend (the copy was not made again); ``top-1100-1-6-working`` is the
  grade's top in the same build, signed off without the drc, lvs, equiv, rtl,
  gatesim, coverage, mutants and faults checks, to record its figures.
  ``top-1100-ready-delay`` is the grade's top laid out in a build of its own
  with 15 ps more input delay on the ready inputs in the layout's
  constraints; its timing is the flow's route view, and flat setup missed by
  4.2 ps, so it was not kept.
  The ``*-clean-3`` rows are one whole ``make signoff`` of commit c9d26d9
  from a fresh clone, which exited 2 because the grade's project checks
  failed on flat setup (-2.9 ps); every other run passed.
  ``top-1100-eco-1`` to ``-3`` are tries of the ready inputs' ECO on the
  grade's routed top, in the working build of the files of commit 2c1c948
  with the ECO's script and settings as the record gives them; their
  WNS and hold columns are the flow's view of the top after the ECO, and the
  deciding figure, flat setup of the ready inputs, is in the record; none
  was kept.
  ``top-1100-ready-eco`` is the kept ECO in the same build (commit
  fb428fa's files), whose top equals the clean run's to the checksum;
  its columns are the flow's view as well. The
  ``*-clean-4`` rows are one whole ``make signoff`` of commit fb428fa from
  a fresh clone, which exited 0.
  ``top-1-7-eco`` and ``top-1100-1-7-eco*`` are the metal-only change of
  release 1.7 on the 1.6 tops in the working build; their WNS and hold
  columns are the open timer's view on the extraction, and DRC counts the
  router's violations after the change's route. ``top-1100-1-7-eco-1`` took
  ``spare_c24_ao221_0`` and was not kept. ``top-1-7-record`` is the
  recording run of ten checks on ``top-1-7-eco``. The ``*-clean-5`` rows are
  one whole ``make signoff`` started from commit ce0141c, with commits
  96ea8fd and af582e2 merged in before the runs that read them, which exited
  2 because the grade top's record check failed on one figure (run record
  *Release 1.7*). The ``*-clean-6`` rows are one whole ``make signoff`` of
  commit f3e17e4 from a fresh clone, which exited 0 (run record *Release
  1.7*, section The second clean run).
  ``top-1-8-eco*`` and ``top-1100-1-8-eco*`` are the metal-only change of
  release 1.8 on the 1.7 tops in the working build, with the columns as for
  release 1.7. ``top-1-8-eco-spares`` is the mapping onto spare cells, which
  took 40 spares and changed 194 nets, and was not routed or kept.
  ``top-1100-1-8-eco-1`` moved three pins, and the solver found two fail
  bits that still took the reset, so it was not routed. The ``*-record``
  rows are the recording sign-off runs of both 1.8 tops in the working
  build. ``top-1-8-release`` was that build's release run of the 1.0 GHz
  top, stopped unfinished when the machine was shut down; the grade's was
  not started there. The release runs of both 1.8 tops are those of the
  clean run. The ``*-clean-7`` rows are one whole ``make signoff`` of
  commit ff2f00a from a fresh clone, which exited 0 (run record *Release
  1.8*, section The clean run). The ``*-clean-8`` rows are one whole ``make
  signoff`` of commit ef5a911, which adds the descriptor read bench, from a
  fresh clone, which exited 0 (run record *Descriptor reads under load*,
  section The clean run). ``top-1100-reason`` and ``top-1100-reason-rel`` are
  the grade's sign-off and release run after its ``[frozen]`` reason text
  was corrected, in the clean build of ef5a911
  (run record *Release 1.8*, section Corrected passages).
