==========================
Kushiro-REDM specification
==========================

Kushiro-REDM is the downlink resource-element demapper of the modem, with its
production test. It takes frequency-domain REs from the FFT for four receive
antennas, holds each OFDM symbol, and reads it out on two 128-bit streams per
antenna, pilots to channel estimation and data to the detector. The kit is
ASAP7 and the core clock runs at 1.0 GHz.

The design has two levels. The top, ``redm_top``, holds the shared control, the
APB registers, the TAP, the MBIST sequencer and four SRAM macros. The partition,
``redm_antenna``, holds the datapath of one antenna with its eight symbol-buffer
SRAMs. It is hardened once and placed four times, as ``u_antenna0`` to
``u_antenna3``, and instance ``u_antennaA`` serves antenna A. Ports, registers
and the timing seen at the ports are given in *Kushiro-REDM interface*.


Data flow
=========

Partition
---------

The partition takes one RE of 32 bits (16-bit I and Q) per cycle from the FFT.
The write assembler packs four REs into a 128-bit word. RE r of a symbol lies in
word w = r/4, lane r mod 4, and the word is written to bank w mod 4 at address
w/4. The symbol buffer has two halves (ping and pong) of four
``fakeram_256x128`` banks each, and a half holds one symbol of up to 4,096 REs.
The FFT fills one half while the other is read. The first symbol after reset
goes to half 0 and the halves alternate after each symbol. A half is full from
the end of its symbol until the end-of-symbol command for it has been executed,
and the FFT input is held off while the next half is full. Because
``fft_ready`` is formed a cycle ahead, one RE can still be taken after a symbol
ends. It waits in lane 0 until the next half is released, as given in
*Kushiro-REDM interface*, section FFT input.

Reads are driven by commands from the top. A burst command names the half, the
first RE f, the length L and a class rule. The command passes a pin register and
a command FIFO of four entries, and the burst sequencer takes it straight from
the pin register when the FIFO is empty and the sequencer is free. The FIFO has
no overflow guard, because the top's four credits per partition never let more
than four commands be outstanding. In each cycle the sequencer reads word w and
word w + 1 from two different banks, so four consecutive REs are available at
any alignment. A bank is read only if it holds an RE of the cycle that goes to
a stream, so a cycle whose REs are all skipped reads no macro. The rotator
picks the four REs out of eight, and each RE is given its class.

=======  ==============================================================
class    rule for RE r of the burst
=======  ==============================================================
0        data
1        pilot
2, 3     p = (phase + r - f) mod 12, skip if skip_mask[p], else pilot if
         pilot_mask[p], else data
=======  ==============================================================

The top sends classes 0 to 2 and phases 0 to 11. Class 3 acts as class 2, and
a phase of 12 to 15 acts as the phase minus 12, as the rule above gives.

Skipped REs are dropped. The packer then forms at most one beat per stream per
cycle, from the REs of that class in that cycle, packed from lane 0 in
ascending RE order. A cycle with no RE of a class makes no beat on that stream.
The packer holds no RE past its cycle, so the first beat of a burst does not
wait for later REs, and single-RE bursts meet the latency below.

After the last burst of each symbol the top sends an end-of-symbol command,
also for a symbol with no burst. It takes one sequencer cycle, puts an empty
beat (``keep`` 0, ``last`` 1) on each stream behind all beats of the symbol,
and frees the half once all reads of the symbol have been made. ``half_full``
of that half falls at the partition port two cycles after the sequencer takes
the command. Beats that
carry REs have ``last`` 0, because the end-of-symbol command arrives after the
last RE of the symbol has already left the packer.

Each stream has an output FIFO of ``OUTPUT_FIFO_DEPTH`` entries, the output
register included. A sequencer cycle proceeds only when each stream it will
feed has a free entry. A stalled stream therefore stops the sequencer, the
command FIFO fills, the credits run out and the top holds its next command.
Nothing is lost or repeated.

Each functional port of the partition is registered next to its pin, with
these exceptions. ``pilot_ready`` and ``data_ready`` drive the FIFO pop and the output register's
load enable directly, because a registered ready would lose or repeat beats.
``scan_en`` and ``test_mode`` go straight to their loads, so that the change
from shift to capture is seen at the next edge. The reset input is registered
at the pin and bypassed in test mode. ``bist_run`` is registered at the pin as
well (see MBIST).

Top
---

Software writes the pattern descriptors of a slot (14 symbols) into one of two
descriptor memories and sets that memory's ``DESC_READY`` flag. For each symbol,
eight interval generators walk their descriptors and emit runs in ascending
order. A comparator tree picks the lowest start among the eight heads, and the
merge turns the overlapping runs into a sorted list without overlap, which it
writes into the interval-list ring. The burst issuer reads the ring, fills the
gaps between entries with data bursts, and broadcasts each command to the four
partitions. A symbol is read once all four partitions hold it.

==========================  ==================================================
unit                        function
==========================  ==================================================
APB bridge (``pclk``)       ID register, request and acknowledge handshake into
                            ``clk`` for all other registers
register file               configuration, status and descriptor window
descriptor memories         two ``fakeram7_128x64``, one slot each
interval generators         eight, each with a two-entry head buffer
comparator tree             lowest start in three levels, ties to the lower
                            generator number
merge                       one action per cycle, writes list words
interval-list ring          two ``fakeram7_256x32`` as one 512-word ring
burst issuer                bursts and end-of-symbol commands, credits, pacing
TAP (``tck``)               IEEE 1149.1, 4-bit IR
MBIST sequencer             starts five engines, collects done and 36 fail bits
==========================  ==================================================

The generator heads, the tree and the pop of the winner form a loop that closes
in one cycle, as does the merge's compare of the winner's start against the
running end. These are the critical paths of the top.


Clocks
======

==========  ==========================  ==================================
clock       frequency                   logic
==========  ==========================  ==================================
``clk``     1.0 GHz, 100 MHz in shift   datapath, control, MBIST
``pclk``    100 MHz                     APB bridge
``tck``     25 MHz                      TAP
==========  ==========================  ==================================

The three clocks are asynchronous in the functional modes. SDC clock names equal
the port names. The crossings are the APB request and acknowledge (``pclk`` and
``clk``), the core reset state seen by the APB bridge, the MBIST request from
the TAP into ``clk``, and MBIST done and MBIST active back into ``tck``. Each
single-bit crossing passes a two-flop synchronizer. The APB address and data are
held stable while a request is pending, so they cross without synchronizers. The
MBIST fail bits are sampled only after done is seen, when they no longer change.
The partition has only ``clk``.


Resets
======

Each domain has its own active-low reset (``rst_n``, ``presetn``, ``trst_n``),
asserted asynchronously and released through a two-flop reset synchronizer of
that domain. All other registers take a synchronous reset from the synchronized
reset, because the kit's scan flops have no asynchronous reset. The exceptions
are the TAP state, the instruction register, the MBIST control register and
``jtag_tdo``, which ``trst_n`` clears asynchronously without a ``tck`` edge.
The MBIST done register and the 36 fail bits take no reset.
These and the synchronizer flops are not scanned. In test mode the synchronized
resets are replaced by the reset ports, so that scan controls them. The
partition registers its ``rst_n`` input once at the pin, so it leaves reset one
cycle after the top's control.

A reset of one domain leaves the other two running. No port accepts a transfer
while the logic behind it is in reset.

============  ===================================================================
reset         effect of this reset alone
============  ===================================================================
``rst_n``     The partitions and the top control return to their reset state.
              ``fft_ready``, the stream valids and ``cmd_credit`` go low one
              cycle after the partition's reset pin register goes low, and a
              beat on show is withdrawn. ``fft_ready`` rises one cycle after
              the pin register leaves reset, which at the top is from the
              fourth ``clk`` edge after ``rst_n`` rises, or the fifth if the
              release meets an edge. Both buffer halves are free, the output
              and command FIFOs are empty, and the next symbol from the FFT goes
              to half 0. ``CTRL``, ``NUM_RB``, ``DESC_READY``,
              ``SYMBOLS_DONE``, the ``STATUS`` flags (slot stop complete and,
              from release 1.3, ``NUM_RB`` write refused) and the descriptor
              holding register take their reset values, and the merge starts again at symbol 0 of memory 0.
              The SRAMs keep their contents. The APB bridge sees the reset through its own reset synchronizer
              and a two-flop synchronizer on ``pclk``, and decides each access
              at a ``pclk`` edge. Edges are counted from the fall or the rise
              of ``rst_n``, one more if that change meets an edge. Accesses
              other than ``ID`` that are decided from the third edge after the
              fall through the fourth edge after the rise end with ``PSLVERR``
              after one wait state, and the first access served is decided at
              the fifth edge after the rise. An access that is waiting for the
              core when the reset is asserted, or that reaches its access phase
              at one of the first two edges, is decided at the third edge with
              ``PSLVERR`` and ends at the fourth, unless the core's answer
              reaches the bridge at one of the first two edges. A register write made in this way is undone
              by the reset, and a descriptor write may or may not be in the
              memory. A request still pending when the core leaves reset is
              discarded. A run of MBIST stops. If ``MBIST_CTRL.run`` is still
              set when the reset ends, the request is seen rising again and the
              run starts over.
``presetn``   The APB bridge returns to idle and holds ``apb_pready`` low, so no
              access completes. An access that has already reached the core is
              completed there and its response is dropped. The first access
              after the release waits until the core has finished that access,
              and is then served normally. The core registers keep their values.
