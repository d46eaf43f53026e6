======================
Kushiro-REDM interface
======================

This document gives what is seen at the ports and registers of ``redm_top`` and
``redm_antenna``. The design itself is described in *Kushiro-REDM
specification*.

A transfer on a valid/ready pair happens when both are high at a rising edge of
``clk``. A transfer "in cycle t" is one sampled at the edge that ends cycle t.
Buses are little-endian, and antenna a (0 to 3) is served by ``u_antennaA``.


Ports of redm_top
=================

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 56

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (100 MHz in shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, up to 100 MHz with no lower limit (100 MHz with the
       edges of ``clk`` in shift). Its period may vary, but none may be
       shorter than 10 ns.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``tck``
     - in
     - 1
     -
     - JTAG clock, 25 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - JTAG reset, active low, clears the TAP without a ``tck`` edge
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 32
     - ``clk``
     - bit i is the input of chain i
   * - ``scan_out``
     - out
     - 32
     - ``clk``
     - bit i is the output of chain i
   * - ``fft_valid``
     - in
     - 4
     - ``clk``
     - bit a for antenna a
   * - ``fft_ready``
     - out
     - 4
     - ``clk``
     - bit a for antenna a
   * - ``fft_re``
     - in
     - 128
     - ``clk``
     - antenna a in bits [32a+31:32a]
   * - ``fft_last``
     - in
     - 4
     - ``clk``
     - last RE of a symbol, bit a for antenna a
   * - ``pilot_valid``
     - out
     - 4
     - ``clk``
     - bit a for antenna a
   * - ``pilot_ready``
     - in
     - 4
     - ``clk``
     - bit a for antenna a
   * - ``pilot_re``
     - out
     - 512
     - ``clk``
     - antenna a in bits [128a+127:128a]
   * - ``pilot_keep``
     - out
     - 16
     - ``clk``
     - antenna a in bits [4a+3:4a]
   * - ``pilot_last``
     - out
     - 4
     - ``clk``
     - bit a for antenna a
   * - ``data_valid``, ``data_ready``, ``data_re``, ``data_keep``,
       ``data_last``
     -
     -
     - ``clk``
     - as the ``pilot_*`` ports
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     -
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     -
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     -
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     -
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - ``tck``
     - sampled on the rising edge
   * - ``jtag_tdo``
     - out
     - 1
     - ``tck``
     - changes on the falling edge

The ``fft_*``, ``pilot_*`` and ``data_*`` ports of the top connect straight to
the partitions' pins, with no register in the top. Before scan insertion,
``scan_in[i]`` feeds ``scan_in[i mod 8]`` of partition i/8, and
``scan_out[i]`` is ``scan_out[i mod 8]`` of partition i/8.


Ports of redm_antenna
=====================

The partition's ports are registered next to the pin unless the table says
otherwise. Outputs come from registers.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top, active low, synchronous. Used
       raw when ``test_mode`` is 1.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - not registered
   * - ``scan_in``
     - in
     - 8
     - chain inputs, unused before scan insertion
   * - ``scan_out``
     - out
     - 8
     - chain outputs, 0 before scan insertion
   * - ``fft_valid``, ``fft_last``
     - in
     - 1
     -
   * - ``fft_re``
     - in
     - 32
     - RE word
   * - ``fft_ready``
     - out
     - 1
     -
   * - ``pilot_valid``, ``pilot_last``
     - out
     - 1
     -
   * - ``pilot_re``
     - out
     - 128
     - four lanes of one RE each
   * - ``pilot_keep``
     - out
     - 4
     - bit i set if lane i holds an RE
   * - ``pilot_ready``
     - in
     - 1
     - not registered, drives the FIFO pop and the output register load
   * - ``data_valid``, ``data_ready``, ``data_re``, ``data_keep``,
       ``data_last``
     -
     -
     - as the ``pilot_*`` ports
   * - ``cmd_valid``
     - in
     - 1
     - one cycle per command
   * - ``cmd_eos``
     - in
     - 1
     - 1 for an end-of-symbol command
   * - ``cmd_half``
     - in
     - 1
     - buffer half to read, or to release
   * - ``cmd_first``
     - in
     - 12
     - first RE index (0 to 4095)
   * - ``cmd_length``
     - in
     - 13
     - length in REs (1 to 4096)
   * - ``cmd_class``
     - in
     - 2
     - 0 all data, 1 all pilot, 2 masked, 3 as 2
   * - ``cmd_phase``
     - in
     - 4
     - position in its RB (0 to 11) of the first RE, 12 to 15 act as 0 to 3
   * - ``cmd_pilot_mask``
     - in
     - 12
     - bit k set if RE position k of each RB is pilot
   * - ``cmd_skip_mask``
     - in
     - 12
     - bit k set if RE position k of each RB is dropped
   * - ``cmd_credit``
     - out
     - 1
     - one-cycle pulse each time the sequencer takes a command. Held low
       while the partition is in reset.
   * - ``half_full``
     - out
     - 2
     - bit h set while half h holds a complete symbol not yet released
   * - ``bist_run``
     - in
     - 1
     - rising edge starts MBIST, high level holds the BIST multiplexers and
       holds the datapath in reset
   * - ``bist_done``
     - out
     - 1
     - high from the end of the run until ``bist_run`` falls, reset only by
       ``rst_n``
   * - ``bist_fail``
     - out
     - 8
     - bit m sticky for macro m, cleared at the start of a run


FFT input
=========

Each transfer carries one RE as ``{Q[15:0], I[15:0]}``. The REs of a symbol are
numbered r = 0, 1, 2 and so on. A symbol ends with a transfer that has
``fft_last`` set, or with RE 4095 if ``fft_last`` has not come by then. Symbol
n, counted from 0 after a core reset, is written to half n mod 2 and read from
the same half.

``fft_ready`` is low while the half that the next RE would go to still holds an
unreleased symbol, while the partition is in reset, and while ``bist_run`` is
high. It goes low one cycle after the partition's ``rst_n`` or ``bist_run`` pin
register changes to reset, and rises one cycle after the pin register leaves
reset, since the reset has freed both halves. At the top it is high from the
fourth ``clk`` edge after ``rst_n`` rises, or the fifth if the release meets an
edge, and from the fifth ``clk`` edge after ``MBIST_CTRL.run`` is cleared, or
the sixth if the change meets an edge, because ``bist_run`` falls behind the
request synchronizer and the sequencer's register. The FFT should send at
least 12 ``NUM_RB`` REs per symbol, because REs read past the end of the
written symbol carry undefined values.

``fft_ready`` is registered and formed a cycle ahead, before the last RE of a
symbol has been seen. It therefore stays high in the cycle after that RE, and
one more RE can be accepted there even when the next half is still full. This
RE waits in lane 0, and ``fft_ready`` then stays low and nothing is written
until the half is released. If the RE is a complete symbol of one RE, its
write waits for the release as well, and ``half_full`` of its half rises
four cycles after the release's ``cmd_credit`` pulse instead of four cycles
after the transfer (section Timing rules). In every other case
``fft_ready`` stays high across the end of a symbol unless the next half is
busy.


Streams
=======

Each antenna has a pilot stream and a data stream with the same format. Lane i
of a beat is bits [32i+31:32i] of ``pilot_re`` or ``data_re`` and holds one RE
word. A beat that carries REs has them packed from lane 0 in ascending RE
order, ``keep`` is 0001, 0011, 0111 or 1111, lanes above ``keep`` are 0 and
``last`` is 0. A beat holds the REs of one class from one sequencer cycle, that
is from four consecutive REs of one burst.

Each symbol ends on each stream with its own empty beat, ``keep`` 0000 and
``last`` 1, behind all beats of the symbol. A stream that carries no RE of a
symbol still gets that beat. Once ``valid`` is high, the beat and ``valid`` stay
unchanged until the beat is accepted, except at a core reset and at the start
of MBIST. ``valid`` goes low one cycle after the partition's ``rst_n`` or
``bist_run`` pin register changes to reset. ``pilot_ready`` and ``data_ready``
can change in any cycle.


Commands
========

The top broadcasts each command to the four partitions on the ``cmd_*`` ports,
with ``cmd_valid`` high for one cycle. A partition takes a command into its
sequencer and returns a ``cmd_credit`` pulse. The top starts with four credits
per partition and issues a command only when each partition holds one, and a
credit pulse counts in the cycle in which it arrives. The top therefore never
has more than four commands outstanding at a partition. The partition does not
guard its command FIFO against a fifth.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - field
     - burst command
     - end-of-symbol command
   * - ``cmd_eos``
     - 0
     - 1
   * - ``cmd_half``
     - half to read
     - half to release
   * - ``cmd_first``
     - first RE f
     - ignored, sent as 0
   * - ``cmd_length``
     - length L
     - ignored, sent as 0
   * - ``cmd_class``
     - class rule, the top sends 0 to 2
     - ignored, sent as 0
   * - ``cmd_phase``
     - f mod 12 for class 2, sent as 0 for classes 0 and 1
     - ignored, sent as 0
   * - ``cmd_pilot_mask``, ``cmd_skip_mask``
     - used for class 2, sent as 0 for classes 0 and 1
     - ignored, sent as 0

A burst takes ceil(L/4) sequencer cycles. In cycle c it covers REs f + 4c to
f + 4c + 3 that are below f + L, and it makes at most one beat per stream. The
class of each RE follows the rule in *Kushiro-REDM specification*, section
Data flow, with class 3 acting as class 2. An end-of-symbol command takes one
sequencer cycle, makes the empty beat on both streams and frees its half once
the reads of the symbol are made.
With an idle partition the first read of a command is made in cycle 2 after its
issue, and commands issued back to back are read with no idle cycle.


Timing rules
============

These rules hold with all streams ready and the lists merged in time. The
testbench measures them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event
     - rule
   * - last FFT transfer of a symbol into half h in cycle t
     - ``half_full[h]`` high at the partition port from cycle t + 4, except
       for a one-RE symbol held in lane 0 (section FFT input). That symbol's
       ``half_full`` rises in cycle c + 4, where c is the cycle of the
       ``cmd_credit`` pulse of the release that it waits for.
   * - end-of-symbol command for half h returns its ``cmd_credit`` pulse in
       cycle c
     - ``half_full[h]`` low at the partition port from cycle c + 2. If the
       FFT input waits for half h and holds no one-RE symbol,
       ``fft_ready`` is high from cycle c + 1. If it holds one, ``fft_ready``
       is high from cycle c + 2 if the other half is free.
   * - first command of symbol n
     - on the command bus (issue register output) in cycle
       max(t\ :sub:`n` + 6, eos\ :sub:`n-1` + 1)
   * - following commands of symbol n
     - a burst of L REs occupies ceil(L/4) cycles and an end-of-symbol
       command 1 cycle. The next command follows with no gap if it has been
       formed by then (below), and otherwise waits for its words.
   * - first beat of a burst
     - valid at the stream port 7 cycles after the burst's issue cycle

Here t\ :sub:`n` is the cycle of the last antenna's last FFT transfer of symbol
n, and eos\ :sub:`n-1` is the issue cycle of the end-of-symbol command of
symbol n - 1. The first beat of a symbol that starts at t\ :sub:`n` + 6 is at
the port in cycle t\ :sub:`n` + 13.

The issuer forms the commands from the list words in the ring. With the list of
a symbol in the ring before its first command is issued, each word is taken
and each command formed in the first cycle that these rules allow, with
entries, words and commands counted in list and issue order:

* A masked run takes two ring words and every other entry, the end-of-symbol
  word included, one. Words are taken at most one per cycle, and a word of
  entry i not before the cycle in which the former starts entry i - 2.
* The former starts entry i in the second cycle after the entry's last word is
  taken, and not before the cycle after its last cycle on entry i - 1. It
  spends one cycle on each command that the entry makes, the data burst for a
  gap in front of it first, and one cycle on an entry that makes no command
  of its own (a skip interval, or an entry clipped away).
* The former's cycle for command k, or for an entry without a command of its
  own that follows command k - 1, comes after the issue cycle of command
  k - 4.
* A command is issued at the earliest in the cycle after it is formed.

At the first command of such a symbol the issuer holds, as far as the lists
reach, four formed commands, the entry in the former, two decoded entries and
four ring words. A list that
needs more words or former cycles than its commands occupy uses that store up
and then leaves gaps. One-RE masked runs at positions 0 to 7 of every RB, with
eight different masks, take 16 words for the 9 commands of each RB, and
command 11 of the symbol is the first to come a cycle late. A late command
loses and reorders no RE.

The testbench reports two figures.

.. list-table::
   :header-rows: 1
   :widths: 22 63 15

   * - figure
     - definition
     - limit
   * - ``symbol_cycles``
     - longest over the workload's symbols of (cycle in which the last beat
       of the symbol, the end-of-symbol beats included, is accepted on any
       stream of any antenna) - (issue cycle of its first command) + 1
     - 999
   * - ``first_re_latency``
     - longest over all bursts of the workload of (cycle in which the burst's
       first beat is valid at the port) - (burst's issue cycle), with the
       streams ready
     - 8

They are printed as ``FIGURE symbol_cycles N`` and ``FIGURE first_re_latency N``.


APB registers
=============

The APB port follows the AMBA APB protocol with ``PREADY`` and ``PSLVERR``.
Registers are 32 bits wide at word-aligned byte addresses, and address bits 1:0
are ignored except that ``ID`` answers only at 0x000, while 0x001 to 0x003 are
unmapped and answer ``PSLVERR``. ``ID`` is answered in the
``pclk`` domain after one wait state, without the handshake, and a write to it
is ignored and answers OKAY with ``apb_prdata`` 0. All other registers lie in
the ``clk`` domain. For them the bridge holds ``apb_pready`` low until the core
has answered, so the number of wait states varies. During a core reset and
for four ``pclk`` edges after it, such an access ends with ``PSLVERR`` after
one wait state and has no effect. The edges at which this begins and ends
and the other outcomes at a reset are given in *Kushiro-REDM
specification*, section Resets. Unmapped addresses answer
``PSLVERR``. Writes to read-only registers have no effect and answer without
error. Bits outside the fields read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5245_444D
     - "REDM"
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] ``ENABLE``, the merge and the issuer run, [1] ``SLOT_STOP``,
       stop at the end of a slot (section Slot stop)
   * - 0x008
     - ``NUM_RB``
     - RW
     - 0x0000_0111
     - [8:0] RBs in the carrier (273 after reset). From release 1.3 a write
       while ``ENABLE`` is 1 answers ``PSLVERR`` and has no effect. Reads
       return the last value taken, and the issuer takes values above 341 as
       341.
   * - 0x00C
     - ``DESC_READY``
     - RW1S
     - 0x0000_0000
     - [1:0] bit m set when descriptor memory m holds a slot. Writing 1
       sets a bit, and the hardware clears it after the slot's last symbol
       has been merged. The clear wins over a write of 1 in the same cycle.
   * - 0x010
     - ``STATUS``
     - RO
     - 0x0000_0002
     - [0] MBIST active, from the synchronized request until 4 cycles after
       ``bist_run`` falls, [1] merge waiting at a slot boundary for the
       ``DESC_READY`` flag of its next memory, also while ``ENABLE`` is 0,
       [2] ring full (511 words), [3] slot stop complete, [4] descriptor
       memory of the merge's next slot or symbol, [5] ``NUM_RB`` write refused (from
       release 1.3), [24:16] ring level in words (0 to 511)
   * - 0x014
     - ``SYMBOLS_DONE``
     - RO
     - 0x0000_0000
     - [31:0] end-of-symbol commands issued since reset
   * - 0x800 to 0xFFF
     - ``DESC``
     - RW
     - undefined
     - descriptor window

