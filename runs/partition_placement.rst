===================
Partition placement
===================

The partition was taken from synthesis through floorplan, scan flop swap, macro
placement, tap cells, power grid and global placement, then legalized, and each
constraint file was timed on the placed database at the slow corner with scan
flops, 5% OCV and 30 ps uncertainty.

First run, depth 8
==================

The outline was derived from the depth-8 cell area at 52% (219.94 x 122.04 um).
Setup met in every mode with a worst slack of +42.0 ps, on a registered stream
output::

    u_data_fifo.out_data[*] (SDFH QN) -> inverter -> port buffer -> data_re[116]
    108 ps of the 150 ps that the partition keeps: +42.0 ps

The worst register-to-register path ran from the command pin register through
the ``cmd_phase`` decode (fanouts of 33, 37 and 20) into the reservation logic,
with +97 ps. Hold before the tree was -7.6 ps at worst, which clock tree
synthesis and hold repair are expected to absorb.

Second run, depth 12
====================

With the depth at 12 the same outline read 53.8% utilization, so the core was
raised to 460 rows (124.2 um) to hold the starting utilization at 52.0%
(floorplan check: 1,123 items passed). Setup is unchanged at +42.4 ps in every
mode, and the placed netlist was proved equivalent to the RTL with ``scan_en``
held at 0.

=============  ==================  ==================
item           depth 8             depth 12
=============  ==================  ==================
die (um)       219.94 x 122.04     219.94 x 126.36
utilization    52.0%               52.0%
cells          12,979 + taps       14,641 with taps
worst setup    +42.0 ps            +42.4 ps
worst hold     -7.6 ps             -7.8 ps
SLVT share     5.1%                (not recorded)
=============  ==================  ==================

Not run: clock tree, routing and sign-off timing with extracted parasitics.
The scan chains are swapped but not stitched.
