===========
Release 1.6
===========

Release 1.6 mends two faults of the top's RTL, in the merge and in the APB
bridge, and lays out the top of both products afresh: ``redm_top-1.6`` over
the 1.5 partition at 1.0 GHz, and ``redm_top_1100`` over the grade's
unchanged partition at 909 ps. Both keep the 1.3 top's pins, pin order and
outline. The partitions do not change. The same release counts the 36 SRAM
clock pins in the project's flat clock check.

The merge's remainders
======================

In action 5 with the winner ending first, the merge wrote the running
entry's remainder [We, Re) into the winner generator's head. That
generator's own next run can start below the remainder, and the tree compares
heads only, so a later winner started below the running entry. With
``NUM_RB`` 2, generator 0 [0, 10) pilot, generator 1 [2, 20) data and
generator 2 [0, 2) and [4, 6) skip, the list became [0, 2) skip, [2, 10)
pilot, [10, 4), [4, 6) skip, [6, 20) data. Skipped REs 4 and 5 came out as
pilots and REs 6 to 9 on both streams. The specification's action 5 and the
reference model stated the same mechanism, so the cases made from the model
agreed with the fault.

``eco/merge_remainder_rtl.patch`` pops the winner and pushes the remainder
onto an eight-entry stack in the merge (*Kushiro-REDM specification*,
section Merge). The stack's top starts at Re and wins ties there, and whether
it wins comes from the per-head compares against Re that are made beside the
tree, so the merge loop does not pass through it. Each entry stores its end
and masks, since its start is the end of the entry above it. The reference
model merges the same way and asserts the depth bound, and an assertion on
out-of-order runs was seen to fail.

Tests, from the specification and by the class rule alone:

=========================  ==========================================  ====================
run                        before the mend                             after
=========================  ==========================================  ====================
``merge_pilot_skip``       fail: RE 4 seen, of class skip by the       pass
                           rule, where RE 6 was next
``merge_skip_gap``         fail: RE 71 seen, of class skip by the      pass
                           rule, where RE 72 was next
``merge_random``, seeds    fail on every seed (REs 68, 147, 60 and     pass
3, 5, 11, 17               53 out of place)
model class test           7 of 14 cases fail                          14 of 14 pass
=========================  ==========================================  ====================

The three bench runs form one run of the 1.6 and the grade's bench
(``+test=merge_pilot_skip,merge_skip_gap,merge_random +seed=3``). The sign-off
configurations of both tops plant the sources without the merge patch as a
fault, which the bench must fail. The first working-build sign-off of the 1.6
top failed that fault, because the patch list is not among the copy's
prerequisites and the copy was not made again; with ``make -B`` in the
fault's build it passed (8 of 8 on the 1.6 top, 3 of 3 on the grade). With
the mend, the existing runs keep 964 cycles of symbol readout and a first-RE
latency of 7.

The bridge's view of the core reset
===================================

