================
NUM_RB guard ECO
================

Release 1.3 adds the ``NUM_RB`` write guard to the routed 1.2 top through
its spare cells (*Kushiro-REDM specification*, sections Spare cells and
Release 1.3). The runs below were made with ``make route-top-1-3`` in the
working build, on the 1.2 top rebuilt to its checksum
(587e04977572d39e57ea2f33b78371bc); they are ``top-1-3-*`` in the table of
runs. The clean run of the release repeats the last one (run record
*Release 1.3*).

Runs
====

==================  ==========================================  =========================================
run                 change                                      outcome
==================  ==========================================  =========================================
top-1-3-simulated   replacements chosen by simulation alone     the solver's comparison before routing
                                                                failed at 49 endpoints
top-1-3-held        each replacement proved before it is        the comparison passed; the held-wire
                    taken                                       session stopped on a special-wire shape
                                                                type (a script error)
top-1-3             special wires of shape type ``NONE``        routed clean, every mode met at both
                                                                corners, masks M2 to M5 and V1 to V4
==================  ==========================================  =========================================

In ``top-1-3-simulated`` the search replaced ``net3934``, a buffered copy of
the core reset, by the new netlist's ``NUM_RB`` load strobe. On 8,192
random values the two differ only when an access to ``NUM_RB`` arrives, and
no endpoint in the reset's fan-out showed the difference, so simulation
took the replacement for one that mends ten endpoints with one gate. The
comparison of the edited netlist stopped the stage before routing::

    differs: ('register', 'u_control.u_merge.symbol[1]', 'D')
    differs: ('register', 'u_mbist_sequencer.u_request_sync.q', 'D')
    ...
    the edited netlist differs from the new one at 49 endpoints

Since then a replacement that simulation finds is taken only once the
solver proves every endpoint that it reaches equal to the new netlist's.
Three candidates failed the proof in ``top-1-3``::

    replacing net3934 by new net _06058_ fails the solver
    replacing _05939_ by new net _16854_ fails the solver
    replacing _05939_ by new net _06052_ fails the solver
    replace ('net', '_05940_') by new net _06053_: 9 endpoints, 2 gates
    replace ('net', '_16775_') by new net _16856_: 1 endpoints, 4 gates
    replace ('net', '_14901_') by new net _15050_: 1 endpoints, 6 gates
    the edited netlist equals the new one at all 5728 endpoints (32 as the layout left them), 40508 proofs

The change
==========

Synthesis of the 1.3 copy changed 11 register inputs against the routed 1.2
netlist (the nine ``NUM_RB`` bits, the access's error bit ``reg_err`` and
read data bit 5) and added one register, the refused flag. ``_05940_`` is
the active-low write strobe of ``NUM_RB``, which the nine bits share, so the
strobe gated with ``ENABLE`` mends all nine. The spares taken, with the
distance from each to the farthest register that it serves:

======================  ==========  =======  ========  ===================================
spare                   cell        cluster  distance  serves
======================  ==========  =======  ========  ===================================
``spare_c15_inv_0``     INVx1       c15      7.07 um   ``NUM_RB`` bits 0 to 8
``spare_c15_inv_1``     INVx1       c15      7.24 um   ``NUM_RB`` bits 0 to 8
``spare_c15_or4_0``     OR4x1       c15      9.50 um   ``NUM_RB`` bits 0 to 8
``spare_c21_inv_2``     INVx1       c21      8.26 um   ``reg_err``
``spare_c18_and3_1``    AND3x1      c18      8.67 um   ``reg_err``, the flag
``spare_c21_inv_0``     INVx1       c21      8.37 um   ``reg_err``
``spare_c18_oa21_0``    OA21x2      c18      7.18 um   ``reg_err``
``spare_c21_oa332_0``   OA332x1     c21      8.86 um   ``reg_err``
``spare_c18_inv_0``     INVx1       c18      5.02 um   read data bit 5, the flag
``spare_c18_ao332_1``   AO332x1     c18      3.56 um   read data bit 5
``spare_c18_oa332_0``   OA332x1     c18      6.21 um   read data bit 5
``spare_c18_inv_3``     INVx1       c18      6.10 um   read data bit 5
``spare_c18_ao221_0``   AO221x1     c18      2.73 um   read data bit 5
``spare_c18_oa211_0``   OA211x2     c18      4.08 um   the flag's next state
``spare_c18_flop_0``    SDFHx1      c18      3.56 um   the refused flag, read by bit 5
======================  ==========  =======  ========  ===================================

