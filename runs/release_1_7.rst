===========
Release 1.7
===========

Release 1.7 mends the core handshake of the APB bridge at a core reset and
makes the change on the routed 1.6 top of both products through their spare
cells, in metal alone. The partitions do not change.

The handshake at a core reset
=============================

The core side of the bridge keeps its handshake state in a two-bit code
(DRAIN 00, IDLE 01, BUSY 11, ACKED 10), and each bit passes its own
two-flop synchronizer to ``pclk``. Every transition of the state machine
changes one bit, but the synchronous reset took BUSY straight to DRAIN,
changing both bits at one ``clk`` edge. A ``pclk`` edge that samples the two
bits across that change can see 10, which is ACKED. If the first stage of
``u_core_ready_sync`` misses the reset's fall at the same edge, the bridge
still sees ``core_ready`` high, takes ACKED and ends the waiting access with
OKAY and the response registers, which hold the previous access's answer. A
write is then reported done although the core never acknowledged it.

``eco/core_state_rtl.patch``, applied after the patches of release 1.6,
takes BUSY to IDLE at the first edge of the reset and to DRAIN at the next.
The core reset lasts at least two ``clk`` edges, since its synchronizer
releases it two edges after the pin rises, so the state reaches DRAIN in
every reset, and no edge changes more than one bit. The other crossings
that pass a synchronizer bit by bit were read for the same pattern. The APB
request, the MBIST request and ``u_core_ready_sync`` carry one bit each.
MBIST done and active cross as two status bits of their own, which the TAP
shows as they are and does not decode. Reading them gave a different
weakness, which stays open (*Kushiro-REDM design review*, row 84): a core
reset clears the fail bits at once while the TAP still sees done for up to
two ``tck`` edges.

The test
========

Zero-delay simulation hides the fault, so the bench ``tb/bridge/redm_bridge_reset_tb.sv``
runs the bridge alone with ``tb/bridge/redm_sync_late.sv`` in place of the
synchronizer. At an edge where its input changed less than 0.5 ns before,
that model's first stage takes the old value with probability one half and
the new one an edge later. 0.5 ns is below the ``clk`` period, so a code
that changes one bit per ``clk`` edge is modelled truly. The bench drives
``pclk`` at 10.014 ns against ``clk`` at 1 ns, 20,000 core resets of three to
six ``pclk`` periods at random instants, with the pin reaching the bridge
and the core's reset synchronizer through separate random delays of up to
1.5 ns, and APB reads and writes of core registers whose answers take 2 to
40 ``clk`` cycles. Every access that ends OKAY must carry the core's own
answer to it; ``PSLVERR`` is accepted only for an access that met a reset.

``make check-bridge-reset`` runs seeds 1 to 3 on both 1.7 copies, and
``make check-bridge-reset-bad-input`` runs them on the 1.6 copy and requires
each to fail.

==========================  ======  =============  ===============  ==========
copy                        seed    busy resets    ended PSLVERR    violations
==========================  ======  =============  ===============  ==========
1.6                         1       6,113          16,554           10
1.6                         2       6,188          16,604           13
1.6                         3       6,132          16,694           9
1.7, 1.0 GHz                1       6,198          16,596           0
1.7, 1.0 GHz                2       6,145          16,590           0
1.7, 1.0 GHz                3       6,248          16,768           0
==========================  ======  =============  ===============  ==========

Busy resets are those that met the core in BUSY, and ended ``PSLVERR``
counts the accesses waiting at a reset that ended so. Every violation on
the 1.6 copy was an access that ended OKAY with the previous access's
answer, such as a read of ``0x800`` that returned ``0xc0de0818``. With the
lateness switched off (``+no_late``) the 1.6 copy passes every seed, so the
model is what shows the fault. The grade's 1.7 copy gives the same counts as
the 1.0 GHz one, since the sources are equal.

