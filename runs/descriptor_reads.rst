============================
Descriptor reads under load
============================

The two descriptor memories serve nine requesters through one arbiter in
``redm_descriptor_store``: the eight interval generators and the APB port
(through the core registers), one read or write a cycle. The arbiter is
round robin, with the ports above the last grant first, so an APB access
waits behind at most eight generator reads. No bench held the design to
that. The main testbench's status poller reads a descriptor word during
traffic and compares it with the stored one, but not its wait states.

The fault
=========

``tests/faults/descriptor_grant_inverted.patch`` inverts the enable of the
round-robin pointer, so that it moves only in cycles without a grant. The
pointer then keeps its reset value while requests come and falls to zero
after an idle cycle, and either way the lowest requesting port wins.
Generator 0 comes first and the APB port last. With the fault in ``rtl/``,
the 1.0 bench passed all its runs (``signoff run signoff/redm_top.toml
--only bench``, 17 of 17 items), with a symbol readout of 964 cycles and an
issue-to-first-RE latency of 7, as without it.

The test
========

``tb/descriptor/redm_descriptor_read_tb.sv`` runs ``redm_top`` from the RTL
copy with the SRAM models, and drives only the clocks, the resets and APB.
It writes both descriptor memories so that each generator walks all eight
of its descriptors on every symbol. Seven of them pass over most symbols
and the eighth makes one run, which keeps the walks short and dense. It
first reads 24 descriptor words on the idle core and takes the most wait
states seen as the idle figure. Then 16 trials each start both slots from a
core reset and read ten random descriptor halves, the first one ``pclk``
period later than in the trial before. Each read must return the stored
word and take at most one wait state more than the idle figure, as
*Kushiro-REDM interface*, section Shared resources, gives. A ``STATUS``
read after each descriptor read shows whether the list ring's level rose
meanwhile. The bench fails if any trial ends with an empty ring or if fewer
than half of the reads fell while it rose, so that a change that stops the
walks cannot pass it unseen.

``make check-descriptor-read`` runs seeds 1 to 3 on both 1.8 copies (the
1.0 GHz copy at 1 ns, the grade's at 909 ps), and ``make
check-descriptor-read-bad-input`` plants the fault in a copy of the 1.8
sources and requires each seed to fail with reads over the bound. Both run
in CI and in ``make signoff``.

==============  ======  =====  ==============  ==========  ==========  ==========
copy            seed    reads  while the ring  idle wait   most wait   over the
                               filled          states      states      bound
==============  ======  =====  ==============  ==========  ==========  ==========
1.8, 1.0 GHz    1 to 3  160    160             4           5           0
1.8, grade      1 to 3  160    160             4           5           0
1.8 with fault  1 to 3  160    160             4           11          59
==============  ======  =====  ==============  ==========  ==========  ==========

The three seeds gave the same counts on each copy. Seeds 4 to 20 were run
once by hand on both 1.8 copies with the same file lists, and each passed
with at most 5 wait states. With the fault in ``rtl/`` instead of the
copy, ``make check-descriptor-read`` failed on its first seed of the 1.8
copy in the same way (59 reads over the bound).

CI
==

CI of commit ef5a911, which adds the bench, ran on a fresh clone with an
empty ``HOME`` from 00:16:12 to 00:35:05 UTC on 26 December (18 min
53 s): 27 of 27 steps passed, 1,131 s summed, the descriptor read step in
8 s. CI of commit 98ba071 with the fault written into line 80 of
``rtl/redm_descriptor_store.sv`` ran the same way from 00:35:44 to
00:56:28 UTC and exited with 26 steps passed and one failed, the
descriptor read step, whose first seed on the 1.8 copy read 59 times over
the bound. Every other step passed with the fault, the three function
steps' mutant draws among them. CI of commit 8734c47, after the clean run
below, ran on a fresh clone with an empty ``HOME`` from 03:25:11 to
03:46:31 UTC (21 min 20 s): 27 of 27 steps passed, 1,279 s summed.

The clean run
=============

One whole ``make signoff`` ran on a fresh clone of commit ef5a911 with an
empty ``build/`` (a link to a new folder) from 00:16:10 to 03:17:11 UTC on
26 December (3 h 1 min 1 s), beside the two CI runs above, and exited 0.
All 33 runs passed, the descriptor read run among them (01:37:05 to
01:37:20, with the counts of the table above). Every layout equalled its
checksum, ``redm_antenna-1.5`` (29 checks) and ``redm_antenna_1100`` (28)
gave SIGNOFF PASS, ``redm_top-1.8`` and ``redm_top_1100`` SIGNOFF PASS with
32 checks with and without ``--release``, and the MBIST IR runs, the
project checks of both 1.8 layouts and the bridge's and MBIST reset benches
passed. Every sign-off figure equals that of the clean run of ff2f00a
(run record *Release 1.8*, section The clean run): top setup and hold
+61.5 and +10.4 ps at 1.0 GHz, 159.48 mW, IR 1.47% (MBIST 164.12 mW,
1.51%); +21.0 and +10.0 ps in the grade, 174.15 mW, IR 1.60% (MBIST
179.53 mW, 1.66%); partitions +16.6 and +5.0 ps, +23.7 and +2.9 ps. The
largest process held 9.8 GB. The runner's log and the verdict and result
lines are in ``runs/reports/descriptor_reads_clean.txt``, written by
``scripts/clean_run_excerpt.py``. ``make handoff`` was not run, since
nothing that it writes changed.

What it does not check
======================

The bench sees the arbiter only through the APB port's wait states, in
``pclk`` periods, and the bound is met with no margin, as the round robin
allows: eight ``clk`` cycles are less than one ``pclk`` period and can move
the answer past one ``pclk`` edge. An order among the generators alone, or
a wait of the APB port shorter than about ten ``clk`` cycles, changes only
the timing of the walks, which no bench bounds. The bench feeds no FFT data,
so the list ring only fills while it reads, and each trial ends at a core
reset.
