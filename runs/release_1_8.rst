===========
Release 1.8
===========

Release 1.8 mends the MBIST status that the TAP shows across a core reset
and makes the change on the routed 1.7 top of both products, in metal
alone. The partitions do not change.

The status at a core reset
==========================

``MBIST_STATUS`` is captured on ``tck`` as the fail bits gated by done,
active and done. Done and active pass a two-flop synchronizer each, and the
36 fail bits cross without one, because they are read only while the
synchronized done is high and are static then. The core reset broke that
rule. Its first ``clk`` edge cleared ``mbist_done`` and ``mbist_fail``
together, while ``u_done_sync`` still gave 1 for two more ``tck`` edges. A
capture at either edge read done 1 and active 1 with no fail bit
(0x00_0000_0003), which is what a passing run reads, after a run in which a
macro had failed. The same edge also cleared done and active together, two
bits that cross bit by bit, so a capture could read done 0 with active 1,
a pair the core never held after a run.

``eco/mbist_status_rtl.patch``, applied after the patches of release 1.7,
takes the reset off ``mbist_done`` and ``mbist_fail``:

- done follows the engines' joint done, which ``bist_run`` gates. The reset
  clears ``bist_run`` at its first edge, so done falls at the second, one
  edge after active.
- the fail bits are loaded only at the edge where done rises and are held
  otherwise, reset or not.

A capture in the two ``tck`` edges after the fall of ``rst_n`` now reads the
ended run's done with its fail bits, with active 1 or 0, or 0. Later
captures read 0 until the next run ends, as before. The fail bits are
unknown from power-up until the first run, which done masks. The other
crossings were read for the same pattern. The APB request, the MBIST
request and ``u_core_ready_sync`` carry one bit each. The bridge's
handshake code changes one bit per edge since release 1.7, and its held
access and response cross qualified by that handshake.

The test
========

``tb/mbist/redm_mbist_reset_tb.sv`` runs ``redm_top`` from the RTL copy with
the SRAM models, a stuck bit planted in the eight 256x128 macros of
``u_antenna1`` (fail bits 8 to 15) and ``tb/bridge/redm_sync_late.sv`` in place
of the synchronizer, whose first stage may take a change less than 0.5 ns
old one edge late. It sets ``MBIST_CTRL.run``, waits for the run to end
(status 0x00_0003_FC03), and then drops ``rst_n`` a chosen time before the
``tck`` edge that captures the status. The cases are the two of the fault
report (10 ns and 50 ns before the edge, so that the capture is at the first
or the second edge after the fall), a sweep of the fall from 0.25 ns to
84 ns before the edge in 0.25 ns steps shared by the three seeds, and ten
resets per seed placed so that active or done falls within 0.5 ns of the
edge at which its synchronizer samples. ``tck`` runs at 40.014 ns, so its
phase against ``clk`` moves by about 2 ns from one reset to the next. Each
capture must read done with the run's fail bits, or 0. After each reset the
run starts again with ``run`` still set, and every poll that reads done must
read 0x00_0003_FC03.

