=======
Closure
=======

This record takes the top from a routed layout with open sign-off items to
SIGNOFF PASS, and ends with one ``make signoff`` from a clean checkout of
commit 1b64a06 that rebuilt both levels from the RTL to GDS and ran the
sign-off command and the project's checks on them (run ``closure`` in the
table of runs). Every figure below comes from that run unless another run is
named. The RTL did not change.

Before and after
================

The first column is the top's first full sign-off run on the 460 um outline
(run record *Top route*), the second the closure run.

=============================  ==============================  ==============================
class                          before                          after
=============================  ==============================  ==============================
port buffers (electrical)      536 east stream outputs with    every signal port buffered,
                               no buffer, pending              check passes
equiv and rtl, macro inputs    32 partition scan inputs        6 of 6 items pass in each
                               differ, pending
crossings                      failed in the full run, passed  16 of 16 items pass
                               only in a run of its own
DRC                            M7.W.2 on the 1.088 um M7       0 violations
                               straps, passed only in a
                               recheck after the split
die area                       140,760 um2 (no goal)           143,820 um2, goal 144,000
setup, top (sign-off)          +31.4 ps                        +51.6 ps
hold, top (sign-off)           +2.6 ps                         +1.6 ps
static IR drop, top            1.61% func, 1.68% MBIST         1.47% func, 1.52% MBIST
flat setup, slow corner        +9.1 ps                         +24.0 ps
flat hold, fast corner         +5.0 ps                         +5.0 ps
scan lockup latches            40                              44, chains 746 to 748 flops
=============================  ==============================  ==============================


Port buffers and the edge strips
================================

The east partitions' 270 stream pins (268 outputs and the two ready inputs)
face their ports across the strip between partition and die edge. On the 460
um die that strip was 4.6 um without rows, so the buffers of those ports could
only stand in the band, and with them there the 540 nets ran down the strip
and back on 276 tracks (global route overflow 7,049). The layout therefore
removed those 536 buffers, and ``electrical:port_buffers`` failed.

The fix is in the floorplan. The die grew to 470 x 306 um, and every row
outside the band is split into a west and an east strip beside the partitions
(5.56 and 6.75 um of row, after the partitions are put on their pins' tracks).
The specification's section Floorplan derives the width from the stream pins'
138 rows, the taps and the M5 strap pitch. Each buffer of a side-edge port is
moved to its port's height at the core edge before the placement repair, and
detailed placement legalizes it into the strip. The 1,220 side-edge buffers
then stand beside their ports. The south ports keep their buffers at the head
of the channel, since the channel has no rows. The segments stitched by placement now
change between ``clk`` and ``pclk`` flops at four more places, so the top has
44 lockup latches, and the 32 chains stay at 746 to 748 flops.

Global route judged the change before detailed routing: overflow 0 and worst
setup +26.0 ps, against 0 and +21.0 ps on the 460 um die. Routed, the router
left 0 violations and the flow reported +39.1 ps.

=====================  ============  ============
item                   460 um die    470 um die
=====================  ============  ============
top wire length        362,505 um    358,767 um
top cell area          3,337 um2     3,414 um2
bumps per supply net   54            60
=====================  ============  ============

The partitions' scan inputs in the equivalence checks
=====================================================

Both checks compare the inputs of each hardened block. At layout the 32
partition scan inputs are rewired to the end of a top segment through a lockup
latch, so they differ from the synthesized netlist and the RTL, where they
come straight from the ports. The command takes an ``INSTANCE/PIN`` in the
hold of ``[[inserted]]``. The partition's own equivalence run holds
``scan_en`` and ``test_mode`` at 0 and passes with its scan inputs unread by
the RTL, which shows that they reach no register in functional mode. The top
therefore holds ``u_antenna*/scan_in*`` at 0 with that reason, and both checks
pass. The chains through those pins are checked by the project's scan shift
simulation.

Crossings and DRC in a full run
===============================

The crossing entries and the split M7 straps had passed only in runs of single
checks. In the closure run both pass with every other check. DRC took 4,789 s
of the run, with the top's release run beside it, and found no violation. The
command's deck ran on 292 of the die's 1,457 windows, which it draws at
random, and 570,722 markers lie in the rules that stock blocks break too. LVS
traced the GDS's metal and vias to the cells' pins, since the kit has no LVS
deck, and took the partitions as traced to their pins.

Worst paths
===========

Sign-off of the top, which times each partition by its Liberty view. Setup is
at SS and hold at FF, in ``func`` (the same paths lead in ``capture`` and
``mbist``).

=====  ======  ============================================  ===============================
check  slack   path                                          cause
=====  ======  ============================================  ===============================
setup  +51.6   ``pilot_ready[0]`` to ``u_antenna0``          ready input crossing the band
                                                             from the east edge to the
                                                             north-west partition
setup  +58.5   ``generator[7]`` ``entry0_start[12]`` to      the merge loop, the
               ``u_merge.run_skip[0]``                       specification's one-cycle
                                                             compare and extend
setup  +58.9   same start to ``u_merge.run_skip[4]``         as above
setup  +60.6   same start to ``u_merge.run_pilot[0]``        as above
setup  +64.5   ``pilot_ready[2]`` to ``u_antenna2``          ready input across the band to
                                                             the south-west partition
hold   +1.6    ``fft_re[92]`` to ``u_antenna2``              FFT input whose port buffer
                                                             now stands beside the
                                                             partition pin
hold   +2.0    ``fft_re[66]`` to ``u_antenna2``              as above
hold   +2.0    ``fft_re[73]`` to ``u_antenna2``              as above
hold   +2.1    ``fft_re[83]`` to ``u_antenna2``              as above
hold   +2.3    ``fft_re[82]`` to ``u_antenna2``              as above
=====  ======  ============================================  ===============================

The FFT inputs of the west partitions now pass a port buffer and a few um of
wire before the partition pin, with an input delay of 0 at the fast corner.
The flow repairs hold with 10 ps in hand while it sees both corners at once,
and sign-off, one corner a session, reads 1.6 ps. Flat timing, which sees the
partition's flops behind that pin, finds its worst hold elsewhere (+5.0 ps,
below), so those inputs hold by more there.