Software writes ``NUM_RB`` and the first descriptors before it sets
``ENABLE``. The merge and the issuer hold while ``ENABLE`` is 0 or MBIST is
active. Clearing ``ENABLE`` holds them wherever they are, in the middle of a
symbol if need be. To stop the carrier between slots, software sets
``SLOT_STOP`` instead.

Software changes ``NUM_RB`` only while ``ENABLE`` is 0, and from release 1.3
the core enforces this. A ``NUM_RB`` write whose access cycle in the core
finds ``ENABLE`` at 1 answers ``PSLVERR``, leaves ``NUM_RB`` unchanged and sets
``STATUS`` bit 5. A write that finds ``ENABLE`` at 0 is taken as in release 1.2
and clears bit 5. Either happens at the clock edge that ends the access
cycle, before the response reaches the APB side, so a ``STATUS`` read that
follows the response shows the outcome. Apart from a write that is taken,
only the core reset clears bit 5. The check reads ``ENABLE`` alone, so a write is
refused while a slot stop is pending and during MBIST as long as ``ENABLE``
is 1. A 1.2 top takes every ``NUM_RB`` write and reads bit 5 as 0. The
outcomes where a ``NUM_RB`` write meets other requests are given in section
Shared resources.

A write of ``ENABLE`` = 0 can hold the carrier in the middle of a slot, and a
``NUM_RB`` write is then taken. The issuer clips each list entry with
``NUM_RB`` as it stands when the entry enters its command former, and ends a
symbol's tail data burst at the carrier size in force when that burst is
formed. It goes on forming while ``ENABLE`` is 0 until four commands wait, and
these and the entry in its former keep the old size, while the rest of the
slot is read at the new one. A slot is read at one size when ``NUM_RB`` is
changed only at a slot boundary, after a core reset or a completed slot stop.

