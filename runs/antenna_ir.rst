=====================
Partition IR drop
=====================

The limit on static drop holds at 1.25 times the larger of full-rate demapping
and all-macro MBIST, which leaves the partition 0.6% of the supply. The
partition's configuration was split into a shared part and two workloads: the
testbench's ``workload`` run (``signoff/redm_antenna.toml``) and its
``mbist_pass`` run over the window in which all eight macros run March C-
(``signoff/redm_antenna_mbist.toml``, mode ``mbist``).

First run
=========

With the functional workload the partition passed at 0.44%. The MBIST workload
failed::

    FAIL  ir  drop/VDD: 0.63714 % (at most 0.6), 4.46 mV at
          u_bank_h1_b3_u_macro_clock_buffer (199.044, 124.47)

Both workloads put the worst drop on a macro clock buffer in the top row, above
the macro row's pin channel. The M6 straps, which are the partition's supply
pins, started at the bottom edge of the core with a pitch of 5.4 um, so the last
pair stood at 120.4 um and the top row, where the macro clock buffers sit next
to the macros' clock pins, was fed over 5 um of M5 and the rails.

Fix
===

The M6 straps were moved up by 38 tracks (offset 2.945 um), which centres the
23 pairs in the core and leaves no row more than about 3 um from a strap.

========================  ===========  ===========
workload                  before       after
========================  ===========  ===========
functional, VDD / VSS     0.44 / 0.45  (see below)
MBIST, VDD / VSS          0.64 / n/a   0.44 / 0.50
MBIST power               36.16 mW     36.11 mW
========================  ===========  ===========

The macros' power is the Liberty's figure plus the locked 1.2 mW for each
256x128, so both drops are estimates.