``trst_n``    The TAP enters Test-Logic-Reset, the IR holds IDCODE, ``jtag_tdo``
              is 0 and ``MBIST_CTRL.run`` is cleared at once. ``bist_run`` falls
              2 to 3 ``clk`` cycles later, a run of MBIST stops and the
              functional logic gets its ports back, but the SRAM contents are
              undefined and a core reset is needed before use. Done and the fail
              bits in ``MBIST_STATUS`` read 0 until the next run.
============  ===================================================================


Modes
=====

=============  =============================================  ===============
mode           state                                          ``clk`` period
=============  =============================================  ===============
``func``       ``test_mode`` 0, ``scan_en`` 0, MBIST idle     1.0 ns
``shift``      ``test_mode`` 1, ``scan_en`` 1                 10 ns
``capture``    ``test_mode`` 1, ``scan_en`` 0,                1.0 ns
               launch on capture
``mbist``      ``test_mode`` 0, BIST select set, engines own  1.0 ns
               the SRAM ports
``jtag``       ``test_mode`` 0, TAP shifting a data           1.0 ns
               register, datapath running
=============  =============================================  ===============

The top has all five modes and creates ``clk``, ``pclk`` (10 ns) and ``tck``
(40 ns) in each of them, because the APB and TAP registers exist in every mode.
The partition has the first four modes and only ``clk``. In its ``mbist`` mode
``bist_run`` is 1. The BIST select is a register output, so the ``mbist`` state
is applied by case analysis on that register's output pin.

In ``shift``, ``clk`` and ``pclk`` are edge-aligned at the ports and timed as
one synchronous pair, so that the lockup crossings between them are checked. In
the other modes they stay asynchronous.


Latency
=======

Cycle numbers count from the cycle in which the command leaves the top's issue
register, with an idle partition and the streams ready.

=====  ==========================================  =============================
cycle  stage                                       register
=====  ==========================================  =============================
0      burst issuer (top)                          command
1      partition input                             command pin register
2      burst sequencer                             SRAM address and enables
3      SRAM read                                   macro output
4      bank read                                   4 x 128 bits, after the
                                                   ping/pong select
5      word-pair select and rotator                128 bits and a class per lane
6      packer                                      one beat per stream
7      output FIFO                                 ``pilot_*`` and ``data_*``
                                                   ports
=====  ==========================================  =============================

The first beat of each burst is at the port in cycle 7, one cycle inside the
8-cycle limit on issue-to-first-RE latency. The testbench run workload measures
a ``first_re_latency`` of 7.


Output FIFO depth
=================

A read reserves an entry on each stream it feeds when it leaves the sequencer
in cycle 2. Its beat leaves the port in cycle 7 at the earliest, and the entry
is free for a new reservation in cycle 8. The sequencer reads a registered
free-entry flag, so the next read that uses the entry leaves the sequencer in
cycle 9. One entry therefore carries one beat per 7 cycles, and a stream needs
at least 7 entries to sustain one beat per cycle. The output register counts
as one of the ``OUTPUT_FIFO_DEPTH`` entries.

With 4 entries a stream gets at most 4 reads in 7 cycles. The 819 data reads of
the reference symbol (see Throughput) then need at least 819 x 7 / 4 = 1,434
cycles, against the limit of 999. The reference model gives a readout of
1,237 cycles for the reference symbol at depth 4 with a reservation loop of 6
cycles, and 1,441 with a loop of 7 (``python3 model/make_cases.py --figures``).
At depth 8 it gives 964 cycles.

``OUTPUT_FIFO_DEPTH`` is set at trial synthesis at or above the floor of 7,
within the accepted range of 4 to 12, to come nearest the planned partition
size. Each entry adds 133 flops per stream (128 data, 4 ``keep``, 1 ``last``),
so 266 per partition. Trial synthesis gave 9,926 cells at depth 4, 11,495 at
depth 8 and 12,982 at depth 12, all well under the planned 22,000, so the depth
is 12 (run record *Partition sizing*). The readout figures at depth 12 equal
those at depth 8, because the floor is already met.


Descriptors
===========

Each descriptor memory holds one slot. Generator g (0 to 7) owns words 16g to
16g + 15, that is up to eight descriptors, with descriptor d in word 16g + 2d
(A) and word 16g + 2d + 1 (B).

=========  ============  ====================================================
word       bits          field
=========  ============  ====================================================
A          63            ``LAST``, the generator's last descriptor
A          62:49         ``SYMBOLS``, bit s set if the descriptor applies to
                         symbol s of the slot
A          48:40         ``START_RB``
A          39:36         ``START_K`` (0 to 11)
A          35:27         ``LEN_RB``
A          26:23         ``LEN_K`` (0 to 11)
A          22:14         ``PERIOD_RB``
A          13:5          ``COUNT``, number of runs (0 for none)
A          4:0           reserved, 0
B          63:24         reserved, 0
B          23:12         ``PILOT_MASK``
B          11:0          ``SKIP_MASK``
=========  ============  ====================================================

A position (rb, k) is the RE index 12 rb + k, and positions compare as RE
indices. Run i (0 to ``COUNT`` - 1) covers [S, E) with
S = (``START_RB`` + i ``PERIOD_RB``, ``START_K``) and
E = S + (``LEN_RB``, ``LEN_K``), where k carries into rb at 12. A list
position holds rb in nine bits. A run that would start past RB 511 therefore
ends its descriptor, and an end past RB 511 is cut to (511, 15), which lies
above every position of the carrier, and the run then reaches to the
carrier's end. An RE of the
run at position k in its RB is skipped if ``SKIP_MASK[k]``, else pilot if
``PILOT_MASK[k]``, else data. A plain pilot interval has ``PILOT_MASK`` FFF and
``SKIP_MASK`` 0, and a plain skip interval has ``SKIP_MASK`` FFF.

Within one generator, the runs produced for a symbol must be in ascending
order of start and must not overlap. Runs of different generators may overlap
freely.

Each generator walks its descriptors from d = 0 until ``LAST``, passes over
those whose ``SYMBOLS`` bit for the current symbol is 0, and pushes at most one
run per cycle into its head buffer. After its last run it shows an empty head
that never wins. A descriptor with ``COUNT`` 0, or with ``LEN_RB`` and
``LEN_K`` both 0, makes no run. The walk stops at a descriptor with ``LAST``
even when its ``SYMBOLS`` bit is 0, and it stops after descriptor 7 when no
``LAST`` has been seen.


Merge
=====

The merge holds a running entry R = [Rs, Re) with pilot and skip masks (Rp, Rk),
and a stack of up to eight remainders of R. The tree's winner is W = [Ws, We)
with (Wp, Wk). The merge takes a step only while every generator shows a head or
is done. In each step one of these actions is taken:

1. R is empty. R takes W and W is popped.
2. Ws >= Re. If Ws = Re and either the masks are equal or both R and W are
   skip intervals (skip mask FFF), Re takes We and W is popped (extend).
   Otherwise R is emitted, R takes W and W is popped.
3. R is a skip interval and Ws < Re. The part of W inside R is absorbed, because
   skip wins over every class. If We <= Re, W is popped. Otherwise the winner's
   head is replaced by [Re, We) with W's masks.
4. R is not a skip interval and Rs < Ws < Re. [Rs, Ws) is emitted with R's
   masks and Rs takes Ws. W stays.
5. R is not a skip interval and Ws = Rs. R takes the masks (Rp | Wp, Rk | Wk).
   If We > Re, the winner's head is replaced by [Re, We) with W's masks. If
   We = Re, W is popped. If We < Re, W is popped, Re takes We, and [We, Re)
   with R's masks from before the OR is pushed onto the stack.

The remainder [We, Re) of action 5 is not written back into the winner's head,
because that generator's next run may start below Re, and the tree compares
heads only. Whenever the stack holds an entry, its top starts at Re, and each
entry ends where the one below it starts. The top is taken when no valid head
starts below Re, so it wins a tie at Re. It is then handled as in action 2 with
Ws = Re. Re takes its end if the masks are equal or both are skip intervals,
and otherwise R is emitted and R takes the top. The top is popped in both
cases, and no head is popped or trimmed in that step. Because of the tie rule,
Re never passes the top without taking it, so while the stack holds an entry
the winner starts below Re and only actions 3, 4 and 5 occur. The choice
between the stack and the tree uses the compares of each head against Re that
are made beside the tree, so it does not lengthen the merge loop.

Eight entries are enough. A generator that pushes at a boundary B shows every
later head at or above B, and while its entry is on the stack Re <= B holds, so
it cannot win below Re and push again. Every entry on the stack was therefore
pushed by a different generator.

When all generators are done and the stack is empty, R is emitted if it holds
an entry, the end-of-symbol word is written and the next symbol starts.

From release 1.1 the merge does not begin symbol 0 of a slot while
``CTRL.SLOT_STOP`` is set. The carrier counts as drained when the merge waits
at symbol 0 with no entry in its output register, the ring's entry FIFO, ring
and word FIFO are empty with no read in flight, and the issuer holds no
pending, decoded, clipped or queued entry. A stop completes at the first edge
at which both hold, and the core registers then clear ``ENABLE`` and
``SLOT_STOP`` (*Kushiro-REDM interface*, section Slot stop).

The list of a symbol is sorted by start and has no overlap. The class of each RE
is the OR over all entries that cover it, with skip over pilot over data.
Entries are joined only by the extend of action 2, when the entry that the
merge takes next, from the tree or the remainder stack, starts exactly at Re
and has R's masks, or when both are skip intervals. Pieces split by actions 4
and 5 can therefore stay apart with equal masks (generator 0 [0, 10) and
generator 1 [5, 8), both pilot, give [0, 5) and [5, 10)). Action 3 keeps a
run of skip entries (an allocation gap over a pattern, say) from taking list words and issuer cycles that make no burst. REs covered by no entry are not
listed and are read as data.