Descriptor window
-----------------

In the window, address bit 10 selects the descriptor memory, bits 9:3 the
64-bit word (0 to 127) and bit 2 the half (0 for bits 31:0, 1 for bits 63:32).
A read returns the addressed half. A write to a low half is held in a single
holding register for the whole window, whatever its address, and a write to a
high half writes the whole word from the held value and the new high half. The
held value is 0 after a core reset and is kept after a high-half write. A
write to either half of a memory whose ``DESC_READY`` bit is set answers
``PSLVERR`` and has no effect. While ``STATUS`` bit 0 is set, all window
accesses answer ``PSLVERR``. The descriptor format is given in *Kushiro-REDM
specification*, section Descriptors.

Symbol s of a run uses descriptor memory (s/14) mod 2 as symbol s mod 14 of
its slot. The merge waits for the memory's ``DESC_READY`` flag before the first
symbol of a slot and clears it once the slot's last symbol (13) has been
merged. Software writes only a memory whose flag is clear and sets the flag
when the slot is complete. It can rewrite the freed memory while the other one
is in use.


Slot stop
---------

A write to ``CTRL`` loads ``ENABLE`` with bit 0 and ``SLOT_STOP`` with bits 1
and 0 ANDed, so ``SLOT_STOP`` is 1 only while ``ENABLE`` is 1. A write takes
effect at the clock edge that ends the core's access cycle.