The bench does not check the exact edge at which ``PSLVERR`` is given (the
specification's counts), only that it is given to an access that met a
reset, and its core model answers every write with read data 0. Only the
synchronizers' first stages are late; the reset synchronizers release
ideally.

The change on both tops
=======================

The change is made as for release 1.3 (run record *NUM_RB guard ECO*), on a
copy of each 1.6 top's final database: ``scripts/eco_spares.py`` finds the
one changed register input, ``core_state[0]``, maps its new cone onto the
spare gates in reach, and proves the edited netlist equal to the 1.7
copy's synthesized netlist at all 6,034 endpoints before any routing. The
changed nets are then routed alone on M2 to M5 with every other wire held,
and spliced back into the layout.

On the 1.0 GHz top the change took ``spare_c23_ao221_0``,
``spare_c23_ao32_1``, ``spare_c23_inv_3`` and ``spare_c24_ao221_0``, and the
router left no violation. Two gates of the old cone are left without loads,
placed and with their inputs connected. The timing view that sign-off times
(the open extractor and timer, every mode at both corners) gives the 1.6
top's slack within 0.2 ps in every mode:

===========================  ==========  ==========
view, func                   1.6 top     1.7 top
===========================  ==========  ==========
setup, slow corner           +61.15 ps   +61.14 ps
hold, slow corner            +25.26 ps   +25.27 ps
setup, fast corner           +224.88 ps  +224.68 ps
hold, fast corner            +10.38 ps   +10.38 ps
===========================  ==========  ==========

The scan chains equal the 1.6 top's, and the masks that change are M2 to
M5 and V1 to V4. After the change, the spare report finds 96 registers
without a free ``AO221x1`` and 30 without a free ``AO32x1`` in reach for the
worked case of the distance rule, where before the change every register
had them; a further change near the bridge would take these cells from a
cluster further away.

On the grade's top the first mapping took ``spare_c24_ao221_0`` for the
last gate of the cone. With the neighbours' wiring held, the router left
two end-of-line faults and one end-of-line spacing fault on M2 between the
wires to its A1 and A2 pins, and three further calls of the detailed router
left the same three. That gate is now named to the mapping as one not to
take (``--avoid``), and the grade's route script calls the router again while
faults remain and stops the change if any is left. The change then took
``spare_c24_ao21_1``, ``spare_c24_or4_0``, ``spare_c24_ao32_0``,
``spare_c24_inv_0`` and ``spare_c23_ao221_0``, and the router left no
violation. One gate of the old cone is left without loads. One of the
rerouted nets, ``_04483_``, which gains an input of the ``AO32x1``, had a
piece of wiring on M6, so the grade's masks change from M2 to M6 and V1 to
V5, and its frozen table keeps V6 to M9.

===========================  ==========  ==========
view, func                   1.6 grade   1.7 grade
===========================  ==========  ==========
setup, slow corner           +21.16 ps   +21.16 ps
hold, slow corner            +24.14 ps   +24.14 ps
setup, fast corner           +137.52 ps  +137.53 ps
hold, fast corner            +9.98 ps    +9.98 ps
===========================  ==========  ==========

Every other mode of both tops keeps its 1.6 figures as closely. The grade's
spare report finds every register with the worked case still in reach.

The first clean run
===================

``make signoff`` was started at 06:41:46 UTC on 24 December from a fresh
clone of commit ce0141c with an empty ``build/`` (a link to a new folder),
on the machine of 15 cores and 47 GB, with ``/usr/bin/time -v`` around it.
Two commits were merged into the clone while it ran:

- 96ea8fd at 06:52:02, which adds the record row of ``redm_top-1.7`` to
  ``runs/signoff.csv``, read only by that top's sign-off runs;
- af582e2 at 07:28:15, which changes ``scripts/eco_spares.py`` (the option
  ``--avoid``, unused by every earlier rule), the grade's 1.7 rules, the
  grade's route script and the grade's 1.7 checksum. At that time only
  ``top-1-3`` was running; it had mapped its change with the earlier script,
  and its check with the new one gives the same result, since the mapping is
  unchanged without the option. Every run that reads the grade's 1.7 files
  started after the merge.

So every run read the files of commit af582e2 or files equal to them.
CI of commit 9eefb67 ran on the same machine from 08:29 to 09:10 UTC with
an empty ``HOME`` and passed, 23 of 23 steps (2,506 s summed).

Every layout equalled its checksum, the 1.6 tops and both 1.7 tops
included. The sign-off of the grade's top passed 31 checks and failed the
record check alone (``excepted_endpoints``: 6,814, recorded as 6,806), since
the change touched constrained paths and the grade's row had not been
recorded again. The runner then did not start the grade's release run.
Commit d8d579b records the figure from a recording run of the exceptions
check on the working build's grade top, whose DEF checksum equals the clean
build's. The run ended at 10:56:03 UTC after 4 h 14 min 16 s with exit
status 2. ``make handoff`` was not run after it.

The grade top's release run (``make release-top-1100``) was then started on
its own in the clean build at 10:56:15 UTC with d8d579b merged into the
clone. It ended at 11:35 UTC with SIGNOFF PASS ``redm_top_1100``, 32
checks, the record among them, so the grade's top passes every check with
the renewed row; this run is not part of a whole clean run.

Runs, in the order in which they ended (peak memory is the sum of each
run's processes' proportional set sizes):

======================  ====  ======  =======  ========================================================
run                     exit  wall s  peak MB  verdict or result
======================  ====  ======  =======  ========================================================
antenna                 0     137     772      the 1.0 partition routed, chains
antenna-1-5             0     154     727      routed with 516 spares, chains, equivalence
top-1-0                 0     200     1,606    the 1.0 top routed
synth-1-1               0     10      330      synthesized
spares-1-5              0     290     649      spare report and reach
eco                     0     974     1,122    the 1.1 ECO
top-1-2                 0     1,120   1,690    the 1.2 top routed
synth-1-3               0     10      291      synthesized
synth-1-7               0     22      334      both 1.7 copies synthesized
top-1-3                 0     1,516   1,150    the 1.3 change
top-1-5                 0     1,310   1,138    1.3 layout copied, guard, merge, abstract
top-1100                0     1,458   1,877    the grade's partition and 1.6 top routed, ready inputs' ECO
antenna-1100-signoff    0     1,171   14,491   SIGNOFF PASS ``redm_antenna_1100``, 28 checks
top-1-6                 0     1,207   1,732    the 1.6 top routed, chains, spares
top-1100-1-7            0     1,408   1,248    the grade's 1.7 change, no routing violation, masks M2 to M6
arcs-1-5                0     1,809   5,265    PASS arc comparison
top-1100-mbist          0     613     2,815    lock, power and IR pass, 179.5 mW, drop 1.66%
top-1-7                 0     1,425   1,182    the 1.0 GHz 1.7 change, masks M2 to M5
top-1100-checks         0     2,070   1,616    every project check passes on the grade's 1.7 layouts
bridge-reset            0     16      60       PASS on both 1.7 copies, every seed fails on the 1.6 copy
top-1-7-mbist           0     632     2,844    lock, power and IR pass, 164.1 mW, drop 1.51%
antenna-1-5-signoff     0     1,786   14,076   SIGNOFF PASS ``redm_antenna-1.5``, 29 checks
rebuilt                 0     731     16,738   every layout equal to its checksum
top-1100-signoff        2     4,096   21,540   SIGNOFF FAIL ``redm_top_1100``: 31 passed, record failed
top-1-7-checks          0     2,253   1,632    every project check passes on the 1.7 layouts
top-1-7-signoff         0     2,442   21,613   SIGNOFF PASS ``redm_top-1.7``, 32 checks
top-1-7-release         0     2,815   21,620   SIGNOFF PASS ``redm_top-1.7``, 32 checks, ``--release``
top-1100-release        -     -       -        not run, since ``top-1100-signoff`` failed
======================  ====  ======  =======  ========================================================

Figures of the changed tops against the 1.6 tops of the clean run of
commit fb428fa:

==================================  ==============  ==============  ==============  ==============
figure                              1.6, 1.0 GHz    1.7, 1.0 GHz    1.6, grade      1.7, grade
==================================  ==============  ==============  ==============  ==============
top setup, every mode               +61.3 ps        +61.5 ps        +21.0 ps        +21.0 ps
top hold, SS and FF                 +10.4 ps        +10.4 ps        +10.0 ps        +10.0 ps
flat setup across both levels       +46.3 ps        +35.2 ps        +1.3 ps         +1.3 ps
flat hold across both levels        +3.9 ps         +3.9 ps         +2.1 ps         +2.1 ps
power, workload                     159.48 mW       159.48 mW       174.15 mW       174.15 mW
IR drop, func and MBIST             1.47%, 1.51%    1.47%, 1.51%    1.60%, 1.66%    1.60%, 1.66%
==================================  ==============  ==============  ==============  ==============

The flat setup of the 1.0 GHz product is now set by the core reset's bound
to ``u_top_bist.address[6]`` (the path-delay group), which went from +74.9
to +35.2 ps; in the grade the same path went from +40.8 to +15.3 ps, behind
``data_ready[0]``; section Flat setup after the change gives its cause. The
project checks, scan shift, reset X, MBIST through the TAP with exactly the
planted bit, the clock check and ``check-core-ready`` passed on both 1.7
tops.

The crossings check, run again with signoff 1.6d on the 1.3 top's netlist
(``--only crossings``), passed it, so the 'tool:' row of the bridge's core
reset stands; the check notes that Gray coding is left to the bench.

Flat setup after the change
===========================

The core reset's bounded path from ``rst_n`` to ``u_top_bist.address[6]``
was read in the flat timing logs at the slow corner in ``func`` (the
project checks of the 1.6 tops in the working build, and of the 1.7 tops in
the second clean run's build). It runs through the gate of the core reset
that the change's spares read: an ``OA222x2`` whose output net is ``_04482_``
and, after it (behind a buffer in the grade), an inverter whose output net
is ``_04483_``. The 1.0 GHz top's spares
take three inputs from ``_04482_`` (two of ``spare_c23_ao221_0``, one of
``spare_c23_ao32_1``) and one from ``_04483_``; the grade's take two from
``_04482_`` (``spare_c24_or4_0``, ``spare_c24_ao32_0``) and one from
``_04483_``. Both nets were routed again.

==========================  ==============  ==============  ==============  ==============
stage, slow corner          1.6, 1.0 GHz    1.7, 1.0 GHz    1.6, grade      1.7, grade
==========================  ==============  ==============  ==============  ==============
``OA222x2``                 42.8 ps         56.0 ps         33.9 ps         48.5 ps
next stage                  12.9 ps         32.5 ps         22.1 ps         27.7 ps
stage after it              32.8 ps         39.4 ps         22.1 ps         25.7 ps
arrival at the register     908.1 ps        947.8 ps        844.7 ps        870.2 ps
slack                       +74.9 ps        +35.2 ps        +40.8 ps        +15.3 ps
==========================  ==============  ==============  ==============  ==============

At 1.0 GHz the next stage is the inverter ``_17728_`` and the one after it
the buffer ``load_slew13307``; in the grade they are the buffer
``rebuffer11484`` and the inverter ``_18130_``, and the two stages after
those add 1.6 ps more; at 1.0 GHz the two after them add 0.3 ps. Every
other stage of the path keeps its delay. The
path keeps positive slack in both products, and the grade's worst flat
setup stays on ``data_ready[0]`` (+1.3 ps).

The second clean run
====================

One whole ``make signoff`` ran on a fresh clone of commit f3e17e4 with an
empty ``build/``, from 14:21:05 to 19:36:42 UTC (5 h 15 min 37 s), and
exited 0. The clone holds the files of af582e2 with the record row of
d8d579b, and documents; no commit was merged into it while it ran. All 28
runs passed, among them both grade top runs that the first clean run did not
finish: ``top-1100-signoff`` passed 32 checks, the record with 6,814
excepted endpoints among them, and ``top-1100-release`` gave SIGNOFF PASS
with ``--release``. Beside it on the same machine ran CI of commit 5b27c02
(a fresh clone with an empty ``HOME``, 17:27:11 to 18:03:47 UTC, 23 of 23
steps passed, 2,192 s summed) and, once the sign-off of its top had ended,
``make handoff-top-1100-1-7`` in the clean build (18:19:16 to 18:20:48 UTC),
which reads the routed results and sign-off's extraction only.

Every layout equalled its checksum, the 1.7 tops included, and every figure
equals the first clean run's (table of figures above): top setup +61.5 and
+21.0 ps, top hold +10.4 and +10.0 ps, flat setup +35.2 and +1.3 ps, flat
hold +3.9 and +2.1 ps, power 159.48 and 174.15 mW, MBIST drop 1.51% and
1.66%, for the 1.0 GHz top and the grade's. The bridge's reset bench passed
seeds 1 to 3 on both 1.7 copies with no violation (6,198, 6,145 and 6,248
resets with the core busy at 1.0 GHz) and failed every seed on the 1.6 copy.
``make handoff`` ran as a whole in the same build, from 18:59:16 to 19:32:04
UTC beside the grade's release run (exit 0, largest process 1.1 GB): its
manifests hold 15 to 29 files each, the 1.7 tops' 19 each, and the SPEF of
both 1.7 tops equals sign-off's extraction but for its date; the merge check
of the 1.7 top passed.

The runner's log, each sign-off's verdict line and the verdict lines of the
project checks, the rebuilt check and the arc comparison are in the report
excerpt ``release_1_7_clean.txt`` under ``runs/reports``.

Runs, in the order in which they ended:

======================  ====  ======  =======  ========================================================
run                     exit  wall s  peak MB  verdict or result
======================  ====  ======  =======  ========================================================
antenna                 0     119     695      the 1.0 partition routed, chains
antenna-1-5             0     153     745      routed with 516 spares, chains, equivalence
top-1-0                 0     194     1,625    the 1.0 top routed
synth-1-1               0     10      327      synthesized
spares-1-5              0     246     654      spare report and reach
eco                     0     865     1,120    the 1.1 ECO
top-1-2                 0     990     1,645    the 1.2 top routed
synth-1-3               0     8       292      synthesized
synth-1-7               0     18      335      both 1.7 copies synthesized
top-1-3                 0     1,731   1,154    the 1.3 change
top-1-5                 0     605     947      1.3 layout copied, guard, merge, abstract
top-1-6                 0     1,365   1,730    the 1.6 top routed, chains, spares
top-1100                0     2,229   1,653    the grade's partition and 1.6 top routed, ready inputs' ECO
arcs-1-5                0     2,701   5,265    PASS arc comparison
antenna-1100-signoff    0     1,336   16,635   SIGNOFF PASS ``redm_antenna_1100``, 28 checks
top-1-7                 0     1,834   1,243    the 1.0 GHz 1.7 change, masks M2 to M5
antenna-1-5-signoff     0     886     14,564   SIGNOFF PASS ``redm_antenna-1.5``, 29 checks
top-1100-1-7            0     2,033   1,199    the grade's 1.7 change, no routing violation, masks M2 to M6
bridge-reset            0     18      60       PASS on both 1.7 copies, every seed fails on the 1.6 copy
top-1-7-mbist           0     621     2,812    lock, power and IR pass, 164.1 mW, drop 1.51%
top-1100-mbist          0     735     2,831    lock, power and IR pass, 179.5 mW, drop 1.66%
top-1-7-checks          0     2,469   1,629    every project check passes on the 1.7 layouts
top-1100-checks         0     2,558   1,797    every project check passes on the grade's 1.7 layouts
rebuilt                 0     817     16,247   every layout equal to its checksum
top-1-7-signoff         0     3,490   22,111   SIGNOFF PASS ``redm_top-1.7``, 32 checks
top-1100-signoff        0     2,911   20,652   SIGNOFF PASS ``redm_top_1100``, 32 checks
top-1-7-release         0     2,555   21,828   SIGNOFF PASS ``redm_top-1.7``, 32 checks, ``--release``
top-1100-release        0     2,700   21,305   SIGNOFF PASS ``redm_top_1100``, 32 checks, ``--release``
======================  ====  ======  =======  ========================================================

The crossings check was run once more with signoff 1.6d on the 1.3 top's
netlist (``--only crossings``, in the working build at 14:33 UTC, 94 s):
it passed, as before, so the 'tool:' row of the bridge's core reset stands.