``make check-mbist-reset`` runs seeds 1 to 3 on both 1.8 copies (the 1.0 GHz
copy at 1 ns, the grade's at 909 ps), and ``make check-mbist-reset-bad-input``
runs them on the 1.7 copy and requires each to fail. Both run in CI.

==========================  ======  =========  ========================  ==========
copy                        seed    captures   done without active       violations
==========================  ======  =========  ========================  ==========
1.7                         1       248        0                         114
1.7                         2       248        0                         112
1.7                         3       248        0                         112
1.8, 1.0 GHz                1       248        5                         0
1.8, 1.0 GHz                2       248        7                         0
1.8, 1.0 GHz                3       248        6                         0
1.8, grade                  1       248        4                         0
1.8, grade                  2       248        7                         0
1.8, grade                  3       248        6                         0
==========================  ======  =========  ========================  ==========

On the 1.7 copy the case of the fault report fails at once::

   violation: done 1 with fail bits other than the run's, status 0x0000000003
   captured at 5631.398 ns; rst_n fell 10.000 ns, active 9.674 ns and done
   9.674 ns before it

A capture that reads done without active (0x00_0003_FC01) comes from the
one ``clk`` period in which the core holds that pair. No capture of the 1.8
copies read done 0 with active 1. That margin is one ``clk`` period against
the model's window of 0.5 ns. The bench keeps ``rst_n`` low until both
captures are made, so it does not capture close behind the release.

The change on both tops
=======================

The mapping onto spare cells that releases 1.3 and 1.7 used
(``scripts/eco_spares.py``) was run first on the 1.0 GHz top. It mends each
changed register input on its own, so it rebuilt the hold and load terms of
every fail bit from spare gates: 40 spares and 194 changed nets. It was not
kept. The routed 1.7 tops already carry every net that the mended logic
needs, so the change is written by hand as pin moves
(``eco/mbist_status_top_1_8.tcl`` and ``eco/mbist_status_top_1100_1_8.tcl``)
and takes no spare. The same rules as for release 1.7 then apply the edits to
a copy of each 1.7 top's final database, prove the edited netlist equal to
the 1.8 copy's synthesized netlist at all 6,034 endpoints before any
routing, route the changed nets alone on M2 to M5 with every other wire
held, and splice them back.

On the 1.0 GHz top three pins move. The done register's D takes the
engines' joint done (``_17098_``) in place of its AND with the reset, the
AND2 that forms the fail bits' load enable takes ``_17098_`` in place of
that AND, and the inverter that forms their hold term takes the load enable
(``_17102_``). Four nets are routed again, and two gates of the old cone are
left without loads. On the grade's top the first edit moved the same three
pins, and the proof found two fail bits (3 and 8) whose ``AO32x1`` took the
reset's buffer on an input of its own. Their input moves to the NAND of done
and the joint done, which the shared hold gate now takes on both inputs,
so five pins move, five nets are routed again, and one gate is left without
loads. Neither route left a violation, and both give the same DEF with the
router on four threads and on eight.

Every rerouted net loses its wiring and is routed again whole on M2 to M5.
At 1.0 GHz the fail bits' load enable (``_17102_``, 22 loads) had wiring on
M6 and M7, and in the grade the NAND of done and the joint done
(``_17479_``) and a buffer net of the core reset (``net11630``) had, so the
masks that change are M2 to M7 and V1 to V6 on both tops, against M2 to M5
in release 1.7. Every alternative that was read either touches one of these nets or the
core reset's own buffer nets, which reach M6 and M7 as well, or takes spare
gates in place of the pin moves. The pin moves were kept as the smaller
change; a layout that keeps M6 and M7 was not tried. The frozen tables keep V7 to M9. The scan chains
equal the 1.7 tops', and the spare reports are those of release 1.7 (1.0 GHz:
4 taken, 96 registers short of a free ``AO221x1`` and 30 of an ``AO32x1``;
grade: 5 taken, none short).

===========================  ==========  ==========  ==========  ==========
view, func                   1.7 top     1.8 top     1.7 grade   1.8 grade
===========================  ==========  ==========  ==========  ==========
setup, slow corner           +61.14 ps   +61.16 ps   +21.16 ps   +21.14 ps
hold, slow corner            +25.27 ps   +25.27 ps   +24.14 ps   +24.14 ps
setup, fast corner           +224.68 ps  +224.68 ps  +137.53 ps  +137.49 ps
hold, fast corner            +10.38 ps   +10.38 ps   +9.98 ps    +9.97 ps
===========================  ==========  ==========  ==========  ==========

The view is the open extractor and timer on the change's DEF, every mode at
both corners; every other mode keeps its 1.7 figures as closely.

Sign-off in the working build
=============================