A slot is under way from the clock edge at which the merge begins its symbol 0
until the end-of-symbol command of its symbol 13 has been issued. The merge
begins a slot before the slot's first command is issued, because it runs
ahead of the issuer, so a slot that the merge has begun is under way even
while no command of it has been issued. While ``SLOT_STOP`` is 1, the carrier
runs to the end of the slot that the merge has begun last and stops there:

* The merge completes that slot and clears its ``DESC_READY`` flag as usual.
  It does not begin symbol 0 of the next slot, even when that slot's flag is
  set.
* The ring and the issuer go on until every word in the ring has been issued.

The carrier is drained when the merge waits at symbol 0 of a slot and holds no
entry, the ring and its entry and word buffers are empty, and the issuer holds
no word, entry or command. At the first clock edge at which ``SLOT_STOP`` is 1
and the carrier is drained, the stop completes: the hardware clears
``ENABLE`` and ``SLOT_STOP`` and sets ``STATUS`` bit 3 (stop complete).
Software polls ``STATUS`` until bit 3 reads 1. Then:

* The last command issued is the end-of-symbol command of symbol 13 of the
  slot that ended, and every RE of that slot has been or will be delivered on
  both streams of every antenna. If no slot has been begun since the core
  reset, no command has been issued.
* No word, entry or command of a later slot is in the ring, in the issuer or
  in its command queue. The next slot's commands are formed after ``ENABLE``
  is set again, with ``NUM_RB`` as it then stands.
* The merge waits at symbol 0 of the next slot, in the memory that
  ``STATUS`` bit 4 shows. That slot's ``DESC_READY`` flag is not changed, so a
  flag that was already set stays set, and setting ``ENABLE`` resumes with
  that slot.

If no slot is under way when ``SLOT_STOP`` is set, because none has been
begun since the core reset or because the last command was the end-of-symbol
command of symbol 13 and the merge has not begun the next slot, the carrier
is drained and the stop completes at the next clock edge. This is also the
case while the merge waits for a descriptor, and after a reset, before any
command has been issued.

The slot that ends is the merge's, not the issuer's. The merge runs ahead by
about three symbols of the reference symbol. With short lists it runs ahead by
as many slots as software has made ready and the ring holds: a slot of
end-of-symbol words alone takes 14 of the ring's 511 words. If the merge has
begun the next slot when ``SLOT_STOP`` is set, that slot is merged and issued
in full before the stop completes, and it needs its FFT symbols. A slot that
the merge begins at the same clock edge as the write of ``SLOT_STOP`` is
begun. After the stop, ``STATUS`` bit 4 gives the memory of the next slot, so
the slot that ended used the other memory. ``SYMBOLS_DONE`` counts modulo
2\ :sup:`32`, so software counts the slots issued between two reads as their
difference modulo 2\ :sup:`32`, divided by 14. Every completed stop ends on a
slot boundary, so the difference is a multiple of 14 between two completed
stops.

Except at the clock edge at which a stop completes, a stop is abandoned,
with no further effect, by any write to ``CTRL`` that leaves ``SLOT_STOP`` at
0. A write of ``ENABLE`` = 0 holds the carrier at once
wherever it is, as without a stop, and a later write of ``ENABLE`` = 1
resumes from there. A write of ``ENABLE`` = 1 with ``SLOT_STOP`` = 0 lets the
merge go on to the next slot. ``STATUS`` bit 3 is cleared by the core reset and by
every write to ``CTRL`` except one at the edge at which a stop completes, so
``ENABLE`` at 0 with bit 3 at 0 is not a completed stop.

When the stop is complete, each partition may still hold up to four commands
and the beats in its output FIFOs. They are delivered as the streams accept
them. A core reset or an MBIST run right after the stop cuts them, so software
that needs every RE waits for the streams first (*Kushiro-REDM integration
notes*). Because the stop has cleared ``ENABLE``, a ``NUM_RB`` write made
after bit 3 reads 1 is taken, whereas one made while the stop is pending is
refused with ``PSLVERR`` (section APB registers). The FFT may already have
written the first symbols of the next slot into the partitions' buffer
halves. They are read with ``NUM_RB`` as it stands when ``ENABLE`` is set
again, so a change of ``NUM_RB`` must match the symbols of the next slot,
including those that the FFT sent before the stop completed.