``u_core_ready`` is a reset synchronizer on ``pclk`` fed by the ``rst_n``
pin, whose output falls at once through the flops' clear. It steered the
bridge's ``request``, ``waiting``, ``pready``, ``pslverr`` and read-data
registers, so different cones could see its fall at different edges.
``eco/core_ready_rtl.patch`` passes it through a two-flop synchronizer on
``pclk`` (``u_core_ready_sync``, without a reset, so that an APB reset alone
keeps the core's reset as seen). A search of the top and the partition found
no other raw reset synchronizer output on another domain's data inputs. In a
scratch bench, an access waiting at the reset now ends with ``PSLVERR`` at
the third ``pclk`` edge, and accesses are served again from the fifth edge
after the release.

The core reset's other-scheme crossing entry now names the ``clk`` domain's
registers. The crossings check passes with it on the sources before the mend
as well as after, since it takes the synchronizer's output as a ``pclk``
reset and does not judge reset-domain crossings, so it cannot be the test
that fails before the mend (row ``core_ready_crossing`` in
``signoff/pending``, reason 'tool:'). ``make check-core-ready`` stands in on
the routed netlists: the synchronizer's output must reach only the first
stage of a two-flop synchronizer. It passes on the routed 1.6 and grade tops
and fails on the 1.3 top's netlist, where the output reaches four gates
(``make check-core-ready-bad-input``).

Clock over every sink
=====================

``scripts/flat_clock.tcl`` skipped every ``fakeram`` master, so its
insertion and skew covered registers alone. It now finds the macros by
master, fails if one is not reached by ``clk`` or fewer than 36 are found,
and reports registers, macros and all sinks. It failed on a partition SPEF
with one macro clock net made long (991.3 ps and 589.9 ps; skew alone at
149.9 ps with a shorter stretch) and on a top netlist with a list macro's
clock tied low (35 macro sinks), and its tests gained a missing and a late
macro.

======================  =======================  =======================
layouts                 registers alone          every sink
======================  =======================  =======================
1.5 partition, 1.5 top  459.3 ps, 68.4 ps        459.3 ps, 68.4 ps
1.4 grade               476.3 ps, 55.8 ps        482.5 ps, 62.0 ps
1.6 top, 1.5 partition  457.9 ps, 62.4 ps        457.9 ps, 62.4 ps
1.6 grade top           475.0 ps, 77.6 ps        481.2 ps, 83.8 ps
======================  =======================  =======================

Each cell gives insertion and skew at the slow corner. The grade's macros
are its latest sinks, 6 ps after the latest register. Both limits are met,
so no change to the tree was needed.

Layouts
=======

In the working build the 1.6 top was routed twice, once with an earlier
draft of the merge patch (setup +39.4 ps at route) and once with the patch as
committed. The final layouts, before sign-off:

=======================  ==================  ==================  ==================
figure                   1.3 top             1.6 top             1.6 grade top
=======================  ==================  ==================  ==================
logic instances          24,485              25,136              25,226
spare cells              1,808               1,852               1,896
registers                3,886               4,193               4,193
synthesized cells        16,422              17,208              17,631
spare reach, worst       20.26 um            20.35 um            20.53 um
scan chains              747 to 749 flops    759 to 761 flops    757 to 759 flops
setup, route view        n/a                 +61.2 ps            +21.2 ps
hold, fast, route view   n/a                 +10.4 ps            +10.3 ps
DEF md5                  9fb56abc...         a16ea95f...         af645383...
=======================  ==================  ==================  ==================

The 1.0 GHz product now holds 106,440 instances, tap cells aside: four
partitions of 19,347 with 516 spares each, and 25,136 in the top's logic
with 1,852 spares.

Working-build sign-off
======================

``signoff run signoff/redm_top_1_6.toml --record`` passed 30 checks and
failed only the planted fault above (setup +61.3 ps, hold +10.4 ps,
159.5 mW, 1.47% drop, mutants 96.7% and 100%, lines 99.5% and branches
99.2%). The grade's top ran the checks that record figures (setup +21.0 ps,
hold +10.3 ps, 174.2 mW, 1.60% drop). Both partitions' sign-offs passed on
their unchanged layouts.

The 1.6 top's project checks passed: flat setup +46.3 ps and hold +3.9 ps,
clock as above, SLVT 15.9%, 32 chains with 42 lockup latches and a clean
shift, reset X, and MBIST through the TAP with exactly the planted bit.

The grade's ready inputs
========================

Before the ECO below, the grade's project checks failed flat setup in every
mode at the slow corner by 2.9 ps (TNS -8.7 ps) on the ``data_ready`` inputs
into the partitions' data FIFOs (clean run of commit c9d26d9). Every other
grade check passed, flat hold included (+2.1 ps).

=========================  ===========  ==============================================
port                       setup        route through the top
=========================  ===========  ==============================================
``data_ready[1]``, [3]     -2.9, -2.6   input buffer and three hold buffers (115 ps)
``data_ready[0]``, [2]     -1.8, -1.4   the fixed SLVT repeater chain across the band
``pilot_ready[1]``, [3]    +1.8, +1.7   as ``data_ready[1]``
=========================  ===========  ==============================================

