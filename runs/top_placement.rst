=============
Top placement
=============

The top was synthesized with the four partitions as black boxes and placed
with the partition's abstract written from its placed database.

First run: floorplan stopped
============================

The floorplan stopped before any placement::

    [ERROR FLW-0901] no origin on the placement grid puts the pins of redm_antenna
    on M4 and M6 on their tracks in orientation MX

The partition had its side pins on both M4 (174 pins) and M6 (131 pins). A copy
mirrored about X moves M4 and M6 track positions by different offsets, so no
origin puts both layers of the south copies on the top's tracks. The fix was in
the partition flow: every side pin is now on M4, which the specification allows
on vertical edges. The east edge needs about 26 um of M4 at two tracks a pin.

Second run
==========

With the partition's side pins on M4 the top floorplan, grid and global
placement ran through. The partitions are 219.94 x 126.36 um, the band is
50.8 um high and the channel between west and east is 11.6 um.

================================  =============================
item                              value
================================  =============================
top cells after global placement  19,994 plus 2,699 taps
band utilization                  18.1% (cells and memories)
setup WNS, TNS                    0, 0
worst endpoint                    u_antenna2/data_ready, +1.1 ps
================================  =============================

The ready inputs are the tightest paths of the top. They run from the east edge
to the west partitions, and the partition's view asks for the signal 283 ps
before the clock edge, which leaves the top 187 ps for a route of about 250 um.
They pass here with buffers placed by the flow and will need watching once the
clock tree and parasitics come in.

Not run: clock tree, routing, hold, and sign-off timing of the top.