The outcome where a stop meets other requests is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - request
     - outcome
   * - ``SLOT_STOP`` set while the merge waits for a descriptor at symbol 0
     - The merge is at a slot boundary. The stop completes once the issuer
       has issued the ring's last word, at the next clock edge if it already
       has. A ``DESC_READY`` flag set meanwhile stays set, and the merge does
       not begin the slot.
   * - ``SLOT_STOP`` written together with ``ENABLE`` = 0
     - Both read 0 after the write. The carrier holds at once, in the middle
       of a symbol if need be, as for ``ENABLE`` = 0 alone. No stop is made,
       and ``STATUS`` bit 3 reads 0.
   * - ``SLOT_STOP`` set in the cycle in which a slot ends
     - If the merge begins the next slot at the same clock edge as the
       write, the stop ends that next slot. If the issuer issues the slot's
       last command at that edge and the merge has not begun the next slot,
       the stop completes at the next clock edge.
   * - ``SLOT_STOP`` set while MBIST is active
     - The bit is set. If the carrier is drained, the stop completes at the
       next clock edge, also during MBIST. Otherwise the carrier holds during
       MBIST and the stop stays pending. MBIST leaves the memories and the
       carrier undefined, and the core reset that must follow clears both
       bits.
   * - APB write to ``CTRL`` at the edge at which a stop completes
     - The write wins. ``ENABLE`` and ``SLOT_STOP`` take the written values,
       and ``STATUS`` bit 3 is set. With ``ENABLE`` = 1 and ``SLOT_STOP`` = 0
       the merge goes on to the next slot. With both 1 the carrier is still
       drained, so a second stop completes at the next edge. With ``ENABLE``
       = 0 both bits read 0, as after the stop.
   * - ``rst_n`` during a stop
     - The core reset clears ``ENABLE``, ``SLOT_STOP``, ``STATUS`` bit 3 and
       the carrier, and the partitions drop their commands and beats, as in
       *Kushiro-REDM specification*, section Resets. The merge starts again
       at symbol 0 of memory 0.
   * - ``presetn`` during a stop
     - The APB bridge alone is reset. The stop goes on and completes in the
       core. A ``CTRL`` write that has reached the core takes effect, and its
       response is dropped.
   * - ``trst_n`` during a stop
     - The TAP alone is reset, and the stop goes on and completes. If MBIST
       is active, ``trst_n`` ends it, and the carrier is undefined until the
       core reset, as for MBIST above.


TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no
boundary-scan register and none of the boundary-scan instructions, and it
serves only to identify the block and to run MBIST. ``jtag_tms`` and
``jtag_tdi`` are sampled on the rising edge of ``tck``. ``jtag_tdo`` is
registered on the falling edge and always driven. It is 0 in every state but
Shift-IR and Shift-DR, so a tester compares it only at the rising edges that
shift. The IR and ``MBIST_CTRL`` are loaded on the rising edge of ``tck`` that
leaves Update-IR or Update-DR, not on the falling edge within those states.

``trst_n`` low forces Test-Logic-Reset at once, with no ``tck`` edge. It loads
``IDCODE`` into the IR and clears ``MBIST_CTRL`` and ``jtag_tdo``.
Test-Logic-Reset reached through ``jtag_tms`` (five rising edges with
``jtag_tms`` high, from any state) does the same at the first rising edge in
that state. ``rst_n`` and ``presetn`` do not reset the TAP.

=======  ================  ======  ============================  ==========================
IR       instruction       length  captured in Capture-DR        loaded in Update-DR
=======  ================  ======  ============================  ==========================
0001     ``IDCODE``        32      0x1524_4001                   nothing
0010     ``MBIST_CTRL``    1       ``run`` as it stands          ``run``
0011     ``MBIST_STATUS``  38      done, active and fail bits    nothing
1111     ``BYPASS``        1       0                             nothing
others   ``BYPASS``        1       0                             nothing
=======  ================  ======  ============================  ==========================

Every register, the IR included, shifts from ``jtag_tdi`` toward ``jtag_tdo``
LSB first. The first bit on ``jtag_tdo`` in Shift is bit 0 of the captured
value, and the first bit given on ``jtag_tdi`` ends in bit 0. IR codes in this
document are written MSB first, so ``MBIST_CTRL`` (0010) is shifted in as 0, 1,
0, 0. The IR captures 0001, so every IR scan shows 1, 0, 0, 0 on ``jtag_tdo``.
A scan longer than its register leaves the last bits shifted in, which for
``MBIST_CTRL`` is the last ``jtag_tdi`` bit. ``IDCODE`` holds version 1 in bits
31:28, part number 0x5244 in bits 27:12, manufacturer 0 in bits 11:1 and 1 in
bit 0.

MBIST registers
---------------

=====  =========  =====  ==================================================================
bit    name       reset  ``MBIST_CTRL``
=====  =========  =====  ==================================================================
0      ``run``    0      A rise starts March C- on all 36 macros. A fall ends MBIST and
                         returns the memories to the core. Reset by ``trst_n`` and in
                         Test-Logic-Reset, not by ``rst_n``.
=====  =========  =====  ==================================================================

=====  ==========  =========================================================================
bits   name        ``MBIST_STATUS``, read only
=====  ==========  =========================================================================
0      done        1 from the end of a run until ``run`` is cleared
1      active      ``STATUS`` bit 0 of the APB registers, 1 from the request until 4
                   ``clk`` cycles after ``bist_run`` falls
37:2   fail        fail bit n in bit n + 2, 1 if macro n failed
=====  ==========  =========================================================================