The capturing FIFO registers are clocked 52.5 ps before the mean arrival
over every register of both levels (452.9 ps at the slow corner), from which
flat timing counts the port budgets. The top's own timing, on the
partition's views, counts them from the mean over the top's registers
(379.8 ps), which the tree clocks 40 ps ahead on purpose, so its sign-off
meets setup with +21.0 ps and the ready inputs with over 40 ps. These
figures were read in a session of their own on the working build of the
files of commit 2c1c948, which rebuilt the grade's top to its checksum
(af645383...).

Two causes lie in the top's routes. On the east inputs, the three hold
buffers that the repair after the tree put on each route, on estimated
wires, leave 20.2 ps of hold at the fast corner on the routed layout's
extraction (the top's timing on the views, one corner a session and both
corners in one session alike) and cost 115 ps at the slow corner. On the
west inputs, the first of the three fixed repeaters was legalized at x =
424 um instead of 390 um, 19 um from the port buffer, which left a hop of
103 um behind it: the repeater columns in the band hold 540 nets each and
spread over 40 um.

Four tries were made on the routed top of that working build, each as a
scripted stage after the hold repair after routing, its timing read flat in
a session for each corner:

=======================  ==========================================================  =============  ==========
run                      change                                                      data_ready     east ready
                                                                                     [0], [2]       inputs
=======================  ==========================================================  =============  ==========
``top-1100-eco-1``       first repeater of the west chains to the midpoint of its    +0.1, +3.1     +21.9 to
                         hops; east hold buffers swapped for the cells that gain                    +35.0
                         most setup and keep 10 ps of hold on the top's timing
``top-1100-eco-2``       as 1, and every port buffer sized by timing on the wires    -2.0, +3.1     as 1
                         before their routing again; the
                         routing again of the new buffer's hop lengthened it from
                         10.6 to 17.3 fF
``top-1100-eco-3``       as 2, and the west chains' nets kept to M6 and M7 and       -4.1, +0.9     as 1
                         routed again; slower than the lower layers
``top-1100-ready-eco``   as 1, and the port buffer of each moved chain made a        +1.3, +3.1     as 1
                         ``BUFx12f`` in the step that moves the repeater, so that
                         the hop is routed once; kept
=======================  ==========================================================  =============  ==========

The kept stage, ``flow/scripts_1100/ready_inputs_eco.tcl``, runs twice: its
first step moves the repeaters and makes the port buffers repeater cells, and
its second step, on the extraction of the first one's layout, swaps the east
inputs' hold and port buffers. Hold at the fast corner stays at 10.1 ps or
more on the top's timing (the stage's margin), and flat hold on the ready
inputs is 41.9 ps or more. The layout estimate ruled out other moves of the
west chains: the port buffer beside its port, or the three repeaters evenly
spaced, changed their slack by under 3 ps. The west ready inputs are held
by their 260 um route across the band; ``data_ready[0]`` keeps +1.3 ps.

The clean run
=============

``make signoff`` was started at 00:07:03 UTC on 24 December from a fresh
clone of commit fb428fa with an empty ``build/`` (a link to a new folder),
on the machine of 15 cores and 47 GB, with ``/usr/bin/time -v`` around it.
It ended at 04:54:45 UTC after 4 h 47 min 42 s with exit status 0: the runner
ran all 28 runs and every one passed; the grade top's ``--release`` run,
the last, gave SIGNOFF PASS ``redm_top_1100`` with 32 checks. CI of commit 45d9b8c (documents
after fb428fa) ran on the same machine from 02:43 to 03:09 UTC with an
empty ``HOME`` and passed, 20 of 20 steps (1,584 s summed); a first
attempt from 02:06 to 02:26, with the whole environment emptied by
mistake, failed for want of the flow's folder. Every
layout equalled its checksum, the grade's top that of the working build
with the ECO (87a5b783...). The table below is taken from the runner's
log and each run's memory record in the clean build; no report excerpt of
this run was written, since its excerpt script needs the whole run.
``make handoff`` was not run after it. The grade's project checks passed, flat setup +1.3 ps and flat
hold +2.1 ps, with clock insertion 481.2 ps and skew 83.8 ps over 24,208
sinks, SLVT 18.9% in the top, 32 chains of 757 to 759 flops with 40 lockup
latches and a clean shift, reset X, MBIST through the TAP with exactly the
planted bit, and ``check-core-ready``. The crossings check, run again on the
1.3 top's netlist from this build with signoff 1.6d and ``--only
crossings``, passed it with the core reset's entry limited to the ``clk``
domain, so the 'tool:' row stands.