Interval list
=============

Emitted entries become ring words. A position field of 13 bits holds rb in
bits 12:4 and k in bits 3:0. Ends are exclusive.

=================  ========  ====================================================
entry              words     format
=================  ========  ====================================================
skip interval      1         [31:30] 00, [25:13] start, [12:0] end
pilot interval     1         [31:30] 01, [25:13] start, [12:0] end
masked run         2         word 0 as above with [31:30] 10, word 1 [23:12]
                             pilot mask, [11:0] skip mask
end of symbol      1         [31:30] 11, [3:0] symbol number in the slot
=================  ========  ====================================================

An entry with skip mask FFF is a skip interval, one with pilot mask FFF and
skip mask 0 is a pilot interval, and any other is a masked run. Masked runs
carry the per-RB and comb patterns (DMRS types 1 and 2, CSI-RS, TRS) in one
entry, so such a symbol still reads at four REs per cycle.

The two ``fakeram7_256x32`` macros form one ring of 512 words. Word a lies in
memory a mod 2 at address a/2. The merge writes and the issuer reads, and when
both need the same macro in one cycle the issuer wins and the merge retries.
The ring counts as full at 511 words, which keeps one word free and the level
within nine bits, and the merge waits while it is full. Because the issuer
reads a symbol while its list is still being written, a long list is not cut
short.


Burst issuer
============

The issuer keeps an RE position p, which starts at 0 for each symbol, and the
carrier size N = 12 ``NUM_RB``. Entries are clipped to [0, N). For each list
entry in order it issues:

1. a data burst [p, start) if start > p,
2. a pilot burst for a pilot interval, nothing for a skip interval, or a masked
   burst (class 2, phase = k of start, the entry's masks) for a masked run,

and then sets p to the entry's end. At the end-of-symbol word it issues a data
burst [p, N) if p < N, followed by the end-of-symbol command. Data and pilot
bursts carry a phase and masks of 0, and the end-of-symbol command carries a
first RE, length and class of 0. The issuer takes a ``NUM_RB`` above 341 as
341, so N is at most 4,092 and no burst exceeds the 4,096 REs of a half.

A burst of L REs occupies ceil(L/4) issue cycles and an end-of-symbol command
one. The next command is issued in the cycle after the last of these if it
has been formed, so that the partitions run back to back without an idle
cycle or a queue. The issuer takes at most one ring word per cycle into two
decoded entries, and its former spends one cycle on each command, the data
burst for a gap in front of an entry included, and one on each skip interval,
feeding a queue of four commands. A list that needs words or former cycles
faster than its commands occupy the bus, such as one-RE masked runs side by
side, uses up this store and then leaves gaps between commands, as given in
*Kushiro-REDM interface*, section Timing rules. A command is issued
only when each partition holds a credit. Each partition starts with four
credits and returns one each time its sequencer takes a command. A returned
credit counts in the cycle in which its pulse arrives, so four credits cover
the four cycles from an issue to its credit.

Symbol n (counted from 0 after reset) is read from half n mod 2. Its first
command is issued once ``half_full`` of that half is high from all four
partitions, as seen through a top input register, and the end-of-symbol
command of symbol n - 1 has been issued. ``half_full`` is at the partition port
in cycle t + 4 after a last FFT transfer in cycle t, in the top input register
in cycle t + 5, and the first command leaves the issue register in cycle t + 6.
This assumes that the list of the symbol is already in the ring. After
``ENABLE`` and the memory's ``DESC_READY`` are set, the first commands of a
slot are ready about 35 cycles later.


Throughput
==========

A burst of L REs takes ceil(L/4) cycles in the sequencer. When the commands
follow with no gap, the readout of a symbol is the sum over its bursts plus
one cycle for the end-of-symbol command,
and its last beat leaves 7 cycles after that command is issued.

The reference symbol has all 273 RBs (3,276 REs) allocated and a PTRS RE at
position 4 of every second RB, starting at RB 0. That gives 137 single-RE
pilot bursts and 138 data bursts.

===================================  =====  ===================  =======
bursts                               count  cycles each          cycles
===================================  =====  ===================  =======
pilot, 1 RE                          137    1                    137
data between pilots, 23 REs          136    ceil(23/4) = 6       816
first data, REs 0 to 3               1      1                    1
last data, REs 3,269 to 3,275        1      ceil(7/4) = 2        2
end of symbol                        1      1                    1
total                                                            957
===================================  =====  ===================  =======

The readout takes 957 cycles, and the last beat leaves 7 cycles later, so
``symbol_cycles`` for this symbol is 964 against the limit of 999. The two
end bursts take 3 cycles with the PTRS RE at position 3, 4, 7 or 8 and 4
cycles at the other positions, so the readout is 957 or 958 cycles.

The testbench run workload sustains a slot with DMRS, PTRS, CSI-RS and SSB on
all four antennas, and measures a ``symbol_cycles`` of 964 against the limit of
999.


MBIST
=====

MBIST runs March C- on all 36 macros in parallel at 1.0 GHz, with solid data
backgrounds (all 0 and all 1):

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

The engines sweep addresses 0 to 255, and a 128-word wrapper ignores accesses
with address bit 7 set. A run makes 10 x 256 = 2,560 accesses, and an engine
raises done 2,567 cycles after its run input rises, with one cycle to start and
six to drain the compare pipeline.

There are five engines, one in each partition for its eight macros and one in
the top for the two descriptor and two ring memories. An engine drives a bus
(``bist_mode``, ``bist_ce``, ``bist_we``, ``bist_addr[7:0]``, ``bist_data``,
``bist_compare``, ``bist_clear``) that is broadcast to its wrappers. Each
wrapper registers the bus once ahead of its macro, so the engine can sit up to
about 200 um away, and compares the read data of its macro ahead of the ping/pong
select against the delayed expected value. Its fail bit is sticky and is
cleared at the start of a run. Comparing in the wrapper lets the pong macros be
checked in the same pass as the ping macros.

The TAP starts a run through ``MBIST_CTRL.run``. The sequencer sees the
synchronized request rise, raises ``bist_run`` to the four partitions and starts
the top engine. Done is the AND of the five engines' done. The 36 fail bits are
latched when all five engines are done and held until done of the next run.
When the request falls, ``bist_run`` falls and the functional logic gets its
ports back. The SRAM contents are then undefined, and the core must be reset
before use.

In a partition, the registered ``bist_run`` holds the whole datapath in reset.
``fft_ready``, the stream valids and ``cmd_credit`` go low one cycle after the
pin register goes high, and ``half_full``, the FIFOs and the fill half are
cleared. The engine, ``bist_done`` and ``bist_fail`` are reset only by
``rst_n``. In the top, ``mbist_active`` holds the merge, the ring and the
issuer and refuses descriptor accesses. It stays high for 4 cycles after
``bist_run`` falls, because the top's wrappers return their macros to the core
two cycles after that fall.

In a partition, macro m = 4 half + bank is instance ``u_bank_h{half}_b{bank}``
(for example ``u_bank_h0_b2``), with the macro inside the wrapper named
``u_macro``. The 36 fail bits are numbered as follows.

=========  ====================================
bits       macros
=========  ====================================
7:0        ``u_antenna0``, bit m = macro m
15:8       ``u_antenna1``
23:16      ``u_antenna2``
31:24      ``u_antenna3``
32         descriptor memory 0
33         descriptor memory 1
34         ring memory 0
35         ring memory 1
=========  ====================================

Macros 0 to 3 of a partition are ping (half 0) and 4 to 7 are pong (half 1).


Scan
====

Scan uses the kit's scan flops, inserted after floorplan and stitched in
placement order after global placement. There are 32 chains, balanced within
5%, and each partition has 8 of them (``scan_in[7:0]``, ``scan_out[7:0]``). Top
chain i runs from ``scan_in[i]`` through segment i of the top's flops, a lockup
latch, and chain i mod 8 of partition i/8, to ``scan_out[i]``. With equal top
segments and equal partition chains, all 32 chains are equal within a flop or
two. Before insertion the RTL connects ``scan_in[i]`` to input i mod 8 of
partition i/8 and that partition's output to ``scan_out[i]``.

The lockup latch at the partition boundary covers the difference between the
top's and the partition's clock insertion. A lockup latch also stands wherever a
top segment passes between ``clk`` and ``pclk`` flops. Each lockup crossing is
timed in ``shift`` with the insertion delays of both sides. TAP and
synchronizer flops are not scanned. Clock gates are kit ICG cells behind a
wrapper whose test enable is ``scan_en``.

In the partition, placement gives five chains of 628 flops and three of 627
(run record *Partition routing*). Because the kit's scan flop has only an
inverted output, a chain of odd length returns the complement of what was
shifted in.


Clock plan
==========

``clk`` enters at the south-west corner of the die. A buffered trunk on a
non-default rule runs to the centre of the band, and four equal branches of
about 150 um run to the partitions' clock pins, which sit at the middle of each
partition's band-facing edge. ``pclk`` and ``tck`` reach only the APB bridge,
the TAP and the scan segments, and have small trees.

==============================  =============
item                            budget
==============================  =============
insertion in the top            250 ps
insertion in the partition      300 ps
total insertion                 550 ps
limit                           600 ps
margin                          50 ps
skew over all ``clk`` sinks     under 100 ps
==============================  =============

The budgets hold at the slow corner, and insertion and skew count every
``clk`` sink, the 36 SRAM clock pins included. The partitions are equidistant from the
band centre, so the far partition sees no more trunk than the near one. The
trunk has four stages (three BUFx16f to the band centre and one branch buffer
for each column of partitions) and reaches the partitions' clock pins at about
246 ps. The top's own registers are clocked 40 ps ahead of the partitions'
registers on purpose, because with both levels level the ready inputs to the
west partitions missed setup by 17 ps (run record *Top route*).


Floorplan
=========

Top
---

The die is 470 x 306 um (1.5:1). The four partitions sit in its corners. A
top band about 50 um high runs from the west edge to the east edge between
the two rows of partitions and holds the top's logic and its four macros. A
plain channel of at most 12 um separates the west and east partitions, and a
strip of about 9 um with rows runs along the east and west edges beside the
partitions.

==============  ======  ===========  ============================
instance        place   orientation  band-facing edge
==============  ======  ===========  ============================
``u_antenna0``  NW      R0           south
``u_antenna1``  NE      R0           south
``u_antenna2``  SW      MX           north (south before mirror)
``u_antenna3``  SE      MX           north (south before mirror)
==============  ======  ===========  ============================

Both pairs of top memories (a descriptor memory facing a ring memory) stand in
the west half of the band, centred 70 um and 170 um from the west edge, because
in the east half the pair sat where the streams of the west partitions cross to
the east edge and global routing overflowed.

Every signal port has a buffer of its own. A port on a side edge faces its
partition pin at the same height and on the same layer (M4), and its buffer
stands in the edge strip between the two. The ports of the far partitions
(the west partitions' streams on the east edge, the east partitions' FFT
inputs on the west edge) stand in the band at the edge, on M4 and M6 tracks,
with their buffers in the band's end rows. An input whose buffer stands beside
its partition pin has little delay on the top, so the layout repairs hold
there with buffers in the strip rows, which have room for them. The south ports sit at the foot of the channel, which has
no rows, so their buffers stand in the band at the channel's head and the nets
run up the channel.

The strip width follows from the east partitions' stream pins, which are the
densest. Each partition has 270 of them on M4 within 37.4 um of its
band-facing corner, 138 rows of 0.27 um, so the strip holds two BUFx2 (0.27 um
each) a row there, with a tap cell (0.108 um) at each row end, 0.76 um in all.
The rows must also be at least one M5 strap pitch (5.4 um) wide, with one
whole VDD and VSS strap pair inside, so that every row's rails reach both nets
(section Power grid and IR drop). With a 2 um keep-out beside the partition and 1.08
um between core and die edge, a strip needs at least 8.5 um. The outline goal
of 144,000 um2 at a height of 306 um allows 470.5 um of width, so 2 x 9.3 um
beside the partitions and the 12 um channel. The partitions are placed with
every pin on its track, which leaves strips of 8.6 um (west) and 9.8 um (east),
with rows 5.56 and 6.75 um wide, and a channel of 11.6 um.

The die follows from the partitions. The width is 2 x 219.94 um plus the
channel plus the two strips, 470 um. The height is 2 x 126.36 um plus the
50 um band plus 1.6 um at each edge, 306 um. The band height is set by the
42 um ring macros with their halos and by the routes of the two west
partitions' streams (540 signals) to the east edge.

=========================================================  ======================
top ports                                                  edge
=========================================================  ======================
``fft_*``                                                  west
``pilot_*``, ``data_*``                                    east
``apb_*``, ``jtag_*``, ``pclk``, ``presetn``, ``tck``,     south, at the channel's
``trst_n``, ``rst_n``, ``scan_*``, ``test_mode``           foot
``clk``                                                    south-west corner
=========================================================  ======================

The top routes M1 to M7, and over the partitions M7 only.

Partition
---------

The partition is about 220 x 124 um at 52% starting utilization (standard
cells and macros over the core area).

=========================================  ===============
item                                       area (um2)
=========================================  ===============
macros, 8 x 16.72 x 84.0                   11,236
cells, 22,000 at about 0.135 each          2,970
total                                      14,206
core area at 52%                           27,320
220 x 124                                  27,280
=========================================  ===============

The average cell area is an estimate for a mix in which about a fifth of the
instances are flops. Synthesis gave fewer and smaller cells than estimated
(12,982 cells at depth 12), and the outline was set from the placed cell area
of about 2,820 um2 to 219.94 x 126.36 um at 52.0% (run record *Partition
placement*).

The eight SRAMs stand in a row along the edge away from the band, as four
facing pairs. In each pair the ping macro is placed at MY and the pong macro at
R0, so both pin edges face a channel of about 19 um between them that holds
that bank's multiplexers and read register. The row is 4 x (2 x 16.72 + 19) =
209.8 um long within the 220 um width, and 84 um high, which leaves a strip of
about 38 um toward the band. The logic fills that strip and the pair channels.
The write path is at the west end, the command input, sequencer, rotator and
BIST in the middle, and the packer and FIFOs at the east end.

===============================================  ===========================  ===========
partition pins                                   edge                         layer
===============================================  ===========================  ===========
``fft_*`` (35)                                   west, at the band end        M4
``pilot_*``, ``data_*`` (270)                    east, at the band end        M4
``clk``                                          band-facing, middle          M5
``rst_n``, ``cmd_*``, ``cmd_credit``,            band-facing                  M5
``half_full``, ``bist_*``, ``scan_*``,
``test_mode`` (91 with ``clk``)
===============================================  ===========================  ===========

Pins on the horizontal edges are on M5 and pins on the vertical edges on M4,
because only the horizontal layers can reach a vertical edge, and the 270
stream pins in 37.4 um take one M4 track in three. The partition routes M1 to
M6.


Power grid and IR drop
======================

The partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. M5 straps over the SRAMs reach the macros' M4 supply pins. The top's band
and edge strips have M1 and M2 rails and an M5 and M6 mesh, a VDD and VSS pair
of M5 straps (0.12 um, 0.072 um apart) every 5.4 um from 0.3 um inside the
core. The mesh stops at the partitions. Each strip row is 5.56 or 6.75 um
wide, so it holds one whole M5 pair, at 1.38 um in the west and 465.78 um in
the east, and every row's rails reach both nets. The top adds M7, M8 and M9
over the whole die, fed from bumps on a 50 um grid with VDD and VSS
alternating. M8 and M9 carry only power.

Static IR drop must stay within 3% of the rail at 1.25 times the larger of
full-rate demapping and all-macro MBIST. At the power as computed this is
3% / 1.25 = 2.4%, shared as 0.6% in the partition and 1.8% in the top, since
the drops of the two levels add. The partition's share is small because its
current travels only from the rails to its M6 pins, while the top carries the
current of all four partitions from the bumps.

Every macro is counted as accessed. The kit's Liberty gives each fakeram
2.82 mW when clocked at 1.0 GHz (1.345 pJ on each clock edge and 0.13 mW
leakage). 1.2 mW is added to each ``fakeram_256x128`` to reach the 4 mW assumed
for it, and nothing to the smaller macros, whose Liberty figure already exceeds
their assumed 2 mW. The macros then take 32 x 4 + 4 x 2.82 = 139 mW.

The drops below come from the run of the record *Closure*. They are
estimates, because the macros' power is what their typical-only Liberty and
the added 1.2 mW state.

=============================  ==========  ============  ==========
level and workload             power mW    VDD drop      limit
=============================  ==========  ============  ==========
partition, functional          34.8        0.34%         0.6%
partition, all-macro MBIST     36.1        0.50%         0.6%
top, functional                158.4       1.47%         1.8%
top, all-macro MBIST           164.0       1.52%         1.8%
=============================  ==========  ============  ==========

The top's power counts each partition at its own run's figure.


Port budgets
============

The top's port budgets count from the mean clock arrival at the registers.

===============================  =============  ===================================
top ports                        each way       note
===============================  =============  ===================================
``fft_*``                        400 ps         ``fft_ready`` included
``pilot_*``, ``data_*``          500 ps         ready inputs included
``apb_*``                        4.5 ns
``jtag_*``                       20 ns          ``jtag_tdo`` against the falling
                                                edge of ``tck``
``scan_in``, ``scan_out``        2 ns           ``shift`` only
``scan_en``, ``test_mode``       constant       case analysis in each mode
``rst_n``, ``presetn``,          asynchronous   reset synchronizers
``trst_n``
===============================  =============  ===================================

Partition ports are registered at the pin, so the partition needs only a short
part of the cycle and the top gets the rest. The partition keeps 200 ps from a
pin to its pin register and from its output register to a pin, and the top gets
1,000 - 30 - 200 = 770 ps. The ready inputs are the exception. Of the 470 ps
left after the 500 ps port delay and 30 ps uncertainty, the top's route from
the east edge to the far partitions (about 250 um) takes up to 150 ps, and the
partition keeps 320 ps for the FIFO pop and the output register load.

===========================================================  ================  ============
partition ports                                              port delay (max)  partition
===========================================================  ================  ============
``fft_valid``, ``fft_last``, ``fft_re``, ``cmd_*``,          770 ps            200 ps
``rst_n``, ``bist_run``
``fft_ready``, ``pilot_*`` and ``data_*`` outputs,           770 ps            200 ps
``cmd_credit``, ``half_full``, ``bist_done``, ``bist_fail``
``pilot_ready``, ``data_ready``                              650 ps            320 ps
``scan_in``, ``scan_out``                                    see below
``scan_en``, ``test_mode``                                   constant
===========================================================  ================  ============

In shift a partition's scan inputs take 5.55 ns, since they enter behind the
top's lockup latch, which opens at the falling edge, and its scan outputs take
2.5 ns, the top's 2 ns tester budget and its route. The minimum delays are 0.
Within the top's 770 ps the FFT inputs spend 400 ps
outside and up to 370 ps on the route. The streams spend 200 ps in the
partition, up to 150 ps on the route and 500 ps outside, 850 ps in all, which
leaves 120 ps. The command broadcast from the issue register to the four
partitions has the full 770 ps.


Sizes
=====

The planned sizes count instances as placed and routed, tap cells and fill
aside, because synthesis leaves out the buffers, the clock tree, the hold
buffers and the port buffers that layout adds. At depth 12 layout added about
6,400 cells to each partition and 8,300 to the top.

==========================  ==========  ========  ============  ==============
level                       planned     ceiling   synthesized   routed
==========================  ==========  ========  ============  ==============
partition (each)            19,400      44,000    12,982        19,352
top, own logic              24,500      30,000    16,273        24,531
whole design                102,000               68,201        101,939
==========================  ==========  ========  ============  ==============

The plan first put the partition at 22,000 and the top at 15,000 instances,
from an average of about 0.135 um2 a cell, and the sizes above replace those
figures with what synthesis and layout gave. The routed counts come from the
layouts of the run record *Closure*. The tap cells (3,404 in each partition
and 6,549 in the top) come on top. The ceilings, in the sign-off limits, stay
at twice the first plan. Synthesis settings alone move the count by about
half, and ``OUTPUT_FIFO_DEPTH`` moves it most. SLVT cells are held to at most
28% of the instances, and LVT is unrestricted.

From release 1.2 the top also holds spare cells (section Spare cells), which
are counted apart from the planned instances. The routed 1.2 top has 26,293
instances: 24,485 of its own logic and 1,808 spares (1,152 gates, 42 flops
and 614 tie cells, 161.7 um2 of cell area).
From release 1.5 the partition holds spare cells too (section Release 1.5).
The routed 1.5 partition has 19,347 instances of its own logic and 516
spares (336 gates, 12 flops and 168 tie cells, 45.8 um2 of cell area).


Memories
========

=====================  =====  ==================  ==============  ======================
macro                  count  place               size (um)       use
=====================  =====  ==================  ==============  ======================
``fakeram_256x128``    32     8 per partition     16.72 x 84.0    symbol buffer
``fakeram7_128x64``    2      top band            16.72 x 21.6    slot descriptors
``fakeram7_256x32``    2      top band            8.36 x 42.0     interval-list ring
=====================  =====  ==================  ==============  ======================

Each macro is instantiated only inside its wrapper, which holds the BIST
multiplexers and compare. The macros have pins on one vertical edge on M4. They
have typical timing views only, so their arcs are derated by 10% at all
corners and all figures that rest on them are estimates. The SRAM clock-to-output
is 218 ps typical.


Spare cells
===========

From release 1.2 the top's base holds spare cells, its reserve for changes
made in metal alone. Spares stand only in the top. A change inside a
partition needs a new base of the partition, whose 1.0 layout has none.
The Sizes section counts the spares apart from the planned instances.

Mix
---

The mix follows from the fixes that the top's control logic could need,
with the slot-stop change of release 1.1 as the worked case: 44 gates and 2
registers for 5 changed register inputs (run record *Slot stop ECO*). The
table counts the ECO's edit list by cell type, as the run record *Release
1.2 base* gives it.

==============  =========  =============  ============================================
cell (LVT)      slot stop  band cluster   reason
==============  =========  =============  ============================================
``INVx1``       7          4              half of the worked case in each cell type,
``AND2x2``      6          3              rounded up: every register reaches two
``AND3x1``      3          2              band clusters (below), and so the whole
``AND4x1``      2          1              worked case
``AND5x1``      4          2
``NOR2x1``      1          1
``OR4x1``       1          1
``AO21x1``      4          2
``AO32x1``      4          2
``AO332x1``     3          2
``AO221x1``     2          1
``AO33x2``      1          1
``OA21x2``      2          1
``OA332x1``     2          1
``OA22x2``      1          1
``OA211x2``     1          1
``BUFx2``       0          1              a wire that the change makes longer
``XOR2x1``      0          1              a count or compare, which the interval
                                          generators and the issuer hold
``SDFHx1``      2          1              a new register, half of the worked case's
                                          two
``TIELOx1``     (none)     13 and 1       one for every 8 gate inputs (101 in a
                                          cluster), and one for the flop's D
``TIEHIx1``     (none)     1              a constant one for a fix that needs it
==============  =========  =============  ============================================

A band cluster is 28 gates, a scan flop and 15 tie cells, 44 cells. The
worked case's two registers were scan flops with a synchronous reset and an
enable made of gates, as every register of the top's own logic is, so a new
register takes a spare flop and a few of the AND-OR gates above. Gates and
flops are LVT, as the top's own logic is first mapped.

A strip cluster holds what a change at a port would need: two ``INVx1``, two
``BUFx2`` and one each of ``NAND2x1``, ``NOR2x1``, ``AND2x2`` and ``OR2x2``,
with two tie-low cells and one tie-high cell, 11 cells.

The top's registers clock from ``clk``, ``pclk`` (the APB bridge) and
``tck`` (the TAP). The band's flops are on ``clk``, the clock of the worked
case. Two more spare flops stand on ``pclk``, for a fix in the APB bridge,
each at the middle of one half (west and east) of the registers that
``pclk`` clocks. A fix on a ``tck`` register, or
one that needs an asynchronous reset (the synchronizers of the three resets
and of the APB bridge's core-ready flag hold 8 such registers and the TAP
10, all ``DFFASRHQNx1``), needs a new base, since the kit
has no scan flop with a reset and the spares give no ``tck`` flop.

Distance rule
-------------

The rule assumes that a fix through spares puts up to two gate levels of x1
cells into a path, with the wire from the logic to the cluster and back; a
deeper fix takes more slack and may need a repair. At the slow corner an
x1 gate takes about 5.1 ps a fF, and the platform's estimate of a signal
wire is 0.173 fF and 32 ohm a micron, so L um of wire costs about
0.88 L + 0.0028 L^2 ps. On the 1.1 layout the tenth percentile of setup
slack at the top's register inputs is 110 ps at the slow corner (106 ps in
the control logic alone, ``u_control``), and two x1 gates take about 60 ps
of it, which leaves 50 ps, or about 50 um of wire there and back. Every
register of the top's own logic therefore has spare cells within 25 um
(Manhattan, from the register's centre to each spare cell's centre), and a
fix on nine registers in ten needs no repair. In the control logic alone the
tenth percentile leaves about 46 um of wire, so a fix there at the rule's
full reach can need up to 5 ps of repair.