Done and active pass a two-flop synchronizer on ``tck``, so they follow the
core by two ``tck`` edges. The fail bits are latched in the ``clk`` domain at
the edge where done rises, when all five engines are done, and held until done
of the next run. No reset clears them. They are read through done, so they read
0 while done is 0 and need no synchronizer. At a core reset active falls at the
first ``clk`` edge and done at the second, so a capture at one of the next two
``tck`` edges reads either the ended run's done with its fail bits (active 1 or
0) or 0. From then on, and after a TAP reset, done and the fail bits read 0
until the next run ends. If ``run`` is still set when a core reset ends, the run
starts again.

Macro m of a partition is bank m mod 4 of buffer half m/4 (0 ping, 1 pong), and
its fail bit also leaves the partition on ``bist_fail[m]``. The table gives
each macro's instance as the RTL names it. In the final netlists each wrapper
is flattened into its level, so the macro instance carries its path as one
escaped name, such as ``\u_bank_h1_b3.u_macro`` in ``redm_antenna`` and
``\u_control.u_list_ring.u_ring_mem0.u_macro`` in ``redm_top``. A partition
macro seen from the top netlist is then ``u_antenna2/\u_bank_h1_b3.u_macro``.

====  ======  ====================================================  ===============================================  ===================
fail  status  instance in ``redm_top``                              instance in ``redm_antenna``, ``bist_fail`` bit  macro
====  ======  ====================================================  ===============================================  ===================
0     2       ``u_antenna0.u_bank_h0_b0.u_macro``                   ``u_bank_h0_b0.u_macro``, bit 0                  ``fakeram_256x128``
1     3       ``u_antenna0.u_bank_h0_b1.u_macro``                   ``u_bank_h0_b1.u_macro``, bit 1                  ``fakeram_256x128``
2     4       ``u_antenna0.u_bank_h0_b2.u_macro``                   ``u_bank_h0_b2.u_macro``, bit 2                  ``fakeram_256x128``
3     5       ``u_antenna0.u_bank_h0_b3.u_macro``                   ``u_bank_h0_b3.u_macro``, bit 3                  ``fakeram_256x128``
4     6       ``u_antenna0.u_bank_h1_b0.u_macro``                   ``u_bank_h1_b0.u_macro``, bit 4                  ``fakeram_256x128``
5     7       ``u_antenna0.u_bank_h1_b1.u_macro``                   ``u_bank_h1_b1.u_macro``, bit 5                  ``fakeram_256x128``
6     8       ``u_antenna0.u_bank_h1_b2.u_macro``                   ``u_bank_h1_b2.u_macro``, bit 6                  ``fakeram_256x128``
7     9       ``u_antenna0.u_bank_h1_b3.u_macro``                   ``u_bank_h1_b3.u_macro``, bit 7                  ``fakeram_256x128``
8     10      ``u_antenna1.u_bank_h0_b0.u_macro``                   ``u_bank_h0_b0.u_macro``, bit 0                  ``fakeram_256x128``
9     11      ``u_antenna1.u_bank_h0_b1.u_macro``                   ``u_bank_h0_b1.u_macro``, bit 1                  ``fakeram_256x128``
10    12      ``u_antenna1.u_bank_h0_b2.u_macro``                   ``u_bank_h0_b2.u_macro``, bit 2                  ``fakeram_256x128``
11    13      ``u_antenna1.u_bank_h0_b3.u_macro``                   ``u_bank_h0_b3.u_macro``, bit 3                  ``fakeram_256x128``
12    14      ``u_antenna1.u_bank_h1_b0.u_macro``                   ``u_bank_h1_b0.u_macro``, bit 4                  ``fakeram_256x128``
13    15      ``u_antenna1.u_bank_h1_b1.u_macro``                   ``u_bank_h1_b1.u_macro``, bit 5                  ``fakeram_256x128``
14    16      ``u_antenna1.u_bank_h1_b2.u_macro``                   ``u_bank_h1_b2.u_macro``, bit 6                  ``fakeram_256x128``
15    17      ``u_antenna1.u_bank_h1_b3.u_macro``                   ``u_bank_h1_b3.u_macro``, bit 7                  ``fakeram_256x128``
16    18      ``u_antenna2.u_bank_h0_b0.u_macro``                   ``u_bank_h0_b0.u_macro``, bit 0                  ``fakeram_256x128``
17    19      ``u_antenna2.u_bank_h0_b1.u_macro``                   ``u_bank_h0_b1.u_macro``, bit 1                  ``fakeram_256x128``
18    20      ``u_antenna2.u_bank_h0_b2.u_macro``                   ``u_bank_h0_b2.u_macro``, bit 2                  ``fakeram_256x128``
19    21      ``u_antenna2.u_bank_h0_b3.u_macro``                   ``u_bank_h0_b3.u_macro``, bit 3                  ``fakeram_256x128``
20    22      ``u_antenna2.u_bank_h1_b0.u_macro``                   ``u_bank_h1_b0.u_macro``, bit 4                  ``fakeram_256x128``
21    23      ``u_antenna2.u_bank_h1_b1.u_macro``                   ``u_bank_h1_b1.u_macro``, bit 5                  ``fakeram_256x128``
22    24      ``u_antenna2.u_bank_h1_b2.u_macro``                   ``u_bank_h1_b2.u_macro``, bit 6                  ``fakeram_256x128``
23    25      ``u_antenna2.u_bank_h1_b3.u_macro``                   ``u_bank_h1_b3.u_macro``, bit 7                  ``fakeram_256x128``
24    26      ``u_antenna3.u_bank_h0_b0.u_macro``                   ``u_bank_h0_b0.u_macro``, bit 0                  ``fakeram_256x128``
25    27      ``u_antenna3.u_bank_h0_b1.u_macro``                   ``u_bank_h0_b1.u_macro``, bit 1                  ``fakeram_256x128``
26    28      ``u_antenna3.u_bank_h0_b2.u_macro``                   ``u_bank_h0_b2.u_macro``, bit 2                  ``fakeram_256x128``
27    29      ``u_antenna3.u_bank_h0_b3.u_macro``                   ``u_bank_h0_b3.u_macro``, bit 3                  ``fakeram_256x128``
28    30      ``u_antenna3.u_bank_h1_b0.u_macro``                   ``u_bank_h1_b0.u_macro``, bit 4                  ``fakeram_256x128``
29    31      ``u_antenna3.u_bank_h1_b1.u_macro``                   ``u_bank_h1_b1.u_macro``, bit 5                  ``fakeram_256x128``
30    32      ``u_antenna3.u_bank_h1_b2.u_macro``                   ``u_bank_h1_b2.u_macro``, bit 6                  ``fakeram_256x128``
31    33      ``u_antenna3.u_bank_h1_b3.u_macro``                   ``u_bank_h1_b3.u_macro``, bit 7                  ``fakeram_256x128``
32    34      ``u_control.u_descriptor_store.u_desc_mem0.u_macro``  top only                                         ``fakeram7_128x64``
33    35      ``u_control.u_descriptor_store.u_desc_mem1.u_macro``  top only                                         ``fakeram7_128x64``
34    36      ``u_control.u_list_ring.u_ring_mem0.u_macro``         top only                                         ``fakeram7_256x32``
35    37      ``u_control.u_list_ring.u_ring_mem1.u_macro``         top only                                         ``fakeram7_256x32``
====  ======  ====================================================  ===============================================  ===================

