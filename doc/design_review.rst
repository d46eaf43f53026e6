==========================
Kushiro-REDM design review
==========================

The architecture was reviewed before design work, from the requirements and
the plan alone, by working concrete cases through it. Each row below gives a
case that failed, the change made in the specification, and the test or run
that covers it. Rows 1 to 11 come from that review, rows 12 to 16 from a
second reading of the plan, and rows 17 to 20 from the same kind of review of
the edge strips that the outline of 470 x 306 um brought. Rows 21 to 31 come
from two reviews of the slot stop of release 1.1, each from the requirements
and the changed interface alone, before the RTL patch took its final form.
Rows 21 to 27 are from the first draft, which is the one built. Rows 28 to
31 are from a second draft, which discarded what the merge had formed beyond
the issued slots and cleared ``DESC_READY`` only when a slot had been issued.
That draft was dropped because two 1.0 testbench runs (``ring_fill``,
``two_slots``) failed on the later flag clear, and the whole 1.0 testbench
must pass on the patched RTL. Rows 32 to 36 come from a review of the request
for release 1.2, before its plan was made, and rows 37 to 48 from a review of
the first spare plan (390 spares in 18 clusters) by a reviewer who had no part
in it, from the requirements, the request and the plan's settings and
sections. Rows 49 to 56 come from a review of the request for
release 1.3, before its ECO steps were written, and rows 57 to 64 from a
review of the request for the 1.1 GHz grade of release 1.4, before its
constraints and scripts were copied. Rows 65 to 77 come from a review of
the request for release 1.5, the partition's base with spare cells under
the unchanged 1.3 top, before its scripts were written. Row 78 comes
from the first clean run of release 1.5, whose top could not be signed off
with a frozen table. Rows 79 and 80 come from two faults found in the top's RTL
after release 1.5, and rows 81 to 83 from a review of the mended merge and
bridge of release 1.6, from the requirements and the changed sections alone.
Row 84 was found while the crossings were read again for the mend of row 83,
and row 85 from a fault in the descriptor memories' arbiter that every bench
passed. Testbench runs are named as in the testbench, and sign-off runs are
those of the partition and the top.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With every partition port registered, the stream ready inputs were too.
       Beat B0 is shown in cycle 7 and ``data_ready`` is high in cycles 7 and
       8. The partition sees the first acceptance only in cycle 8 and shows B0
       again, so B0 is taken twice. Advancing on the older ready instead loses
       a beat whenever ready drops for one cycle.
     - serious
     - ``pilot_ready`` and ``data_ready`` drive the FIFO pop and the output
       register load directly. Of the 470 ps left after the port delay and
       uncertainty, the top's route takes up to 150 ps and the partition
       keeps 320 ps.
     - testbench run random_ready, port budgets in the partition and top
       sign-off, flat timing script
   * - 2
     - An output FIFO shallower than the reservation loop cannot carry a beat
       per cycle. An entry is reserved when a read leaves the sequencer and
       can be reserved again 7 cycles later. At 4 entries a stream gets 4
       reads in 7 cycles, so the 819 data reads of the reference symbol need
       at least 1,434 cycles against 999.
     - serious
     - The floor of 7 entries is derived in the specification, and the depth
       is chosen at or above it, within 4 to 12, nearest the planned
       partition size. Trial synthesis set it to 12.
     - testbench run workload at depth 12 (``symbol_cycles`` 964 against
       999), and the reference model's figure for depth 4 in the
       specification
   * - 3
     - A packer that waits for four REs of a class breaks the 8-cycle
       issue-to-first-RE limit. In the reference symbol the last 3 REs of
       each 23-RE data burst would wait for the next data burst, and the
       first single-RE PTRS pilot would wait for three more pilots and leave
       in cycle 29.
     - serious
     - A beat is closed at the end of each sequencer cycle, and each beat
       carries ``keep``.
     - testbench run workload (``first_re_latency`` over all bursts, 1-RE
       bursts included, 7 against 8)
   * - 4
     - One last-of-symbol bit cannot close both streams. In the reference
       symbol no pilot beat would carry ``last``, and the last pilot RE
       would be mixed into the next symbol's first beat. A symbol without
       PDSCH issues no burst, so its half is never released and ``fft_ready``
       stays low for good.
     - serious
     - An end-of-symbol command follows each symbol, with bursts or
       without. It puts an empty beat with ``last`` on each stream and
       releases the half.
     - testbench run workload, which holds a symbol without PDSCH and one
       without pilots, and counts ``last`` per stream and antenna
   * - 5
     - A 256-entry list overflows, and comb patterns cannot be read in time.
       A DMRS type 1 symbol with data on the other comb needs 1,638 pilot
       intervals, so the list is cut near RB 42, and 3,276 single-RE bursts
       take over 3,000 cycles. Full-band PTRS every second RB with a
       zero-power CSI-RS needs 411 entries, and a TRS symbol 819.
     - serious
     - Masked-run entries carry per-RB and comb patterns in one entry, read
       at four REs per cycle. The two list memories form one 512-word ring,
       so the issuer reads while the merge writes and no list is cut short.
     - testbench runs workload (DMRS type 1 with data, CSI-RS with PTRS,
       TRS, each symbol compared with the model) and ring_fill (the merge
       waits on a full ring)
   * - 6
     - The mode table left out clocks that the limits bind in every mode.
       ``tck`` was not timed in ``func``, ``shift`` and ``capture``, nor
       ``pclk`` in ``mbist``, so the TAP or APB registers were unclocked there
       and the ``jtag_*`` and ``apb_*`` port budgets failed.
     - serious
     - Each mode of the top creates ``clk``, ``pclk`` and ``tck``.
     - top sign-off in every mode (early run, ``constrained`` clean)
   * - 7
     - Comparing after the bank read register sees only the four macros
       behind the ping/pong select, so a fault in the other four goes unseen.
     - minor
     - Each macro's read data is compared in its wrapper, ahead of the
       select, with a registered fail bit.
     - gate-level MBIST simulation with a stuck-at bit in a pong macro,
       testbench run mbist_fail
   * - 8
     - A registered ``scan_en`` reaches the flops one edge late, so the launch
       pulse of an at-speed capture acts as a shift.
     - minor
     - ``scan_en`` and ``test_mode`` go straight to their loads.
     - scan shift simulation (shift, one capture, unload)
   * - 9
     - Pins on the partition's band-facing edge were planned on M6, which runs
       horizontally and cannot reach a horizontal edge.
     - minor
     - M5 on the horizontal edges, M4 or M6 on the vertical edges.
     - floorplan check of pin edges and layers
   * - 10
     - Macro power was counted twice. The kit's Liberty already gives each
       fakeram 2.82 mW at 1.0 GHz, so adding 4 mW would give 6.8 mW.
     - minor
     - 1.2 mW is added to each ``fakeram_256x128`` and nothing to the smaller
       macros.
     - per-macro power in the IR analysis of the partition and top sign-off
   * - 11
     - The cell ceilings in the limits are twice the estimates (44,000 and
       30,000), so synthesis may come in at 1.5 times the plan unnoticed.
     - minor
     - None. They stay as ceilings, because synthesis settings alone move the
       count by about half. The planned sizes are tracked at each synthesis
       and steered by the output FIFO depth.
     - cell count of each synthesis run, ``cells`` in sign-off
   * - 12
     - ``trst_n`` asserted without ``tck`` edges left the TAP and the MBIST
       request at their power-up values, so MBIST could seize the SRAMs in
       normal use.
     - serious
     - The TAP state, the instruction register and the MBIST control
       register are cleared asynchronously by ``trst_n``.
     - testbench run tap_reset
   * - 13
     - The merge could run into the next slot before its descriptors were
       written.
     - serious
     - A ``DESC_READY`` flag per descriptor memory, which the merge waits for
       and clears after the slot.
     - testbench run two_slots
   * - 14
     - Scan chains that cross between ``clk`` and ``pclk`` were untimed in
       shift.
     - serious
     - In ``shift``, ``clk`` and ``pclk`` are edge-aligned at the ports and
       timed as synchronous, and each lockup crossing is timed with both
       insertion delays. The functional modes keep them asynchronous.
     - shift-mode timing in the partition and top sign-off
   * - 15
     - A detector that holds ``data_ready`` until it has a symbol's pilots
       deadlocks the partition, because both streams share the sequencer.
     - serious
     - An integration rule in the interface. No change to the design.
     - none in the block, the rule is given to the chip integration team
   * - 16
     - The end-of-symbol command comes too late to mark a beat that carries
       REs with ``last``.
     - serious
     - Each symbol ends on each stream with its own empty beat (``keep`` 0,
       ``last`` 1), and beats with REs never carry ``last``.
     - testbench run workload (``last`` count per stream and antenna)
   * - 17
     - An FFT input of a west partition now passes only its port buffer and a
       few um of wire before the partition pin. With an input delay of 0 and
       the top's registers clocked 40 ps early, hold at that pin comes out
       negative unless the top adds delay.
     - medium
     - The layout repairs hold on the top's side with buffers in the strip
       rows, which the strip has room for. The specification's section
       Floorplan says so.
     - top sign-off, hold at FF (+1.6 ps on ``fft_re`` into ``u_antenna2``)
   * - 18
     - A strip row only one M5 strap pitch wide need not hold a whole VDD and
       VSS strap pair, and a rail in it would then reach no strap.
     - low
     - The specification gives the top's M5 straps, and each strip row (5.56
       and 6.75 um) holds one whole pair.
     - top sign-off, grid
   * - 19
     - The ready inputs of the west partitions run from the east edge across
       the band, up to 300 um against the route budget's 150 ps.
     - low
     - None. The strips add about 5 um to that route, and the ready paths are
       the worst setup paths in sign-off and flat timing, with margin.
     - top sign-off setup (+51.6 ps) and flat timing (+24.0 ps)
   * - 20
     - The partition pin table gave M4 and M6 for the side pins, while the
       floorplan put every side port on M4.
     - low
     - The table says M4, and the far partitions' ports in the band use M4 and
       M6 tracks.
     - floorplan check in CI (side pins on M4 or M6)
   * - 21
     - A stop requested after the merge has begun the first slot, with no FFT
       symbol yet and so no command issued, was said both to complete at once
       (nothing issued since reset) and to wait for the drain, which needs
       the whole slot's FFT symbols.
     - serious
     - A slot is under way from the edge at which the merge begins its symbol
       0, so a stop with no slot begun since reset completes at once and one
       with a begun slot ends that slot. Completing at once would discard
       words already formed and re-arm a flag that software may have reused.
     - testbench runs slot_stop_cases (stop right after reset, and with a
       flag set and symbols waiting), slot_stop
   * - 22
     - With short lists the merge runs many slots ahead (a slot of
       end-of-symbol words takes 14 ring words), so the slot that a stop ends
       can lie well beyond the one being read out.
     - medium
     - The interface states that the merge's slot ends and gives the bound.
       ``STATUS`` bit 4 shows the memory of the next slot.
     - testbench run slot_stop (stop in slot 0 ends slot 1)
   * - 23
     - ``SYMBOLS_DONE`` wraps after about 42 hours, and 2\ :sup:`32` is not
       a multiple of 14, so dividing the count by 14 names the wrong slot
       and memory after a wrap.
     - medium
     - Software counts slots by differences modulo 2\ :sup:`32`, and
       ``STATUS`` bit 4 gives the next memory directly.
     - testbench run slot_stop (bit 4 after each stop); the wrap itself is
       not simulated
   * - 24
     - A core reset during a stop leaves ``ENABLE`` at 0, which looks like a
       completed stop although the partitions dropped their commands.
     - medium
     - ``STATUS`` bit 3 (stop complete) is set only by a completed stop and
       cleared by the core reset and by ``CTRL`` writes. The reset row says
       that the partitions drop their commands and beats.
     - testbench run slot_stop_resets
   * - 25
     - A stop pending through MBIST need not complete after it, since MBIST
       leaves the ring words and the credits undefined, and ``trst_n`` ends
       a run of MBIST.
     - medium
     - The interface specifies only that a drained carrier completes the
       stop at once, also during MBIST, and that otherwise the carrier is
       undefined until the core reset, also after ``trst_n``.
     - testbench run slot_stop_resets (MBIST drained, and with a slot under
       way)
   * - 26
     - A slot that the merge begins at the edge of the ``SLOT_STOP`` write
       turns a stop that could complete at once into one that waits for a
       whole slot.
     - low
     - None. A begun slot is under way, as the request's own case (the merge
       has not started the next slot) implies, and the interface says so.
     - testbench run slot_stop_edges (the race bisected to one run)
   * - 27
     - After the stop the partitions may still hold commands and beats, so
       a core reset or MBIST right after it cuts the last symbol.
     - low
     - The interface and the integration notes tell software to wait for
       the streams' last beats, and that buffered FFT symbols of the next
       slot are read at the size then in force.
     - none in the block, the rule is given to the chip integration team
   * - 28
     - (second draft) The merge cleared its merged mark a cycle before the
       flag, and began the just-issued memory's slot again from old
       descriptors.
     - serious
     - The draft was dropped. The built design keeps the 1.0 flag clear and
       has no merged marks.
     - testbench runs ring_fill and two_slots, which pass on the built patch
   * - 29
     - (second draft) The flush left the generators' descriptor reads in
       flight, and a resume soon after took a stale word.
     - serious
     - The draft was dropped. The built design flushes nothing, and the merge
       begins a slot only with every generator idle, as in 1.0.
     - testbench run slot_stop_edges (CTRL writes swept around the
       completing edge)
   * - 30
     - The specification and integration notes did not describe the change.
     - low
     - The specification's sections Merge and Release 1.1 and the
       integration notes' section Stopping between slots describe it.
     - none, documents
   * - 31
     - Two sentences said that every ``CTRL`` write clears bit 3 and abandons
       a stop, against the row for a write at the completing edge.
     - low
     - Both sentences except the completing edge.
     - testbench run slot_stop_edges (writes of 1 and 0 at the completing
       edge)
   * - 32
     - (release 1.2 request) Spares placed in the channel between the
       partitions, or in the strip rows beside the FFT and stream pins, would
       break the channel's plain-wire rule and crowd the port buffers and
       their hold repair.
     - serious
     - The channel keeps no rows and no spare. The strip clusters stand
       between the west FFT pin groups and beyond the ends of the east stream
       pins.
     - floorplan check of the project checks on the 1.2 layout, and the spare
       report's cluster positions
   * - 33
     - (release 1.2 request) A count set as a flat share of the cells says
       nothing about whether a fix finds a spare near enough to meet timing.
     - serious
     - The count follows from a distance rule derived from the wire that a
       path at 1.0 GHz takes without repair, and the mix from the slot-stop
       change by cell type.
     - spare report on the 1.2 layout (worst distance, the worked case in
       reach of every register)
   * - 34
     - (release 1.2 request) Spare flops held from the tree builder, or
       added after the chains are stitched, would be clocked off the tree's
       usual depth and sit off the chains or unbalance them.
     - serious
     - The flops are created after global placement and before the chains
       and the tree, held from neither, and join the chains in placement
       order.
     - scan check and shift simulation of the project checks on the 1.2
       layout, clock insertion and skew over all sinks in the 1.2 sign-off
   * - 35
     - (release 1.2 request) Four sign-off runs side by side did not fit in
       memory in the clean run of 1.1, and one of them was stopped.
     - serious
     - ``make signoff`` starts a run only while the recorded peaks of the
       runs under way fit the machine's memory, and records each run's peak.
     - the clean run of release 1.2 (run record *Release 1.2*)
   * - 36
     - (release 1.2 request) No checksum of the ECO's layout was recorded,
       so a rebuilt release could not be compared with it.
     - serious
     - ``make check-rebuilt`` compares the rebuilt partition and 1.0 top with
       their checksums and the ECO with its release record's figures, and the
       release record 1.2 gives the partition's and the ECO's checksums.
     - ``make check-rebuilt`` in the clean run of release 1.2
   * - 37
     - (spare plan) A band cluster held the gates of two register inputs by
       class, mapped onto other cells, so the worked case itself, by cell
       type, did not stand within reach of a register.
     - serious
     - A band cluster holds half of the worked case in each cell type,
       rounded up, and two lattices give every register two clusters in
       reach.
     - spare report on the 1.2 layout (the worked case by cell type and two
       ``clk`` flops within the rule of each register)
   * - 38
     - (spare plan) The plan's distance allowed for registers that
       legalization moves, not for the size of a cluster, so a cell of a
       cluster could stand beyond the rule.
     - serious
     - The plan is made 4 um inside the rule, and the report counts each
       spare cell from its own centre. A cluster's cells stand in adjacent
       rows.
     - spare report on the 1.2 layout (distances of each cell, the widest
       cluster)
   * - 39
     - (spare plan) The specification gave the west FFT pins at 89 to 92 and
       215 to 219 um, without the group at 150 to 158 um, and the strip
       clusters stood far from every port.
     - serious
     - The specification lists all three groups, and the strip clusters
       stand between them and beyond the stream pins.
     - spare report on the 1.2 layout (cluster positions)
   * - 40
     - (spare plan) The top's APB bridge clocks from ``pclk``, and the plan
       gave that clock no spare flop. The specification also said that no
       register of the top has an asynchronous reset, while 18 do.
     - serious
     - Two spare flops stand on ``pclk`` among the APB registers. The
       specification and integration notes say that a fix needing a ``tck``
       register or an asynchronous reset needs a new base.
     - spare report on the 1.2 layout (spare flops by clock), scan check of
       the project checks
   * - 41
     - (spare plan) Spare names ended in a bare number after the cell
       (``inv0``), which a pattern cannot tell from a cell name.
     - low
     - Names take the form ``spare_CLUSTER_CELL_N``.
     - spare report on the 1.2 layout (names outside the form fail it)
   * - 42
     - (spare plan) A spare flop's output net began with ``spare_`` although
       it becomes a scan-chain net, so a setting that names the spares would
       take a chain net too.
     - low
     - The net begins with ``scan_from_spare_``.
     - scan check of the project checks on the 1.2 layout
   * - 43
     - (spare plan) A tie cell held 16 inputs, and the flop's D shared it
       with gates, so a fix that takes the flop would cut the gates' tie, and
       nothing showed that the ties survive layout.
     - low
     - Eight inputs to a tie cell, and each flop's D has a tie cell of its
       own. The report fails a spare input that no spare tie-low cell drives.
     - spare report on the 1.2 layout (tie cells and tie nets)
   * - 44
     - (spare plan) A hold margin of 8 ps after routing inserted more hold
       buffers than the difference between the repair's view and sign-off's
       asks for.
     - low
     - The margin is 5 ps.
     - hold at both corners in the 1.2 sign-off, the repair's count in the
       run record *Release 1.2 base*
   * - 45
     - (spare plan) The distance rule did not state how deep a fix it
       assumes, nor where the wire's resistance and capacitance come from.
     - low
     - The specification assumes two gate levels of x1 cells and takes the
       platform's signal-wire estimate.
     - none, documents
   * - 46
     - (spare plan) The slack that the rule rests on was that of all the
       top's registers, not of the control logic, where fixes are likeliest.
     - low
     - The specification gives both. The control logic's 106 ps leaves
       about 46 um of wire in place of 50, so there a fix at the rule's full
       reach on the tenth-percentile register can need up to 5 ps of repair.
     - none, documents
   * - 47
     - (spare plan) The ECO steps of release 1.1 stop on a register of the
       layout that the new netlist lacks, so they cannot run on the 1.2 base
       as they are.
     - serious
     - Not fixed in this release. The specification's section Spare cells
       states what the next release's ECO steps must do, and the README
       lists the item as open.
     - none yet, the next release's ECO
   * - 48
     - (spare plan) The worked case's breakdown by cell type was not traced
       to a record, and the released spare list was not kept with the
       release.
     - low
     - The specification cites the run record of the slot-stop ECO, and the
       release's spare list is committed with the script that writes it.
     - hand-off manifest of the 1.2 views, and the committed list
   * - 49
     - (release 1.3) A run that merges cases fails with no mutant on unless
       every case starts from its resets: after a case that leaves
       ``ENABLE`` at 1, the guard refuses the next case's first ``NUM_RB``
       write.
     - serious
     - Every case of a merged run starts from all three resets, with its
       own case data and share of the watchdog.
     - the 1.3 bench, and a scratch copy of it without the resets between
       cases, whose seven merged runs failed (run record *Release 1.3*)
   * - 50
     - (release 1.3) Cutting a spare's tie stops on the gate's and the tie
       net's do-not-touch marks.
     - serious
     - The ECO stage clears both marks, cuts and connects, and marks the tie
       net and its tie cell again; the free spares keep theirs.
     - the ECO's edit stage on the 1.2 database, and the spare report on
       the 1.3 layout
   * - 51
     - (release 1.3) A spare used with an input left on its tie, which is
       low, forces an AND term to 0.
     - serious
     - An unused input of a used AND term joins one of the term's signals
       or the tie-high cell. Only inputs of OR terms and of unused AND terms
       stay on the tie-low net. Each cell's pin plan is checked against the
       function before it is taken.
     - the solver's comparison of the edited netlist with the new one
       before routing, and equivalence in the 1.3 sign-off
   * - 52
     - (release 1.3) The spare report of 1.2 fails on any layout that uses
       spares, and a change can leave some registers one spare short of the
       worked case.
     - low
     - The report takes the ECO's list of taken spares, checks each against
       its recorded connections, and gives what is left in reach as a
       figure. The specification names the registers left short.
     - spare report on the 1.3 layout, and its run on a list with a wrong
       connection (run record *Release 1.3*)
   * - 53
     - (release 1.3) The release's draw of mutants over the whole RTL will
       hardly reach the change's few expressions.
     - serious
     - Seven faults are planted in them through the RTL patch, and each must
       fail the bench.
     - faults of the 1.3 release run
   * - 54
     - (release 1.3) A net whose pins change is routed again whole, so its
       1.2 wiring on upper layers changes too, and the masks cannot be named
       before a run.
     - serious
     - The masks were taken from a trial run's layer-by-layer comparison of
       the GDS files, and the change's nets are routed on M2 to M5 alone.
     - the mask comparison of the 1.3 layout, and the frozen layers of the
       1.3 sign-off
   * - 55
     - (release 1.3) The 1.2 top's netlist and checksum depend on the 1.1
       source copy, which a 1.3 patch applied in place would change.
     - serious
     - The 1.3 copy and its netlist are their own, in a build folder of
       their own.
     - the rebuilt comparison, which holds the 1.2 top to its checksum
   * - 56
     - (release 1.3) Timing the change in the functional mode alone misses
       the taken flop's output, a scan-chain net that gains loads.
     - serious
     - The ECO stage times every mode at both corners on sign-off's
       extraction, and the stage fails on a negative slack.
     - the ECO's timing view, and timing in the 1.3 sign-off
   * - 57
     - (release 1.4) The locked testbench times every beat to the cycle
       (issue to first beat 7 cycles, fill to issue 6), so a register stage
       that the grade adds on a path that the ports see fails the workload
       run, and the grade must close without one.
     - serious
     - The grade changes no RTL. Its timing is closed by repeaters, port
       placement, budgets and sizing alone.
     - the grade's ten runs at 0.91 ns (symbol 964 cycles, first RE after
       7), and the two planted stages on ``data_ready`` and ``cmd_valid``,
       each of which fails the bench
   * - 58
     - (release 1.4) The slot-stop and guard sweeps measure the APB crossing
       once and compare every trial with it, and at 0.909 ns the core clock
       drifts against ``pclk``, so a trial may fall on another phase of the
       crossing than the measurement.
     - serious
     - None in the design. A run that failed for the crossing's phase would
       be listed with its trace, not edited.
     - the runs ``two_slots,slot_stop`` and ``slot_stop_edges,num_rb_stop``
       at 0.91 ns, which pass (the stop's completing edge is met with the
       last command 40 cycles after the write, 34 at 1 ns)
   * - 59
     - (release 1.4) The 1.2 distance rule spends the tenth percentile of
       register slack at 1.0 GHz (110 ps) on two gates and 50 um of wire,
       and at 0.909 ns that slack is nearly gone.
     - serious
     - The rule is derived again from the grade's own slack, and the spare
       report gives the reach of a one-gate and a two-gate fix as figures.
     - the spare reach of the grade top (``make spares-reach-1100``)
   * - 60
     - (release 1.4) The 1.0 constraints and the partition's layout scripts
       are read by the 1.0 to 1.3 builds, so editing them for the grade
       would break the earlier checksums.
     - serious
     - The grade's constraints, settings and every changed script are
       copies in folders of their own, with build folders of their own.
     - the rebuilt comparison of the partition and the 1.0, 1.1, 1.2 and
       1.3 tops
   * - 61
     - (release 1.4) A stream input keeps 379 ps after the port's 500 ps and
       the uncertainty, and the 1.0 split (150 ps of route, 320 ps in the
       partition) is 91 ps over it.
     - serious
     - The split is derived again from flat timing: the top's repeated route
       takes 130 ps and the partition keeps 249 ps.
     - flat timing of the grade in every mode, and the partition's port
       budgets in its sign-off
   * - 62
     - (release 1.4) The project's MBIST and reset simulations drive the
       clock at a fixed 1.0 GHz, so they would not run the grade's clock.
     - serious
     - Both take the period as an option, 0.909 ns for the grade and 1 ns
       by default for the earlier releases.
     - the gate-level MBIST and reset checks of the grade top
   * - 63
     - (release 1.4) The top's MBIST IR configuration holds each partition
       at its 1.0 GHz power (36.113 mW).
     - serious
     - The grade's configuration takes the grade partition's own MBIST run.
     - the MBIST drop of the grade top
   * - 64
     - (release 1.4) New cases cannot be added to the locked testbench, so
       every planted fault of the grade must be caught by its ten runs.
     - moderate
     - The grade plants only faults that the ten runs reach: a register
       stage on a port path shifts the workload's beats.
     - the faults of the grade top's release run
   * - 65
     - (release 1.5) The 1.3 top's wiring meets the 1.0 partition's pins,
       the 16 scan pins included, which the 1.0 chain script places where
       its strips end.
     - serious
     - Every pin is placed from the 1.0 partition's routed DEF at the
       floorplan, which stops on any other result, and the chain script's
       copy stitches toward the fixed scan pins.
     - the partition's frozen pins, pin order and outline in its sign-off,
       and the abstract comparison (``make lef-compare-1-5``)
   * - 66
     - (release 1.5) The 1.3 rules merge the 1.0 partition's GDS into the
       top, so a top signed off on the new views would ship the old layout.
     - serious
     - The 1.5 top's GDS is a new merge in a folder of its own, checked cell
       for cell against the 1.5 partition's GDS and mask for mask outside
       the partitions against the 1.3 top's.
     - the merge check (``make merge-check-top-1-5``), the top's DRC and LVS
       on the merged GDS, and the hand-off's GDS
   * - 67
     - (release 1.5) ``scripts/spare_plan.py`` and the top's spare script
       feed the 1.2 and 1.1 GHz tops, so changing them for the partition
       would move those layouts.
     - serious
     - The partition's plan, mix, report and reach are new scripts, and its
       spare script is a new file that takes every setting from the flow's
       variables.
     - the rebuilt comparison of the 1.2, 1.3 and 1.1 GHz tops
   * - 68
     - (release 1.5) ``make signoff`` must keep the grade's seven runs when
       it adds those of 1.5.
     - serious
     - The run list holds both products' sign-off, MBIST, checks and
       release runs, and the rebuilt comparison takes in the grade's two
       layouts.
     - ``make signoff`` from a clean clone
   * - 69
     - (release 1.5) The configuration names and record rows of 1.5 must not
       replace those of 1.0.
     - moderate
     - The configurations are named ``redm_antenna-1.5`` and
       ``redm_top-1.5`` and record rows of their own, committed before the
       clean run.
     - the record check of both release runs
   * - 70
     - (release 1.5) A macro netlist is read as SPICE, so naming the
       partition's netlist under ``[[macro]]`` would unharden it.
     - serious
     - ``[[macro]]`` gives the 1.5 partition's LEF, GDS and Liberty at each
       corner, and the netlist and SPEF go to flat timing and the hand-off.
     - the top's sign-off, and the project's flat timing of 1.5
   * - 71
     - (release 1.5) The port budgets set no minimum delay, the top's
       registers lead the partitions' by 40 ps, and the top's hold cells
       were sized on the 1.0 arcs, so a budget-clean partition can still
       break the frozen top.
     - serious
     - The 1.5 partition's Liberty arcs are compared with the 1.0
       partition's per port and corner, each change bounded by the 1.3
       top's slack at the endpoints that the port reaches, right after
       route.
     - the boundary comparison (``make arcs-1-5``), the top's sign-off and
       flat timing
   * - 72
     - (release 1.5) The top's MBIST drop counted each partition at the 1.0
       partition's MBIST power.
     - serious
     - The 1.5 top's MBIST configuration counts the 1.5 partition's own
       MBIST power.
     - the MBIST drop of the 1.5 top
   * - 73
     - (release 1.5) A top rebuilt by the flow would not be the 1.3 layout
       to the bit.
     - serious
     - A step of its own copies the 1.3 top's DEF and database, held to the
       1.3 DEF's checksum, and ``make check-unchanged-top-1-5`` holds both
       copies to the 1.3 top's byte for byte ahead of every run of the 1.5
       top. The 1.5 top has no ``[frozen]`` table, since its layout does not
       change (row 78).
     - ``make check-unchanged-top-1-5``, seen to fail on a DEF with one
       instance moved and on a database that differs
       (``make check-unchanged-top-1-5-bad-input``); the rebuilt comparison
       of the 1.2 and 1.3 tops; the 1.3 top's own frozen table against 1.2
   * - 74
     - (release 1.5) A boundary miss at the top could tempt a change of the
       frozen top.
     - serious
     - A miss is fixed in the partition. Only after three attempts there
       would the top change, through its spares and with its own frozen
       table, and a miss that remains makes the release run fail and is
       recorded so.
     - the top's release run
   * - 75
     - (release 1.5) The hand-off's SPEF files are the project's extraction,
       and a view whose comparison with sign-off's extraction has no run
       could pass unnoticed.
     - moderate
     - Each manifest compares the SPEF files with sign-off's extraction of
       the same layout, and says so where that run is missing.
     - ``make handoff``
   * - 76
     - (release 1.5) CI's early check reads the partition before its spares
       exist if it stops at global placement.
     - moderate
     - CI places the 1.5 partition through the spare cells and the chains
       and runs the early check on that database; the top's early check is
       unchanged.
     - CI
   * - 77
     - (release 1.5) A mix taken from the top's worked case would not fit
       the partition's control logic.
     - moderate
     - The mix is the partition's synthesized control logic counted by type
       by a make rule, over the types of at least 1% of it.
     - ``make spare-mix-1-5`` and the spare report
   * - 78
     - (release 1.5) A ``[frozen]`` table whose start is the final layout
       cannot run: the sign-off command refuses a start equal to the final
       DEF, so the 1.5 top stays SIGNOFF OPEN, its release run fails and the
       whole ``make signoff`` exits 2.
     - serious
     - The 1.5 top's configuration has no ``[frozen]`` table and no change
       goals. That its layout is unchanged rests on the chain that
       ``make signoff`` runs: the 1.2 base and the 1.3 change rebuilt to
       their checksums, the 1.3 top signed off with its own frozen table
       against 1.2, and ``make check-unchanged-top-1-5`` ahead of every run
       of the 1.5 top.
     - the clean ``make signoff`` of commit eac4b59, which exited 0 with
       SIGNOFF PASS for the 1.5 top with and without ``--release`` (run
       record *Release 1.5*, section The second clean run)
   * - 79
     - (release 1.6) Action 5 wrote the running entry's remainder into the
       winner generator's head, ahead of that generator's own next run. The
       tree compares heads only, so a later winner started below the
       running entry: generator 0 [0, 10) pilot, generator 1 [2, 20) data and
       generator 2 [0, 2) and [4, 6) skip gave the entry [10, 4), skipped REs
       as pilots and REs on both streams.
     - serious
     - The winner is popped and the remainder goes onto a remainder stack
       in the merge, whose top starts at Re and wins ties there
       (*Kushiro-REDM specification*, section Merge).
     - bench runs ``merge_pilot_skip``, ``merge_skip_gap`` and
       ``merge_random``, the model's class test, and the planted fault
       without the mend in both tops' sign-off
   * - 80
     - (release 1.6) The APB bridge used the core reset's synchronizer
       output, which falls through its clear at any time against ``pclk``,
       as data in its ``pclk`` registers, so one edge could complete an
       access with OKAY and mixed data and the next answer ``PSLVERR``
       with no wait state.
     - moderate
     - The output passes a two-flop synchronizer on ``pclk`` first, and the
       documents give the new edge counts.
     - ``make check-core-ready``, since the crossings check does not judge
       reset-domain crossings (``signoff/pending``)
   * - 81
     - (release 1.6) A pattern run under three abutting skip runs gives
       three skip entries, since each skip run splits the running entry and
       the remainder wins the tie at Re. The interface said that abutting
       skip intervals are joined.
     - minor
     - The interface says which skip intervals are joined, and that split
       pieces take a list word and an issuer cycle each. The cost is one
       cycle of the command former for each skipped RB, less than the bus
       time of a read RB.
     - none; documents only
   * - 82
     - (release 1.6) The bridge's edge counts at a core reset did not say
       where an access is decided and where it ends, nor the case where the
       reset's change meets a ``pclk`` edge.
     - minor
     - The specification's section Resets gives the counts once, with the
       meeting edge, and the interface refers to it.
     - a scratch bench of the mended bridge, which is not kept
   * - 83
     - (release 1.6) At a core reset the core's handshake state goes from
       BUSY to DRAIN, which changes two bits at once. If both synchronizers
       resolve the wrong way at one ``pclk`` edge while ``core_ready`` is
       still seen high, a waiting read could complete with OKAY and the
       previous access's data.
     - minor
     - Mended in release 1.7. The reset takes BUSY to DRAIN through IDLE,
       one bit at each edge, so every change of the code is one bit and
       ``pclk`` sees only codes that the core held.
     - ``make check-bridge-reset``, the bridge at 20,000 core resets with
       synchronizers whose first stage may take a change one edge late,
       which fails on the 1.6 copy
   * - 84
     - (release 1.7) A core reset clears the MBIST fail bits at its first
       ``clk`` edge, while the TAP still sees done high for up to two more
       ``tck`` edges through its synchronizer. A status capture in that
       window reads done with no fail bits, as after a passing run.
     - minor
     - Mended in release 1.8. Done and the fail bits take no reset, and the
       fail bits change only as done rises, so they are static whenever the
       TAP sees done. A core reset clears ``bist_run``, so active falls one
       ``clk`` edge before done.
     - ``make check-mbist-reset``, status captures through the TAP at core
       resets that fall before the first and second ``tck`` edge, with
       synchronizers whose first stage may take a change one edge late,
       which fails on the 1.7 copy
   * - 85
     - (release 1.8) The interface left the order of the descriptor memories'
       reads free, and no bench bounded how long an APB access waits behind
       the generators. An arbiter that always serves the lowest requesting
       port, and so the APB port last, passed every bench.
     - minor
     - The interface states the round-robin order and its bound of one wait
       state over an idle core. The RTL already keeps it.
     - ``make check-descriptor-read``, APB reads while all eight generators
       walk, which fails on the 1.8 copy with that arbiter