The 1.8 tops were built and signed off in the working build, which holds
the layouts of commit f3e17e4's clean run, each equal to its checksum there.
The rules of commit 16c0357 built both tops, and the DEF checksums that
``make check-rebuilt-1-8`` holds are theirs. The routes were made again with
the router on eight threads, the flow's default, and gave the same DEF. The
recording runs wrote the rows of ``redm_top-1.8`` and ``redm_top_1100`` in
``runs/signoff.csv``. The release run of the 1.0 GHz top was started there
and stopped unfinished when the machine was shut down; the grade's was not
started. The release runs of both tops are the clean run's.

====================  ======  ==========  ==================================================
run                   exit    wall        verdict or result
====================  ======  ==========  ==================================================
top-1-8-record        0       43 min 52   SIGNOFF PASS ``redm_top-1.8``, 31 checks, record
                                          not applicable while recording
top-1-8-mbist         0       n/r         lock, power and IR passed, 164.12 mW, 1.51%
top-1100-record       0       50 min 29   SIGNOFF PASS ``redm_top_1100``, 31 checks, record
                                          not applicable while recording
top-1100-mbist        0       n/r         lock, power and IR passed, 179.53 mW, 1.66%
top-1-8-release       none    n/a         started at 00:51 UTC, stopped unfinished when the
                                          machine was shut down at about 01:10 UTC
====================  ======  ==========  ==================================================

The project's checks on both 1.8 layouts (``make checks-top-1-8`` and
``make checks-top-1100-1-8``) passed: flat timing in every mode at both
corners, the clock, the SLVT share, the scan chains and the scan-shift
simulation, reset X, the gate-level MBIST through the TAP with a clean run
and a stuck bit in ``u_antenna2.u_bank_h1_b2`` (fail bits 0x000400000 as
expected), the bump sources and ``check-core-ready``. Every figure equals the
1.7 tops':

==================================  ==============  ==============
figure                              1.8, 1.0 GHz    1.8, grade
==================================  ==============  ==============
top setup and hold, sign-off        +61.5, +10.4 ps  +21.0, +10.0 ps
flat setup and hold                 +35.2, +3.9 ps  +1.3, +2.1 ps
clock insertion and skew            457.9, 62.4 ps  481.2, 83.8 ps
power, func                         159.48 mW       174.15 mW
IR drop, func and MBIST             1.47%, 1.51%    1.60%, 1.66%
==================================  ==============  ==============

The crossings check was run again on the 1.3 top with signoff 1.6d
(``--only crossings``), since its pending row is a 'tool:' row: it still
passes the netlist before the bridge's mend, so the row stands. It was run
once more in the clean build after the clean run (section The clean run),
with the same result: 17 of 17 items passed in 38 s, the core reset listed
with its reason and not verified.

The release runs, the clean run and the hand-off of both 1.8 tops are in
section The clean run.

The clean run
=============

One whole ``make signoff`` ran on a fresh clone of commit ff2f00a with an
empty ``build/`` (a link to a new folder), on the machine of 15 cores and
47 GB with ``/usr/bin/time -v`` around it, from 01:08:41 to 04:13:07 UTC on
25 December (3 h 4 min 26 s), and exited 0. No commit was merged into the
clone while it ran; the commits after ff2f00a change documents, run
records and the report excerpt's script, which no build reads. All 32 runs
passed:

- every layout was built again and equalled its checksum (``make
  check-rebuilt-all-1-8``), the 1.7 tops and both 1.8 tops included;
- ``redm_antenna-1.5`` (29 checks) and ``redm_antenna_1100`` (28 checks)
  gave SIGNOFF PASS;
- ``redm_top-1.8`` and ``redm_top_1100`` gave SIGNOFF PASS with 32 checks
  each, the record among them, and again with ``--release``; the MBIST IR
  runs passed lock, power and IR;
- the project checks of both 1.8 layouts passed, flat timing in every mode
  at both corners, the clock, the scan chains and the scan-shift simulation,
  reset X, the gate-level MBIST through the TAP with a clean run and the
  planted stuck bit (fail bits 0x000400000 as expected), the bump sources
  and ``check-core-ready``;