March C- through the TAP
------------------------

A test program runs MBIST in the set-up given in *Kushiro-REDM integration
notes*, section Test modes, with ``clk`` at 1.0 GHz and ``tck`` at up to 25
MHz. Starting from any TAP state, the sequence below reads ``IDCODE``, sets
``run``, waits, reads ``MBIST_STATUS`` and clears ``run``. Bits are listed in
the order of the rising ``tck`` edges. ``jtag_tdi`` and ``jtag_tdo`` are listed
only for the edges at which the TAP is in Shift-IR or Shift-DR, where the
tester compares ``jtag_tdo``. At all other edges ``jtag_tdi`` is free and
``jtag_tdo`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 16 7 27 22 28

   * - step
     - ``tck``
     - ``jtag_tms``
     - ``jtag_tdi`` in Shift
     - expected ``jtag_tdo`` in Shift
   * - Test-Logic-Reset, then Run-Test/Idle
     - 6
     - 11111 0
     -
     -
   * - read ``IDCODE`` (IR holds it after reset)
     - 37
     - 100, 31 x 0, 1, 10
     - 32 x 0
     - 1000 0000 0000 0010 0010 0100 1010 1000 (0x1524_4001)
   * - IR = ``MBIST_CTRL``
     - 10
     - 1100, 0001, 10
     - 0100
     - 1000
   * - ``MBIST_CTRL`` = 1
     - 6
     - 100, 1, 10
     - 1
     - 0 (``run`` was 0)
   * - IR = ``MBIST_STATUS``
     - 10
     - 1100, 0001, 10
     - 1100
     - 1000
   * - wait in Run-Test/Idle
     - 55
     - 55 x 0
     -
     -
   * - read ``MBIST_STATUS``
     - 43
     - 100, 37 x 0, 1, 10
     - 38 x 0
     - 11, then 36 x 0 (0x00_0000_0003, a pass)
   * - IR = ``MBIST_CTRL``
     - 10
     - 1100, 0001, 10
     - 0100
     - 1000
   * - ``MBIST_CTRL`` = 0
     - 6
     - 100, 1, 10
     - 0
     - 1 (``run`` was 1)

The whole sequence takes 183 ``tck`` cycles, 7.32 us at 25 MHz. ``run`` is set
on the last edge of the ``MBIST_CTRL`` = 1 step, the one that leaves Update-DR,
and the memory test itself takes 2.57 us of the sequence. A failing macro n
turns bit n + 2 of the status read to 1, so a stuck bit in
``u_antenna2.u_bank_h1_b2.u_macro`` (fail bit 22) reads 0x00_0100_0003. A read
that shows done 0 and active 1 (0x00_0000_0002) comes too early and is
repeated. Once ``run`` is 0, a status capture from the third ``tck`` edge on
reads done and active as 0. The core must then be reset with ``rst_n`` and the
descriptors written again before functional use, because the SRAM contents are
undefined.

=================================================  ==========================  ======================
event                                              ``clk`` cycles              1.0 GHz and 25 MHz
=================================================  ==========================  ======================
``run`` loaded (``tck`` edge leaving Update-DR)    0
``bist_run`` rises, after the request              3rd ``clk`` edge
synchronizer
top engine done                                    ``bist_run`` + 2,567
partition engines done, behind the ``bist_run``    ``bist_run`` + 2,569
pin register and the ``bist_done`` register
MBIST done in the ``clk`` domain                   2,573rd ``clk`` edge        2,572 to 2,573 ns
done seen in a status capture                      3rd ``tck`` edge after      67 ``tck`` cycles
                                                   MBIST done
=================================================  ==========================  ======================

Each engine makes 10 x 256 = 2,560 accesses, with one cycle to start and six to
drain its compare pipeline. A status capture therefore shows done if the
rising edge that leaves Capture-DR is the third ``tck`` edge or a later one
after the first 2,573 ``clk`` edges. At 1.0 GHz and 25 MHz this is edge 67
after the one that set ``run``, for any phase between the clocks, and the wait
of 55 cycles above puts the capture on edge 68, one in hand for clock
tolerance. A tester with other clock rates counts by that rule, or repeats the
status read until done is 1.

The cycle counts follow from the RTL. They were measured in the testbench's
``mbist_pass`` run on the RTL at 1.0 GHz and 25 MHz, with the sequencer's done
probed: ``run`` was loaded at 16,832 ns (``FIGURE mbist_start_ns``) and MBIST
done rose in the ``clk`` domain 2,572.2 ns later. The project's gate-level
MBIST check runs the ``MBIST_CTRL`` and ``MBIST_STATUS`` scans on the final
netlists of both levels and reads 0x00_0000_0003 from a clean run and
0x00_0100_0003 with a stuck bit planted in ``u_antenna2.u_bank_h1_b2.u_macro``.


Shared resources
================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - resource
     - requests
     - outcome
   * - descriptor memory
     - APB read and the generators' reads
     - The APB port and the eight generators take turns in round-robin
       order, one read a cycle, so an APB access waits behind at most eight
       generator reads (eight ``clk`` cycles, less than one ``pclk`` period)
       and takes at most one wait state more than on an idle core. Both
       return the stored word.
   * - descriptor memory
     - APB write and the generators' reads
     - A write to a memory whose ``DESC_READY`` bit is set answers
       ``PSLVERR`` and has no effect. The generators read only a memory whose
       bit is set.
   * - ``DESC_READY`` bit
     - APB write of 1 and the hardware clear
     - Writing 1 to a bit that is set has no effect, also in the cycle of the
       hardware clear, so the bit reads 0 after the slot ends.
   * - RE positions
     - overlapping entries of several generators
     - The masks are ORed, so each RE gets skip over pilot over data. REs
       covered by no entry are data. A skip interval absorbs the parts of
       other entries inside it, and skip intervals that the merge takes one
       after another are joined. Pieces split off a running entry by a
       remainder can stay apart, and each then takes a list word and an
       issuer cycle that make no command.
   * - ring memory
     - merge write and issuer read of one macro in one cycle
     - The issuer reads and the merge writes in a later cycle. Nothing is
       seen at the ports.
   * - sequencer
     - a stalled stream and the next reads or the next symbol
     - Once the stalled stream's output FIFO is full, the sequencer is held
       at its next cycle that feeds that stream, at the latest at the
       end-of-symbol command, and the other stream goes on until then. The
       held sequencer returns no credits, so the issuer stops for all
       antennas once four commands are outstanding.
       Nothing is lost. The next symbol waits.
   * - buffer half
     - FFT writes and a half not yet released
     - ``fft_ready`` stays low until the end-of-symbol command frees the
       half. The one RE that can be accepted in the cycle after the symbol
       ends waits in lane 0 (section FFT input).
   * - buffer half
     - FFT writes and burst reads
     - They do not meet. Reads use full halves and writes use free ones.
   * - all SRAMs
     - MBIST and functional traffic
     - MBIST owns the memories. The partitions' datapaths are held in reset,
       so there are no FFT or stream transfers and no commands, and
       descriptor accesses answer ``PSLVERR``. The contents are undefined
       afterwards, and a core reset is needed.
   * - core registers
     - APB access and a core reset or its release
     - An access waiting for the core when the reset is asserted ends with
       ``PSLVERR`` unless the core's answer reaches the bridge first, at the
       ``pclk`` edges that *Kushiro-REDM specification*, section Resets,
       gives. A register write is undone by the reset, and a descriptor
       write may or may not be in the memory. Until the bridge sees the
       release, accesses answer ``PSLVERR`` with no effect, and a request
       still pending at the release is discarded.
   * - core registers
     - APB access and an APB reset
     - An access that has reached the core completes there, and its response
       is dropped. The first access after the APB reset waits until the core
       has finished.
   * - ``NUM_RB``
     - APB write and a ``CTRL`` write
     - They never share an access cycle, because the bridge passes one access
       at a time and starts the next only after the core has answered the
       last. A ``CTRL`` write takes effect at the edge that ends its access
       cycle, before its response reaches the APB side, so every later
       access sees the new ``ENABLE``. A ``NUM_RB`` write after ``CTRL`` = 1
       is refused and one after ``CTRL`` = 0 is taken. After ``CTRL`` = 3 it
       is refused until the stop has completed.
   * - ``NUM_RB``
     - APB write and a slot stop that completes at the edge ending the
       write's access cycle
     - The write is refused, because ``ENABLE`` is still 1 in that cycle. It
       answers ``PSLVERR`` and ``NUM_RB`` keeps its value. After the edge,
       ``ENABLE`` and ``SLOT_STOP`` read 0 and ``STATUS`` bits 3 and 5 both
       read 1. The same write made again is taken, clears bit 5 and leaves
       bit 3 set.
   * - ``NUM_RB``
     - APB write and MBIST
     - MBIST does not hold the core registers, and the check reads
       ``ENABLE`` alone. The write is refused while ``ENABLE`` is 1, although
       the carrier holds, and taken while it is 0. The core reset that must
       follow MBIST returns ``NUM_RB`` to 273 and clears ``STATUS`` bit 5, so
       ``NUM_RB`` is written again after it.
   * - ``NUM_RB``
     - APB write and a core reset or its release
     - As for every core register, the bridge answers ``PSLVERR`` without
       passing the write to the core during the reset and for four ``pclk``
       edges after it, so the write has no effect. A write waiting for the core when the reset is asserted
       ends as given above, and whether the core took or refused it, the reset
       returns ``NUM_RB`` to 273 and clears ``STATUS`` bit 5. Bit 5 thus reads
       0 after every core reset. ``ENABLE`` is 0 then, so the first
       ``NUM_RB`` write that the core serves is taken.
   * - ``NUM_RB``
     - APB write and an APB reset
     - A write that has reached the core is taken or refused there as at any
       other time, and its response is dropped. ``NUM_RB`` and ``STATUS``
       bit 5 show which.