Unused inputs of used AND terms repeat one of the term's signals (the
``AO332x1`` of read data bit 5, for one); unused OR inputs stay on their
tie-low nets (``spare_c15_or4_0/D``, ``spare_c18_oa332_0/A3`` and ``B3``,
``spare_c21_oa332_0/C2``). No input needed the tie-high cell. The gates
left without loads stay placed with their inputs connected: ``_18588_``,
``_27400_``, ``_27401_``, ``_27404_``, ``_27405_``, ``_29182_`` and
``_29234_``.

The 54 nets routed again are the 14 outputs of the taken spares, 26 nets
that gained or lost a load (``scan_from_spare_c18_flop_0``, the flop's
chain net, among them) and 14 tie nets that lost an input. The session
that routed them held 26,848 nets with 510,010 shapes as special wires and
routed 578 um on M2 to M5 (149, 164, 244 and 21 um) with 772 vias and no
violation left. The stage's own log::

    eco: 54 nets to route, 14 spares and tie cells unmarked
    eco: 26848 nets held with 510010 shapes, 54 to route
    def_splice: 54 nets taken from .../spare_eco_scratch.def
    eco: 1752 spare cells marked do-not-touch

The 1,752 are the free spare gates and every spare tie cell; the 41 free
spare flops stay unmarked, as in 1.2, since the tree builder stops on a
do-not-touch flop. The scan chains traced from the 1.3 database equal the
1.2 top's.

Masks
=====

The layer-by-layer comparison of the 1.2 and 1.3 GDS files (with the
partitions merged), ``make masks-top-1-3``:

=========  ==========  ==========  ============
layer      1.2 shapes  1.3 shapes  XOR area um2
=========  ==========  ==========  ============
M2         2,461,949   2,462,226   2.35
V1         9,493,572   9,493,590   0.048
V2         1,184,546   1,184,752   0.12
M3         1,817,630   1,818,071   3.26
V3         543,344     543,486     0.077
M4         931,573     931,857     6.66
V4         535,694     535,778     0.024
M5         544,561     544,667     0.55
=========  ==========  ==========  ============

Every other layer of the 45 is unchanged, M1 included (18 more shapes, the
via enclosures, all over existing M1). No mask above M5 changes, so no net
needed a layer above M5 and none is named for one. Sign-off's frozen check
reads each new ``VIA12`` as a change on M1, so M1 is left out of its kept
layers.

Timing
======

The ECO's view (sign-off's extractor, the open timer, the partitions'
views) in every mode at both corners, against the 1.2 top timed the same
way (``build/redm_top_1_3/view`` and ``view_1_2``), in ps:

=======  ===============  =============  ===============  =============
mode     setup SS         hold SS        setup FF         hold FF
=======  ===============  =============  ===============  =============
func     54.37 (54.37)    23.72 (23.72)  222.40 (222.40)  10.51 (10.51)
shift    747.16 (748.47)  23.72 (23.72)  867.52 (868.32)  10.51 (10.51)
capture  54.37 (54.37)    23.72 (23.72)  222.40 (222.40)  10.51 (10.51)
mbist    54.37 (54.37)    23.72 (23.72)  222.40 (222.40)  10.51 (10.51)
jtag     54.37 (54.37)    23.72 (23.72)  222.40 (222.40)  10.51 (10.51)
=======  ===============  =============  ===============  =============

Figures in parentheses are 1.2's. The worst paths of the design do not pass
through the change; only shift, where the flop's chain net gained two
loads, moved by 1.3 ps. A one-off query of the same view on the 12 changed
register inputs in the functional mode gave the worst setup at the slow
corner on read data bit 5, +88.3 ps against +148.9 ps in 1.2: its new logic
is five gate levels deep, more than the two that the distance rule assumes,
and the 60.6 ps it took still left the path met. Hold on those inputs stayed
at +69.5 ps (SS) and +29.5 ps (FF). No repair was needed.

Spares after the change
=======================

``make spares-top-1-3`` (the spare report with the ECO's list) passed: the
15 taken spares match their recorded connections, and the 1,793 free ones
are on their ties. What stays in reach within 25 um of every register, at
the least: 8 ``INVx1``, 6 ``AND2x2``, 4 each of ``AND3x1``, ``AND5x1``,
``AO21x1``, ``AO32x1`` and ``AO332x1``, 2 of each other band type, 2 spare
flops on ``clk``, and 1 ``OA332x1``. Fifteen APB bridge registers near
clusters ``c18`` and ``c21`` are thereby one ``OA332x1`` short of the worked
case (specification, section Release 1.3).

.. image:: ../doc/images/redm_top_1_3_spares.png
   :width: 640
   :alt: the 1.3 top's placement with the spare clusters and the 15 taken spares

What was not checked
====================

The one-off query of the changed inputs ran in the functional mode alone.
The fault-free bench and the 1.3 gate-level runs were judged by the sign-off
command, not by a script of this stage.