The plan is made on the registers as global placement leaves them, at
21 um: 2 um under the rule for legalization and the repairs, which moved a
register 0.65 um past a plan made at the rule itself, and 2 um for the
cluster's own size, since each cell is counted from its own centre. A
cluster's cells are set down in adjacent rows within about 2.5 um of its
point, and detailed placement spreads them further where the rows are full,
so the final layout is judged by each cell's own distance.

Placement
---------

The clusters stand on two lattices of diamonds of the plan's radius D over
the band's rows. A lattice has points on the band's middle line and, halfway
between them, points on its lowest and highest rows longer than 20 um (the
short rows beside the memories hold too little for a cluster). With those
rows h from the middle, points 2 (2D - h) apart leave no place in the band
further than D from one. The band's long rows lie 46.17 um apart, so at
D = 21 um the points stand 37.83 um apart. The second lattice lies half a
pitch along the first, so that every register has a cluster of each
lattice, and so two clusters, within the plan's distance. A lattice point
is kept where it reaches a register; one inside a memory moves to the
nearest row, and the registers that it then no longer reaches get points of
their own in that lattice. The first lattice's offset from the die's centre
is the whole micron that leaves fewest registers to such points.

On the 1.2 layout that gives 40 band clusters (19 and 21) for the 3,886
registers of the top, which lie 100 to 300 um from the west edge, where
the band holds the control logic. The clusters follow the registers, so
they stand densest there, and the band's ends, which hold port buffers and
few registers, get few.

The strips hold four clusters: on the west side at 121 and 187 um above the
die's foot, between the partitions' FFT pin groups (89 to 92, 150 to 158 and
215 to 219 um), and on the east side at 70 and 235 um, beyond the ends of
the stream pins (89 to 219 um). The strip rows beside those pins stay free
for the port buffers and their hold repair. The channel between the
partitions keeps no rows and holds no spare.

Connection
----------

Every input of a spare gate is tied to a tie-low cell of its own cluster,
eight inputs to a tie cell, never straight to a rail, and its output is left
open. The gates, their tie cells and the tie nets are marked do-not-touch,
so that no repair resizes, moves or removes them. A spare flop is a plain
scan flop (the kit has none with a reset, and the top's registers reset
through logic, which the gates above provide). Its D is tied low through a
tie cell of its own, so that a fix can take the flop without cutting a gate's
tie. Its clock is the core clock (or ``pclk``) and its scan enable the top's.
The flops are created after global placement and before the scan chains are
stitched and the clock tree is built, and are held from neither, so each
joins a chain in placement order and is a sink of the tree at its usual
depth. The 32 chains stay within 5% of each other.

Every spare instance and net begins with ``spare_``, then the cluster
(``c00`` to ``c39`` in the band, ``s0`` to ``s3`` in the strips, ``p0`` for
the ``pclk`` flops) and a name of the form cell and number, such as
``spare_c00_inv_0`` or ``spare_c12_flop_0``, so that a later change and any
sign-off setting can name them. A spare flop's output net becomes a chain
net when the chains are stitched, and begins with ``scan_from_spare_``.

Use in a metal-only change
--------------------------