Runs, in the order in which they ended (peak memory is the
sum of each run's processes' proportional set sizes):

======================  ====  ======  =======  ========================================================
run                     exit  wall s  peak MB  verdict or result
======================  ====  ======  =======  ========================================================
antenna                 0     156     789      the 1.0 partition routed, chains
antenna-1-5             0     174     673      routed with 516 spares, chains, equivalence
top-1-0                 0     218     1,683    the 1.0 top routed
synth-1-1               0     8       321      synthesized
spares-1-5              0     225     651      spare report and reach
antenna-1-5-mbist       0     498     2,858    lock, power and IR pass
eco                     0     732     1,089    the 1.1 ECO
top-1-2                 0     876     1,713    the 1.2 top routed
synth-1-3               0     8       328      synthesized
top-1-3                 0     1,732   1,161    the 1.3 change
top-1-5                 0     532     961      1.3 layout copied, guard, merge, abstract
top-1-6                 0     1,026   1,712    the 1.6 top routed, chains, spares
top-1100                0     1,673   1,869    the grade's partition and mended top routed, ready inputs' ECO
top-1-6-mbist           0     629     2,814    lock, power and IR pass
antenna-1100-mbist      0     580     2,768    lock, power and IR pass
arcs-1-5                0     2,014   5,265    PASS arc comparison
top-1100-mbist          0     585     2,799    lock, power and IR pass
antenna-1100-signoff    0     1,170   13,951   SIGNOFF PASS ``redm_antenna_1100``, 28 checks
rebuilt                 0     569     16,522   every layout equal to its checksum
antenna-1-5-signoff     0     926     14,369   SIGNOFF PASS ``redm_antenna-1.5``, 29 checks
top-1-6-checks          0     1,949   1,630    every project check passes on the 1.6 layouts
top-1100-checks         0     1,863   1,709    every project check passes on the grade's layouts
antenna-1100-release    0     1,379   16,138   SIGNOFF PASS ``redm_antenna_1100``, 28 checks, ``--release``
antenna-1-5-release     0     1,440   16,931   SIGNOFF PASS ``redm_antenna-1.5``, 29 checks, ``--release``
top-1-6-signoff         0     2,692   21,018   SIGNOFF PASS ``redm_top-1.6``, 32 checks
top-1-6-release         0     2,326   20,637   SIGNOFF PASS ``redm_top-1.6``, 32 checks, ``--release``
top-1100-signoff        0     2,150   20,437   SIGNOFF PASS ``redm_top_1100``, 32 checks
top-1100-release        0     2,263   20,531   SIGNOFF PASS ``redm_top_1100``, 32 checks, ``--release``
======================  ====  ======  =======  ========================================================

The first clean run
===================

``make signoff`` was started at 18:02:51 UTC from a fresh clone of commit
c9d26d9 with an empty ``build/`` (a link to a new folder), on the machine
of 15 cores and 47 GB, with ``/usr/bin/time -v`` around it. It ended at
20:36:22 UTC after 2 h 33 min 30 s with exit status 2: the runner ran all
28 runs, 27 passed and ``top-1100-checks`` failed on the grade's flat setup,
as in the working build. CI ran on the same machine during its first
25 minutes. Every layout equalled its checksum, the 1.6 top and the grade's
mended top those of the working build. The runner's log and each run's
verdict are in the report excerpt ``release_1_6_clean.txt`` under
``runs/reports``, written by ``scripts/clean_run_excerpt.py`` with the run
names of this release. ``make handoff`` was not run after it.