- the MBIST reset bench passed seeds 1 to 3 on both 1.8 copies with no
  violation and failed every seed on the 1.7 copy (114, 112 and 112
  violations); the bridge's reset bench passed on both 1.7 copies and
  failed every seed on the 1.6 copy.

==================  =====================  ==========  =====================
run                 verdict                wall        figures
==================  =====================  ==========  =====================
top-1-8-signoff     SIGNOFF PASS, 32       34 min      setup +61.5 ps, hold
                                                       +10.4 ps, 159.48 mW,
                                                       IR 1.47%
top-1100-signoff    SIGNOFF PASS, 32       24 min      setup +21.0 ps, hold
                                                       +10.0 ps, 174.15 mW,
                                                       IR 1.60%
top-1-8-release     SIGNOFF PASS, 32       29 min      as its sign-off
top-1100-release    SIGNOFF PASS, 32       27 min      as its sign-off
top-1-8-mbist       3 passed               7 min       164.12 mW, IR 1.51%
top-1100-mbist      3 passed               8 min       179.53 mW, IR 1.66%
==================  =====================  ==========  =====================

Every figure equals the working build's (section Sign-off in the working
build): flat setup and hold +35.2 and +3.9 ps at 1.0 GHz, +1.3 and +2.1 ps
in the grade, clock insertion and skew 457.9 and 62.4 ps, 481.2 and
83.8 ps. The largest process of the run held 9.7 GB.

CI of commit 14131fa ran beside it on the same machine, on a fresh clone
with an empty ``HOME``, from 01:09:55 to 01:28:10 UTC (18 min 15 s): 26 of
26 steps passed, 1,093 s summed, the MBIST reset step among them (43 s).
CI of commit 13f3d12, whose README reports this run, ran after it on a
fresh clone with an empty ``HOME`` from 04:17:17 to 04:33:00 UTC
(15 min 43 s): 26 of 26 steps passed, 942 s summed.
``make handoff`` ran as a whole in the clean build once both top sign-offs
had ended, beside the release runs, from 03:39:35 to 04:08:33 UTC (exit 0,
largest process 1.1 GB). The manifests of both 1.8 tops hold 19 files each,
their SPEF files equal sign-off's extraction but for its date, and the merge
check of the 1.8 top passed; the 1.7 tops' SPEF files were not compared,
since this build runs no sign-off of them.

The runner's log, the verdict line of each sign-off run and the verdict and
result lines of the builds, the project checks, the reset benches, the
rebuilt check and the arc comparison are in the report excerpt
``runs/reports/release_1_8_clean.txt``, written by
``scripts/clean_run_excerpt.py`` from the clean build's logs.

Corrected passages
==================

Commit 14bc29a changes documents, comments and the reason text of the
grade's ``[frozen]`` table alone (five moved pins, not three), so no layout,
limit or check changes. The grade's sign-off (``signoff run
signoff/redm_top_1100.toml``) was run again on it, in the clean build of
ef5a911 with the checkout moved to 14bc29a, from 04:19:42 to 04:55:47 UTC
on 26 December: SIGNOFF PASS with 32 checks, every figure as in the clean
run (+21.0 / +10.0 ps, 174.15 mW). The crossings check was run once more on
the 1.3 top in the same build (17 of 17 items passed, 56 s), so its 'tool:'
row stands. The grade's release run (``--release``) followed on commit
5564c26, whose sign-off files equal 14bc29a's, in the same build from
04:57:43 to 05:33:59 UTC: SIGNOFF PASS with 32 checks and the same figures.
CI on fresh clones with an empty ``HOME``, each beside one of these runs:
14bc29a from 04:19:42 to 04:48:06 UTC (28 min 24 s, 27 of 27 steps passed,
1,702 s summed), and 5564c26 from 04:57:43 to 05:26:23 UTC (28 min 40 s,
27 of 27 steps passed, 1,718 s summed).