A change through the spares adds, removes, moves and resizes no cell, so
only metal and via masks change. It is made on the routed database in these
steps, which release 1.3 was the first to take (section Release 1.3):

1. The patched sources are synthesized with the 1.0 script, and every
   register input, macro and partition input and output port of the new
   netlist is compared with the routed netlist's, as in release 1.1. The
   ``spare_`` cells, which the new netlist lacks, are left out, and so are
   the inputs that the layout alone changed (the scan stitching).
2. Each changed input is mended by replacing one net of the routed netlist,
   at all of its loads or at that input alone, by a net of the new one.
   Replacements are found by simulation on random values and taken only
   once the solver proves every endpoint that they reach equal to the new
   netlist's, since a condition that random values seldom meet (an access
   to one register address) can hide a difference. The one that mends most
   inputs with the fewest gates is taken first.
3. The logic of each replacement is collapsed to a function of nets that
   the routed netlist already carries, with up to six such inputs, and
   mapped onto the cell types of the clusters in reach: an AND-OR cell from
   the function's cover, an OR-AND cell from its complement's, an inverter
   where a signal is needed the other way and no net carries it. Logic that
   is too wide is mapped gate by gate. Each cell takes the nearest free
   spare of its type within the distance rule of every register that it
   serves. A new register takes the nearest spare flop on its clock, keeps
   its place on its chain, and the chains and the scan-chain definition do
   not change.
4. Every spare input is tied low, which holds an AND term at 0. An unused
   input of a used AND term therefore joins one of the term's signals (or
   the cluster's tie-high cell), and only an unused input of an OR term, or
   of an unused AND term, stays on the tie-low net. The database refuses to
   cut a pin of a do-not-touch cell or net (ODB-0370, ODB-0372), so the
   taken spare's and its tie net's marks are cleared, the pins cut and
   connected, and the tie net marked again with the tie cell. A spare
   flop's own tie cell is cut the same way. Gates that the change leaves
   without loads stay placed, with their inputs connected, and are listed.
5. Before any routing, the edited netlist is compared with the new one by
   the solver, with the taken spare flop standing for the new register, so
   that a wrong constant or connection stops the change.
6. A net whose pins change is routed again whole. The changed nets are
   routed on M2 to M5 in a session read from the edited DEF, in which every
   other net is made special, with its shapes as special wires, so that
   the router keeps them. Their wiring is then spliced into the edited DEF,
   and the database is read back from it, with its do-not-touch marks.
7. The result is extracted as sign-off extracts it and timed in every mode
   at both corners, since a taken flop's output is a chain net that gains
   loads. The stage stops on a negative slack. A repair may then use a
   spare buffer or wiring alone, and one that would need a new cell is a
   failure of the plan, to be recorded with its path.
8. The flow's final report writes the netlist, extraction and DEF, the GDS
   is written with the partitions merged, and a layer-by-layer comparison
   with the start's GDS lists the masks that changed.

The spare report then checks each taken spare against the connections that
the change recorded, and the free ones on their ties, and gives what is
left in reach of each register as a figure, since a change that takes a
cluster's last spare of a type leaves some registers short of the worked
case.


Release 1.1
===========

Release 1.1 adds the slot stop to the released top as an engineering change
order (ECO). The 1.0 RTL, constraints and layout scripts are kept, so make
still builds the 1.0 databases and views. The RTL change is a patch
(``eco/slot_stop_rtl.patch``) that make applies to a copy of the sources,
with the testbench patch, and the testbench, coverage and mutants run on that
copy. The partition does not change, and its 1.0 sign-off stands.

The change is made on the routed 1.0 top in these steps:

1. The patched copy is synthesized with the 1.0 script.
2. Every register, latch, macro and partition input and every output port of
   the new netlist is compared with its counterpart in the routed netlist,
   matched by register and instance name. Nets are first proved equal from
   the sources up by an SMT solver, and an input counts as changed only if
   the solver shows a difference. Inputs that already differ between the
   routed netlist and the 1.0 netlist that it was built from (the scan
   stitching) are left alone.
3. For each changed input, the new logic is copied gate by gate down to nets
   that the routed netlist already carries, and the input is reconnected.
   New registers become scan flops on the clock leaf and scan chain of a
   register of their module. Gates of the routed netlist left without loads
   are removed.
4. Fillers are removed and the new cells are placed beside what they
   connect to. Every other cell is locked while the placer legalizes them in
   free sites, so no cell of the start moves.
5. The changed nets are routed incrementally, and the fillers are placed
   again.
6. The design is timed with one extraction read at both corners, as sign-off
   reads it, and repaired only where the change has cost slack (no margin).
7. The flow's final report writes the netlist, extraction and DEF, and the
   GDS is written with the partitions merged.

The change comes out as follows on the trial run (the figures of the run
record *Slot stop ECO* supersede them):

=========================  ======  ==================================================
figure                     trial   bound in the sign-off goals, and its reason
=========================  ======  ==================================================
changed register inputs    5       ``ENABLE``, the merge state bit 0 and read data
                                   bits 1, 3 and 4
new registers              2       ``SLOT_STOP`` and the stop-complete flag
``cells_added``            46      46 to 60: the patch's 44 gates and 2 registers,
                                   and two hold buffers at most on each of the
                                   7 new or changed register inputs
``cells_removed``          21      at most 25: the 19 gates and 2 slew buffers
                                   of the replaced logic, with 4 for a repair
                                   that replaces a buffer of the old logic
``cells_resized``          0       at most 10, for a repair of the new paths
``nets_rerouted``          182     at most 240: the trial's incremental route
                                   with a third more for repair buffers
=========================  ======  ==================================================

The ECO's sign-off configuration includes the same locked limits and a
``[frozen]`` table whose start is the routed 1.0 database. It keeps the pins,
their order, the outline, the placement and the clock tree. The exceptions
are the 21 removed cells and the two new registers, which are new sinks of
the core clock tree.



Release 1.2
===========

Release 1.2 is the next base of the top: the 1.1 function (the 1.0 sources
with the slot-stop patch) laid out afresh, with the spare cells of section
Spare cells designed into its floorplan. It builds in its own folder from
the netlist of the patched sources, with its own settings and its own
sign-off configuration. The 1.0 and 1.1 sources, scripts and settings are
unchanged, and make still builds them. The partition is not changed, and its
1.0 base and sign-off stand.

The base keeps the 1.0 top's pins, their order and the outline, so that the
partitions' and the chip's views of the top stay as they were. Its sign-off
configuration freezes these three against the 1.0 top's routed DEF.
Floorplan, power grid, macro places, port buffers, scan stitching, clock
trunk and repair are those of the 1.0 top. The spares are created after
global placement, ahead of the port buffers, the scan chains and the clock
tree.

The 1.0 top repaired hold only on estimated wires, before routing, and its
hold at the fast corner was +1.6 ps in sign-off, on ``fft_re`` into
``u_antenna2``. In 1.2 hold is repaired again after routing, on the view
that sign-off times: the routed layout is extracted by the extractor that
sign-off uses, timed in the functional mode at both corners with the
partitions' views and the output budgets restated, and every endpoint under
a 5 ps margin is repaired with hold buffers and routed incrementally. The
repaired layout is extracted and timed again for the record, as the ECO
stage of release 1.1 does.


Release 1.3
===========

Release 1.3 adds the ``NUM_RB`` write guard (*Kushiro-REDM interface*,
section APB registers) to the routed 1.2 top, through its spare cells and
in metal alone. The RTL change is a patch (``eco/num_rb_guard_rtl.patch``)
on the 1.1 sources. Make applies it after the slot-stop patch to a source
copy of its own and synthesizes that copy in a folder of its own, so the
1.1 copy and its netlist, which feed the 1.1 ECO and the 1.2 top, stay as
they are and the 1.2 top still rebuilds to its checksum. The testbench
patch follows the 1.3 interface. The reference model covers the datapath
alone, not the registers, so the guard leaves it unchanged. The partition
does not change, and its 1.0 sign-off stands.

The change is made in the steps of section Spare cells, use in a
metal-only change, and comes out as follows (run record *NUM_RB guard
ECO*):

===============================  ======  =========================================
figure                           1.3     reason
===============================  ======  =========================================
changed register inputs          11      the nine ``NUM_RB`` bits, the access's
                                         error bit and read data bit 5
new registers                    1       the refused flag, on the spare flop
                                         ``spare_c18_flop_0``
spares taken                     15      14 gates and the flop, in clusters
                                         ``c15``, ``c18`` and ``c21``
