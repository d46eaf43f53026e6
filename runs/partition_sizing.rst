=================
Partition sizing
=================

The partition was synthesized at the slow corner, with LVT and SLVT cells and
registers kept as written, at three output FIFO depths. The count is the
synthesized netlist's, before the scan swap, taps and port buffers.

=====  =======  =========  ================  ===============================
depth  cells    registers  cell area um2     synthesis timing estimate, ps
=====  =======  =========  ================  ===============================
4      9,926    2,881      (not recorded)    -2 (estimate at synthesis)
8      11,495   3,953      1,700             +2
12     12,982   5,021      (not recorded)    -4
=====  =======  =========  ================  ===============================

The plan expects about 22,000 instances per partition. Every depth in the
accepted range of 4 to 12 stays well below it, and the depth also has to be at
or above the floor of 7 that the reservation loop sets (specification, Output
FIFO depth). The depth nearest the planned size is therefore 12, which is now
the RTL default. Nothing was added to reach the planned size. After global
placement the partition holds 14,641 cells with taps, or about two thirds of
the plan.

The top was synthesized with the partitions as black boxes at 16,273 cells and
3,884 registers, against 15,000 planned. The whole design is therefore about
4 x 14,641 + 19,994 = 78,600 placed instances against the planned 103,000.

Not run: the sizing at depths 5 to 11, which cannot be nearer the plan than 12.
