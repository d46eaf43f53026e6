===========
Top IR drop
===========

The top's share of the drop limit is 1.8%. Supply enters at the bumps, each
fed at five points on each of the two M9 straps under its pad (270 points per
net). Each partition counts with its own power on the same workload: 34.8 mW
on the functional run and 36.1 mW on the MBIST run, as the partition's own
runs measured.

=====================  ==========  =========  =========  =============================
workload               power mW    VDD drop   VSS drop   worst place
=====================  ==========  =========  =========  =============================
functional (workload)  (top run)   1.61%      (top run)  see the top's sign-off summary
all-macro MBIST        164.1       1.68%      1.50%      over u_antenna0 and u_antenna2
=====================  ==========  =========  =========  =============================

Both runs pass. The MBIST run took its activity from the testbench's
``mbist_pass`` run between 16,832 and 19,399 ns, the window in which all 36
macros run March C-. The power of the macros and of the partitions is what
their Liberty, the locked ``macro_mw`` and the partitions' own runs state, so
both drops are estimates.