Runs, in the order in which they ended (peak memory is the sum of each
run's processes' proportional set sizes):

======================  ====  ======  =======  ========================================================
run                     exit  wall s  peak MB  verdict or result
======================  ====  ======  =======  ========================================================
antenna                 0     85      816      the 1.0 partition routed, chains
antenna-1-5             0     107     630      routed with 516 spares, chains, equivalence
top-1-0                 0     141     1,589    the 1.0 top routed
synth-1-1               0     8       325      synthesized
spares-1-5              0     186     647      spare report and reach
antenna-1-5-mbist       0     368     2,826    lock, power and IR pass
eco                     0     553     1,097    the 1.1 ECO
top-1-2                 0     641     1,690    the 1.2 top routed
synth-1-3               0     8       277      synthesized
top-1-3                 0     811     1,140    the 1.3 change
top-1-5                 0     298     949      1.3 layout copied, guard, merge, abstract
top-1-6                 0     483     1,708    the 1.6 top routed, chains, spares
top-1100                0     822     1,882    the grade's partition and mended top routed
top-1-6-mbist           0     376     2,842    lock, power and IR pass
antenna-1100-mbist      0     351     2,802    lock, power and IR pass
arcs-1-5                0     1,062   5,265    PASS arc comparison
antenna-1100-signoff    0     694     16,458   SIGNOFF PASS ``redm_antenna_1100``, 28 checks
top-1100-mbist          0     386     2,807    lock, power and IR pass
rebuilt                 0     439     16,508   every layout equal to its checksum
top-1-6-checks          0     1,233   1,635    every project check passes on the 1.6 layouts
antenna-1-5-signoff     0     663     15,210   SIGNOFF PASS ``redm_antenna-1.5``, 29 checks
top-1100-checks         2     1,301   1,611    flat setup -2.9 ps at the slow corner; every other check passes
antenna-1100-release    0     661     14,410   SIGNOFF PASS ``redm_antenna_1100``, 28 checks, ``--release``
antenna-1-5-release     0     716     13,875   SIGNOFF PASS ``redm_antenna-1.5``, 29 checks, ``--release``
top-1-6-signoff         0     1,864   22,893   SIGNOFF PASS ``redm_top-1.6``, 32 checks
top-1-6-release         0     1,483   20,604   SIGNOFF PASS ``redm_top-1.6``, 32 checks, ``--release``
top-1100-signoff        0     1,105   21,774   SIGNOFF PASS ``redm_top_1100``, 32 checks
top-1100-release        0     1,006   20,634   SIGNOFF PASS ``redm_top_1100``, 32 checks, ``--release``
======================  ====  ======  =======  ========================================================

The record check of both tops passed against the working build's rows, and
the planted faults passed (8 of 8 on the 1.6 top, 3 of 3 on the grade).
Clock over every sink in the clean build: 457.9 ps and 62.4 ps on the 1.6
layouts, 481.2 ps and 83.8 ps on the grade's, as in the working build.

Weaknesses found and not mended
===============================

- A core reset shorter than about two ``pclk`` periods can let an access
  that starts in the first two edges after its fall reach the core after the
  reset and be answered ``PSLVERR`` while served. The documents give no
  minimum ``rst_n`` width.
- At a core reset the core's handshake state goes from BUSY to DRAIN, which
  changes two bits of its code. If both synchronizers resolve badly in the
  same window, a stale answer could complete an access normally.
- The merge runs keep every stream ready, and the random run uses no
  zero-length runs, no ``COUNT`` of 0, no early ``LAST`` and at most four
  descriptors per generator. The bench's class rule and the model test's are
  written by the same hand.
- ``check-core-ready`` recognises the bypass mux by structure and reports the
  first gates, not the registers, behind a failing output.
- In ``checks-top-1100`` the stand-in check runs after the project checks in
  the same recipe, so it does not run while the flat timing fails; in the
  clean run of fb428fa it ran and passed.