gates left without loads         7       the logic that the replaced nets drove
nets routed again                54      14 new nets of the taken spares'
                                         outputs, 26 nets that gained or lost a
                                         load (the flop's chain net among them)
                                         and 14 tie nets that lost an input
masks changed                    8       M2 to M5 and V1 to V4
===============================  ======  =========================================

The nine ``NUM_RB`` bits share one write strobe, so a single replacement of
that strobe by the strobe gated with ``ENABLE`` (an ``OR4x1`` and two
inverters) mends all nine. The farthest taken spare stands 9.5 um from a
register that it serves, well inside the rule of 25 um.

The 1.3 sign-off configuration, ``redm_top-1.3``, includes the locked top
limits. Its ``[frozen]`` table starts from the 1.2 top's routed DEF and
keeps the base layers (the same cells in the same places, fill included),
the pins, their order, the outline, the clock tree, and the layers V5 to M9.
Its goals allow no cell added, removed, moved or resized, and at most 54
nets routed again, the change's nets as the trial run routed them. A repair
through a spare buffer would add two nets and a new bound. The frozen check
reads each new ``VIA12`` as a change on M1, although the M1 mask itself does
not change, so M1 is not among the kept layers. The change's wiring takes no
layer above M5, so the supply layers M8 and M9 and every mask above M5 stay
as they were.

The testbench's runs merge cases, so that the design's bench holds the
twelve 1.0 cases, the four slot-stop cases and the two guard cases
(``num_rb_guard`` and ``num_rb_stop``) within ten runs. Every case of a
merged run starts from all three resets, with its own case data and its own
share of the watchdog, since the cases count from a reset and the guard
refuses the next case's first ``NUM_RB`` write after a case that leaves
``ENABLE`` at 1. ``workload`` and ``mbist_pass`` stay runs of their own. The
release's draw of mutants over the whole RTL seldom reaches the change's
few expressions, so the configuration plants seven faults there (the refuse
term, the load enable of ``NUM_RB``, the error term, the flag's set, clear
and reset, and the read of ``STATUS`` bit 5), each of which the bench must
catch.

After the change, the free spares leave every register of the top at least
the worked case in reach (section Distance rule) but for ``OA332x1``, of
which 15 registers near clusters ``c18`` and ``c21`` have one in reach in
place of two. All are registers of the APB bridge (``u_apb_bridge``):
``hold_addr`` bits 5 and 8, ``hold_wdata`` bits 10 and 11, ``prdata`` bits
1, 4, 5, 7, 11, 17 and 24, and ``response_rdata`` bits 4, 7, 11 and 24. A
fix there that needs two such cells maps the second onto another type or
reaches one cluster further.


Speed grade 1.1 GHz
===================

Release 1.4 adds a faster speed grade of the same block, laid out afresh at
both levels for a core clock of 1.1 GHz (period 909 ps), as a drop-in for the
1.3 top in the modem's floorplan. Its function is that of the current
1.0 GHz release, cycle for cycle. The 1.0 GHz releases stay as they are and
rebuild to their checksums. The grade's sources are the current
release's copy (the 1.0 sources with the patches of releases 1.1, 1.3, 1.6
and 1.7) in a folder of its own. The grade needed no RTL change, so it has
no patch of its own and no register stage was added anywhere. Its
constraints, flow settings and every script that it changes are copies in
folders of their own (``constraints/redm_antenna_1100``,
``constraints/redm_top_1100``, ``flow/redm_antenna_1100``,
``flow/redm_top_1100``, ``flow/scripts_1100``), with build folders of their
own, so no file that the 1.0 to 1.3 builds read is changed.

What changes with the clock
---------------------------

Every target of this specification holds at the grade with ``clk`` at 1.1
GHz wherever it ran at 1.0 GHz: in ``func``, ``capture``, ``mbist`` and
``jtag``, and in the project's MBIST and reset simulations. Scan shift
stays at 100 MHz, ``pclk`` at 100 MHz and ``tck`` at 25 MHz. The locked
testbench times every beat to the cycle, so symbol readout (964 cycles) and
issue-to-first-RE latency (7 cycles) are those of the 1.0 GHz product.

=========================================  ================  ==================
item                                       1.0 GHz           1.1 GHz
=========================================  ================  ==================
``clk`` period, less 30 ps uncertainty     970 ps            879 ps
bound on a clock crossing (faster clock)   1,000 ps          909 ps
bound on the core reset                    1,000 ps          909 ps
core reset to the partition pins (layout)  780 ps            689 ps
fakeram_256x128, accessed                  4.0 mW            4.4 mW
smaller macros, accessed                   2.0 mW            2.2 mW
Liberty power of a clocked fakeram         2.82 mW           3.10 mW
=========================================  ================  ==================

The top's port budgets stay in ps (400 ps on the FFT ports, 500 ps on the
streams, 4.5 ns on APB, 20 ns on JTAG, 2 ns on the scan ports in shift).
They stand for the neighbours' own delay and the wire between, which a
faster clock does not shorten, so all that the cycle loses comes out of
the top's route and the partition. Clock insertion (600 ps), skew (100 ps),
the SLVT share (28%), the partition's starting utilization (52%), the
channel (12 um), the routing layers, the outline and the top's pins, their
order and the IR-drop limits do not change.

Port budgets
------------

A registered partition pin keeps 200 ps, as at 1.0 GHz, and the top gets
909 - 30 - 200 = 679 ps (770 ps at 1.0 GHz). Of that, the FFT inputs spend
400 ps outside and up to 279 ps on the route, and the streams 500 ps
outside and up to 179 ps on the route.

A stream's ready input keeps 909 - 30 - 500 = 379 ps after the port budget
and the uncertainty. The 1.0 split, 150 ps of route across the band and 320
ps in the partition, is 91 ps over it. The split was derived again from flat
timing of the grade's layouts. The west partitions' 540 stream nets cross
the band to the east edge, about 250 um. Left to the repairs they became
chains of up to eight buffers that took 164 to 207 ps, and the ready inputs
missed flat setup by 13.8 ps (run record *Speed grade 1.1 GHz*). Each now
has a fixed chain of three ``BUFx12f`` repeaters, evenly spaced along the
band in the half beside its partition and kept from the later repairs,
which takes 130 ps from the port to the partition pin. The partition keeps
the remaining 249 ps, so its ready inputs have an input delay of 909 - 30 -
249 = 630 ps.

==========================================================  ==========  =========
partition ports                                             port delay  partition
==========================================================  ==========  =========
``fft_*``, ``cmd_*``, ``rst_n``, ``bist_run`` inputs          679 ps      200 ps
``fft_ready``, stream outputs, ``cmd_credit``,              679 ps      200 ps
``half_full``, ``bist_done``, ``bist_fail``
``pilot_ready``, ``data_ready``                             630 ps      249 ps
``scan_in``, ``scan_out`` (shift)                           5.55 ns,    as 1.0
                                                            2.5 ns
==========================================================  ==========  =========

Layout
------

The partition keeps the 1.0 floorplan, grid, macro places, pin sides and
clock scripts, laid out from the grade's netlist with the grade's
constraints. Its pins stand where the pin placer puts them, which may
differ from 1.0.

The top keeps the 1.0 floorplan and the 1.2 spare clusters. Its ports take
exactly the layers and shapes of the 1.3 top's routed DEF, so that they no
longer face the grade partition's pins to the micron, and a side-edge net
may jog in its strip. The repeaters of the west partitions' streams are
added after the port buffers and scan chains, ahead of the placement
repair. Keeping those nets on M6 and M7 alone was tried first and left
41,279 routing violations in the pin fields beside the channel.

The ready inputs' budget counts from the mean clock arrival over every
register of both levels, and the data FIFO registers that capture them are
clocked about 52 ps before it at the slow corner, which the top's timing on
the partition's views does not see. After the hold repair after routing, an
ECO of the routed top therefore takes time out of the ready inputs' routes
to the partition pins, in two steps, each on the extraction of the layout
before it. First, on each west ready input whose first repeater was
legalized more than 10 um from the midpoint of its two hops, the repeater
moves to that midpoint and the port buffer that drives the hop becomes a
``BUFx12f`` as well. Then, on the east ready inputs, each hold buffer and
the port buffer are swapped for the faster cell that keeps 10 ps of hold
slack at the fast corner on the top's timing, as long as a swap gains
setup. Only the changed cells move and only their nets are routed again.

Power and IR drop
-----------------