Flat timing of both netlists with their extracted parasitics, five worst at
each corner in ``func``:

======  ======  ======  ===================================================  ==============================
corner  check   slack   endpoint                                             cause
======  ======  ======  ===================================================  ==============================
SS      setup   +24.0   ``u_antenna0/u_pilot_fifo.write_pointer[0]``         ``pilot_ready[0]`` from the east
                                                                             edge across the band
SS      setup   +24.1   ``u_antenna0/u_pilot_fifo.write_pointer[2]``         as above
SS      setup   +24.5   ``u_antenna0/u_pilot_fifo.write_pointer[1]``         as above
SS      setup   +24.7   ``u_antenna0/u_pilot_fifo.write_pointer[3]``         as above
SS      setup   +34.6   ``u_antenna2/u_pilot_fifo.write_pointer[0]``         ``pilot_ready[2]``, as above
FF      hold    +5.0    ``u_antenna1/u_rotator.lane_data[40]`` (SI)          scan hop inside the partition,
                                                                             repaired to the partition's
                                                                             own 5 ps
FF      hold    +5.0    ``u_antenna3/u_rotator.lane_data[40]`` (SI)          as above
FF      hold    +5.0    ``u_antenna2/u_rotator.lane_data[40]`` (SI)          as above
FF      hold    +5.0    ``u_antenna0/u_rotator.lane_data[40]`` (SI)          as above
FF      hold    +5.6    ``u_antenna3/u_data_fifo.g_entry[7].held[26]`` (SI)  as above
======  ======  ======  ===================================================  ==============================

At the slow corner the worst hold is +17.2 ps on the same kind of scan hop
(``lane_data[98]``), and at the fast corner the worst setup is +201.4 ps.

Flat setup was +9.1 ps on the 460 um die, limited by ``pilot_ready[0]`` into
the north-west partition's pilot FIFO: the ready input counts its 500 ps port
budget from the block's mean register clock and crosses the band to the far
partition. Three things were tried on it before this record (run record *Top
route*): balancing the top's registers level with the partitions' (the path
missed by 17 ps), a 40 ps lead of the top's registers, which gave +9.1 ps, and
a 200 ps budget inside the partition for its stream pins. With the edge
strips the ready inputs' buffers stand at the port, and the same path now
reads +24.0 ps.

Sizes
=====

At depth 12 the partition synthesized to 12,984 cells and routed to 19,352
cells and 3,404 tap cells, and the top to 16,265 and 24,531 with 6,549 taps.
The specification's Sizes section now plans the sizes as placed and routed.

Mutants
=======

The closure run's mutant scores are 96.7% of all and 95% of control mutants
in the partition (the bars are 85% and 70%), and 96.7% and
100% in the top. The survivors are these.

- Partition 16 (a macro's check enabled without its read) survived the
  testbench, because the top's ports latch the fail bits only when every
  engine is done. The partition bench's run ``mbist_stop`` stops runs while a
  read is in flight and requires every fail bit to stay 0, and catches it. It
  counts for mutants but not at a release, where the partition shows 28 of 30.
- Partition 24 (bit 4 of one macro's BIST address inverted) cannot be observed
  at any port. The bit is inverted on every BIST write and read alike, which
  only reorders the addresses, and March C- on the reordered addresses
  behaves the same. Functional accesses are unchanged, and the specification
  leaves the SRAM contents undefined after MBIST.
- Partition 105 (one macro's write strobe held in MBIST) cannot be observed at
  any port. Each BIST read then also writes the bus data, which in a read is
  the expected word, and the read still returns the old word. Only a check on
  the macro pins could see it, which the testbench may not reach.
- Top 20 (the rotator's lane-register clock enable held on in
  ``u_antenna1``) survives and is an equivalent mutant: a packer uses a lane
  only when its lane bits are set, and those follow the same issue signals
  as the enable, so every lane in use was just loaded in both designs. The
  proof by k-induction is the target ``make prove-mutant-top-20``, recorded
  in *Proof of top mutant 20*.

What failed or was not run
==========================

- The first clean run (commit 3510a6d) failed ``electrical`` at the top only
  because the pending row of the port buffers was still listed, under which
  nothing failed. The row was removed (commit 1b64a06) and the clean run was
  made again.
- The partition bench's kill of partition mutant 16 holds in two-state
  simulation only. In the four-state simulator the extra compare sees an
  unknown word and does not fire.
- The testbench's ``mbist_end_ns`` is the start plus 2,567 cycles, not a
  measured edge. The engines run about 3 ns later, so the MBIST power window
  ends about 3 ns early.
- Top hold at the fast corner is +1.6 ps in sign-off, on the FFT inputs of
  the south-west partition.
