======================
Proof of top mutant 20
======================

Mutant 20 of the top's sign-off run of release 1.0 survived the testbench.
It changes one gate of ``u_antenna1``.

=========  ==================================================================
item       value
=========  ==================================================================
line       ``rtl/redm_antenna.sv:370``,
           ``assign issue_used = |(issue_pilot | issue_data);``
change     bit 2 of ``issue_pilot | issue_data`` stuck at 1 in the reduction
effect     ``issue_used`` is 1 in every cycle, so the rotator's
           ``select_used`` opens the clock gate of ``lane_data`` in every
           cycle but the first two after a reset
verdict    survived (``test=random_ready,seed=7``, BENCH PASS)
=========  ==================================================================

The mutant is equivalent. A packer reads lane i of ``lane_data`` only when bit
i of its ``lanes`` is set, and ``lanes`` is ``issue_pilot`` or
``issue_data`` three cycles late. The unmutated rotator loads ``lane_data`` at
the edge before, because ``select_used`` is ``issue_used`` two cycles late and
both pipelines are cleared by the same reset. Every lane that a packer reads
was therefore loaded from the same rotated word in both designs. The mutant
only loads more often, and the lanes that differ are never read.

Model
=====

The proof compares the logic that reads ``issue_used``, cut out of the
elaborated ``redm_antenna`` once from ``rtl/redm_antenna.sv`` and once from a
copy with the mutation. ``proofs/mutate.py`` writes that copy at run
time and fails unless the original line occurs exactly once.
``proofs/read_path.ys`` moves the ``issue_used`` gate and the instances
``u_rotator``, ``u_pilot_packer`` and ``u_data_packer`` into a module of their
own with the Yosys command ``submod``, and then requires it to have eight
inputs and eight outputs. If the rest of the partition read a net of the
region, that net would appear as another output and stop the run.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - port
     - direction
     - driven by, in the partition
   * - ``clk``
     - in
     - partition clock
   * - ``functional_rst_n``
     - in
     - ``rst_n`` and ``bist_run`` through their pin registers (``rst_n`` raw
       when ``test_mode`` is 1)
   * - ``scan_en``
     - in
     - partition pin
   * - ``issue_pilot``, ``issue_data``, ``issue_eos``, ``issue_base``
     - in
     - burst sequencer
   * - ``bank_data``
     - in
     - bank read register
   * - ``pilot_beat_*``
     - out
     - pilot packer, to the pilot FIFO
   * - ``data_beat_*``
     - out
     - data packer, to the data FIFO

The rest of the partition is the same in both designs and reaches the region
only through these ports. If the outputs agree in every cycle for every input
sequence, the rest sees the same values in both designs, cycle by cycle, so
the partition's ports and the top's agree. ``proofs/read_path_miter.sv`` feeds
both copies from the same free inputs and checks their outputs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - from
   * - ``*_beat_valid``, ``*_beat_keep`` and ``*_beat_last`` equal
     - the cycle after the first cycle with ``functional_rst_n`` low
   * - ``*_beat_data`` equal
     - the first cycle in which the register holds a value loaded after that
       reset, by a beat or by ``scan_en``

The beat data registers have no reset. Before their first load they hold
their power-up value, which is undefined in the unmutated design too.

Two things are assumed:

- ``clk`` toggles at every solver step, since it is a free-running clock.
  The proof runs in SymbiYosys's multiclock mode, because the gated
  ``lane_clk`` and ``data_clk`` must keep their own edges (in the single-clock
  mode every register would load at every step, and the gate would not be
  modelled at all).
- ``ICGx1_ASAP7_75t_L`` behaves as the state table of its Liberty
  (``latch_posedge_precontrol``) gives it. A latch follows ``ENA`` or ``SE``
  while ``CLK`` is low and holds while it is high, and ``GCLK`` is ``CLK`` and
  the latch. ``proofs/clock_gate_cell.sv`` models it so.

No assumption is made about the partition's environment. The region's inputs,
the reset and ``scan_en`` included, are left free, so *Kushiro-REDM
interface* restricts nothing here. The SRAM model is read as a black box,
since it lies outside the region.

Command and result
==================

``make prove-mutant-top-20`` writes the mutated copy to
``build/proofs/mutant_top_20/equivalent.sv`` and runs
``proofs/mutant_top_20.sby`` (task ``equivalent``, k-induction with
``smtbmc yices``, depth 10 steps, five clock cycles) into
``build/proofs/mutant_top_20/equivalent``. The target fails unless SymbiYosys
returns PASS, so a failed, undecided or timed-out proof (timeout 1,800 s)
fails it. The runs below were made with the same recipe through ``make -f
Makefile -f proofs/proofs.mk``, before the Makefile included it.

.. code-block:: text

   engine_0.induction: ##   0:00:30  Temporal induction successful.
   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The induction closed when it had gone back to step 3 of 10.

.. list-table::
   :header-rows: 1
   :widths: 30 34 26 10

   * - target
     - mutation at line 370
     - result
     - wall s
   * - ``prove-mutant-top-20``
     - ``|((issue_pilot | issue_data) | 4'b0100)``
     - PASS, k-induction
     - 33
   * - ``prove-mutant-top-20-negative``
     - ``|((issue_pilot | issue_data) & 4'b1011)``
     - FAIL in the base case at step 9, make exits with error 2
     - 19

The process time of the passing run was 60 s, with the base case and the
induction side by side.

Negative run
============

``make prove-mutant-top-20-negative`` applies bit 2 stuck at 0 at the same
place, which is not equivalent, and must fail.

.. code-block:: text

   engine_0.basecase: ##   0:00:15  BMC failed!
   engine_0.basecase: ##   0:00:15  Assert failed in read_path_miter: read_path_miter.sv:103.7-103.52
   summary:   failed assertion read_path_miter._witness_.check_assert_read_path_miter_sv_103_3169 at read_path_miter.sv:103.7-103.52 step 9
   DONE (FAIL, rc=2)
   make: *** [proofs/proofs.mk:15: prove-mutant-top-20-negative] Error 2

In the counterexample the region is reset in cycle 0, and in cycle 1 the
sequencer issues lane 2 alone on the pilot stream. The mutated ``issue_used``
is then 0, so its rotator keeps the old lane 2. In cycle 4 the pilot packer
packs lane 2 into lane 0 and loads it with ``scan_en`` high (a reset in the
same cycle keeps ``pilot_beat_valid`` low). In cycle 5 ``pilot_beat_data``
reads 0 unmutated and 0x20 mutated in this run, and the assertion on the pilot
beat data fails.

What the proof does not cover
=============================

- The model is two-state, so an unknown is an arbitrary value. Whether the
  four-state simulator sees the same is not shown.
- The claim starts at the first reset. Before it, the registers of the region
  are undefined in both designs.
- The proof is on the RTL, where the mutants are drawn. The netlists are
  compared with the RTL by the equivalence checks of the sign-off run.