The macros' figures scale with the clock: 4.4 mW for each accessed
``fakeram_256x128`` (1.32 mW added to the Liberty's 3.10 mW) and 2.2 mW
for each smaller macro, whose Liberty figure already exceeds it. The top's
MBIST IR configuration counts each partition at the grade partition's own
MBIST figure.

=============================  ==========  ============  ==========
level and workload             power mW    VDD drop      limit
=============================  ==========  ============  ==========
partition, functional          38.1        0.38%         0.6%
partition, all-macro MBIST     39.3        0.40%         0.6%
top, functional                173.5       1.60%         1.8%
top, all-macro MBIST           178.9       1.66%         1.8%
=============================  ==========  ============  ==========

Spare cells
-----------

The grade's top holds the spare clusters of release 1.2, placed by the same
plan at 21 um for a rule of 25 um: 39 band clusters, 4 strip clusters and
the ``pclk`` flops, 1,764 spares in all. The rule of section Distance rule
spent the tenth percentile of register slack at 1.0 GHz (110 ps) on two x1
gates and 50 um of wire there and back. On the grade's final layout the
tenth percentile of setup slack at the top's register inputs, each register
taken at its worst over the five modes at the slow corner, is 83.0 ps (82.5
ps in ``u_control``). Two gates leave 23 ps of it, which pays for a cluster
12.1 um away under the same wire model, so the rule derived from the grade's
slack is 12 um. The clusters stand 9.2 um from a register at the median and
20.7 um at the worst, and the spare report of the grade top gives the reach
as figures: a two-gate fix through the nearest band cluster fits in the
register's own slack for 91.5% of the 3,876 timed registers, and a one-gate
fix for 98.9%.

A metal-only fix on the grade can therefore take up to two gate levels on
nine registers in ten, and one gate level on all but about 40. Clusters
within 12 um of every register would need about four times the clusters of
the 1.2 plan, more than the band's free rows hold. A fix on a register
beyond that reach must be mapped onto fewer gate levels (an AND-OR spare in
place of two gates), or needs resizing or restructuring that a metal-only
change cannot make, and so a new base.

Sign-off
--------

The configurations are ``redm_antenna_1100`` and ``redm_top_1100``, with
their ``-mbist`` variants, each with a design description of its own at 909
ps and the grade's locked limits. The top's ``[[macro]]`` takes the grade
partition's views. Its ``[frozen]`` table starts from the 1.3 top's routed
DEF, rebuilt to its checksum, and keeps the pins, their order and the
outline. The grade's bench is the 1.3 bench unchanged, whose ten runs apply
0.91 ns. Two planted faults, a register stage on ``data_ready`` and one on
``cmd_valid``, stand for the stage that the grade must not add on a port
path, and each must fail the bench.

Release 1.5
===========

Release 1.5 is the next base of the 1.0 GHz partition. The partition is laid
out afresh from its unchanged RTL with spare cells, and drops in under the
1.3 top, whose own layout does not change. The 1.1 GHz grade stays release
1.4. Its partition can take the same spares in a later base, so the
partition's spare scripts read every setting from the flow's variables.

The partition's settings and every script that it changes are copies or new
files (``flow/redm_antenna_1_5``, ``flow/scripts_1_5``,
``scripts/partition_spare_plan.py``, ``scripts/partition_spare_mix.py``),
with build folders of their own. The top's spare tooling, which feeds the
1.2 and 1.1 GHz tops, is not changed. Every layout of releases 1.0 to 1.4
rebuilds to its checksum.

Partition base
--------------

The floorplan, macro places, power grid, clock plan and constraints are the
1.0 partition's. Every pin, the 16 scan pins included, takes the layer,
shape and place that it has in the 1.0 partition's routed DEF, and the
floorplan stops on any pin that comes out otherwise. The chains are stitched
by place as in 1.0, each strip toward its fixed ``scan_in`` and ``scan_out``
pins, and the eight chains stay within one flop of each other. The abstract
must equal the 1.0 partition's, since the 1.3 top's wiring was made on it. A
project check compares the two LEF files, statement by statement, and fails
on any difference.

The spares are added after global placement, so the floorplan and its
starting utilization of 52% are the 1.0 partition's. The clock tree takes
the spare flops as sinks.

Spare cells of the partition
----------------------------

The partition's spares follow the top's method (section Spare cells),
derived again for the partition's logic and floorplan.

Mix
~~~

The mix follows the partition's synthesized control logic: the fan-in cones
of the registers of the write control (``u_write_assembler``), the command
input, the burst sequencer and both packers, back to a register, a macro or
a port. These 899 registers hold 1,289 combinational cells, counted by type
by ``make spare-mix-1-5``. A cluster takes 26 gates over the 14 types of at
least 1% of that logic, one of each and the rest in proportion, with a
buffer and an XOR added, which makes 28 gates (the top's band cluster) and
one scan flop.

==============  ==========  =======  ============================================
cell (LVT)      control     cluster  reason
==============  ==========  =======  ============================================
``INVx1``       343         7        polarity of a condition or an enable
``AO32x1``      235         5        the mux and hold terms of a register's next
                                     state, and a datapath bit's select
``OA332x1``     160         3        wide enable and stall conditions
``AND2x2``      100         1        one each: the rest of the control logic's
``OAI21x1``     64          1        types, from a qualifier (``AND3x1``,
``OA211x2``     55          1        ``NOR2x1``) to the complex AND-OR terms of
``OA22x2``      50          1        a state update
``NOR2x1``      43          1
``AND3x1``      32          1
``OAI22x1``     32          1
``OA222x2``     30          1
``OR2x2``       21          1
``AO21x1``      19          1
``OA21x2``      16          1
``XOR2x2``      7           1        a count or compare, or a datapath bit
``BUFx2``       0           1        a wire that the change makes longer
``SDFHx1``      (flops)     1        a new register, with an enable of gates
``TIELOx1``     (none)      13       one for every 8 gate inputs, and one for
                                     the flop's D
``TIEHIx1``     (none)      1        a constant one for a fix that needs it
==============  ==========  =======  ============================================

A cluster is 28 gates, a scan flop and 14 tie cells, 43 cells. Every
register has two clusters in reach (below), so a fix of up to 56 gates of
this mix and two registers needs no new cell. A plausible control fix, such
as a changed stall or end-of-burst condition in a packer, adds a term to an
enable and a state register's next state, which these types map. A datapath
fix of a few bits needs per bit a select (``AO32x1`` with an inverter) and
often an XOR, so a 4-bit change takes about 4 ``AO32x1``, 4 ``XOR2x2`` and
an inverter. The two clusters in reach hold the first but only two XORs, so
a wider datapath fix maps XORs onto AND-OR cells or needs a new base.

Distance rule
~~~~~~~~~~~~~

The rule takes the top's assumptions: up to two gate levels of x1 cells,
about 60 ps at the slow corner, and the wire to the cluster and back at
0.88 L + 0.0028 L^2 ps for L um. On the 1.0 layout the tenth percentile of
setup slack at the partition's register inputs, each register at its worst
over the four modes at the slow corner, is 342 ps. The FIFOs and the bank
read logic dominate it. The two gates leave 282 ps, or 197 um there and
back, so every register must have the mix within 98 um (Manhattan, centre
to centre). The plan places at 94 um, 4 um within the rule as the top's
plan does.

The control registers have far less slack. Their tenth percentile is 46.5
ps on the 1.5 layout (23.4 ps in the write control and 35.7 ps in the
command input, whose pin registers keep only the port budget's 200 ps), so
a fix through spares on most of them needs a repair or a new base, however
near the spares stand.

Placement
~~~~~~~~~

The clusters stand on two lattices of diamonds of the plan's distance D over
the whole core, at (x0 + i D, y0 + j D), the first lattice where i + j is
even and the second where it is odd. Each lattice leaves no place further
than D from one of its points, so every register has two clusters within D.
A point moves to the nearest row of at least 8 um (the rows are cut around
the macros), 2 um inside its ends, and outside the pin fields. A pin field
reaches 12 um into the core from each pin and 5 um along the edge beyond
it, since the 1.0 partition's port buffers stand within 10 um of their pins
(all but 14 of 394 pin loads). A point that reaches a register is kept, and
then slides toward the mean of the registers it reaches, as far as it still
reaches all of them, so that a lattice point in an empty corner stands
nearer the logic. The offset (x0, y0) is taken on a grid of D/8, fewest
points first and then the least sum of distances from the registers.

On the 1.5 layout that gives 12 clusters (6 in each lattice): eight in the
strip toward the band and four in the channels between the macro pairs.
Spares are created after global placement, like the top's, and every
cluster stands within 0.5 um of its point after placement.

Connection and names
~~~~~~~~~~~~~~~~~~~~

The connection follows section Spare cells. Every gate input is tied to a
tie-low cell of its own cluster, eight to a tie cell, outputs are left open,
and gates, tie cells and tie nets are do-not-touch. A spare flop is a plain
scan flop on ``clk``, its D on a tie cell of its own, free for the clock tree
and the chain stitching. Names begin with ``spare_``, then the cluster
(``a00`` to ``a11``, apart from the top's ``c``, ``s`` and ``p`` clusters), as
in ``spare_a03_ao32_2`` or ``spare_a07_flop_0``. A spare flop's output net
becomes a chain net and begins with ``scan_from_spare_``.

Reach and size
~~~~~~~~~~~~~~

The spare report of the routed partition (``make spares-1-5``) gives these
figures.

=======================================================  ==============
figure                                                   1.5 partition
=======================================================  ==============
spare cells (gates, flops, tie cells)                    516 (336, 12, 168)
share of the partition's instances, macros counted       2.60%
share of its standard-cell area, fill and taps aside     1.39% (45.8 um2)
registers with the mix of two clusters within 98 um      100% of 5,021
worst distance from a register to its nearest cluster    63.5 um
registers where a two-gate fix fits its own slack        97.3%
registers where a one-gate fix fits its own slack        97.5%
the same for the 899 control registers                   89.8% and 89.8%
=======================================================  ==============

Boundary with the frozen top
----------------------------

The top is not laid out again, so the partition must present the 1.0
partition's boundary to it. The port budgets alone do not ensure that, since
they set no minimum delay, the top's registers lead the partitions' by 40
ps on purpose, and the top's hold cells were sized on the 1.0 arcs. The
contract is therefore the 1.0 partition's Liberty arcs, per port and
corner. Each port's change is bounded by the 1.3 top's slack at the
endpoints that the port reaches: hold at the fast corner, read with the 1.0
views, and setup from flat timing of the 1.3 layouts at the slow corner.
The comparison runs right after the partition's route, before its
sign-off, and fails on any port beyond its bound (``make arcs-1-5``).

The top
-------

The 1.5 top's DEF and database are a copy of the 1.3 top's, held to the 1.3
DEF's checksum. Its GDS is a new merge of that layout with the 1.5
partition's GDS, in a folder of its own. A project check compares the
merged partition cell with the 1.5 partition's GDS, shape for shape, and
every mask outside the four partition outlines with the 1.3 top's GDS
(``make merge-check-top-1-5``). The hand-off ships this GDS.

The top's scan chains are the 1.3 top's segments with the longer partition
chains, 749 to 751 flops.

Sign-off
--------

The configurations are ``redm_antenna-1.5`` and ``redm_top-1.5``, with their
``-mbist`` variants, on the locked limits of both levels. The partition's
``[frozen]`` table starts from the 1.0 partition's routed DEF and keeps its
pins, their order and its outline. The top's ``[[macro]]`` takes the 1.5
partition's LEF, GDS and Liberty at each corner. Its ``[frozen]`` table
starts from the 1.3 top's routed DEF and keeps netlist, placement, base
layers, pins, pin order, outline and clock tree, with every routing and via
layer, and its goals allow no cell added, removed, resized or moved and no
net rerouted. The top's MBIST IR configuration counts each partition at the
1.5 partition's own MBIST power. The RTL is unchanged, so the release runs
plant no new fault.
