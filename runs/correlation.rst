===========================
Top timing against sign-off
===========================

The flow repaired the top's hold with 10 ps in hand (``HOLD_SLACK_MARGIN``),
yet sign-off of release 1.0 read 1.6 ps at the fast corner in the ``func``
mode, on the ``fft_re`` inputs into ``u_antenna2``. The flow's settings put
5.6 ps of that down to loading both corners in one session. This record
traces the gap on the routed 1.0 top and gives a timing view that reads as
sign-off does.

Sign-off's figures were first reproduced in a session of its own timer, on its
layout, its extraction and the ``func`` constraints, one corner a session
(hold 1.60 ps at FF, setup 51.57 ps at SS, as in its report). Then one input at
a time was moved to the flow's, in the router's timer on the flow's database.
Every figure is the worst slack in ps, with 5% OCV.

===  ==================================================  ========  ===========  ========
row  view                                                hold FF   ``fft_re``   setup SS
                                                                   hold FF
===  ==================================================  ========  ===========  ========
0    sign-off, its own report                            1.60      1.60         51.57
1    sign-off's timer, own session, same inputs          1.60      1.60         51.57
2    router's timer on the flow's database               1.46      1.46         35.82
3    the flow's Liberty set (LVT and SLVT only)          1.46      1.46         35.82
4    both corners in one session, a SPEF a corner        1.45      1.45         35.88
5    one ``read_spef`` for both corners                  1.45      1.45         35.88
6    the flow's extraction (``6_final.spef``)            3.66      3.66         38.20
7    the flow's constraints (``flow.sdc``)               3.66      3.66         38.20
8    the SDC as the flow wrote it (its final report)     4.37      4.37         39.11
9    placement estimates in place of the extraction      10.00     10.00        -3.37
10   the tree's database and SDC, placement estimates    10.01     10.04        19.01
11   global-route estimates, routed database             10.01     15.39        13.15
===  ==================================================  ========  ===========  ========

Row 10 is the view in which the flow repaired hold after the tree, and it
equals that step's log (setup 19.0, hold 10.0). Row 11 reads 10.01 where the
global-route step logged 10.10.

Cause
=====

Of the 8.4 ps between rows 1 and 9, 5.6 ps come from the estimated wires on
which the flow repaired hold (row 9). The flow's own extraction adds 2.2 ps
(row 6), and the reference register that the written SDC fixed at the tree
0.7 ps (row 8), while the router's timer takes back 0.15 ps (row 2). Over the
68 ``fft`` endpoints under 60 ps the median gap of row 9 is 7.9 ps. Loading
both corners changed nothing (rows 3 to 5), nor did the Liberty set (no RVT
cell is placed), the partition's view (both read the same file) or the
driving cells (equal port slews). In sign-off's timer, unlike the router's, a
single ``read_spef`` in a two-corner session moved the fast-corner hold by
-2.6 ps, so the SPEF must be read with ``-corner`` for each corner there.

The estimates price the clock trunk short. Behind the wire after
``clock_trunk_0`` (188 ps of slew at FF), ``clock_trunk_1`` switches 25 ps
(early) to 29 ps (late) sooner on placement estimates than extracted. An input
port is launched at its reference register's early clock and captured at the
partition's late clock, with no reconvergence credit for the trunk that both
paths share. Its hold slack therefore loses the trunk's whole spread between
late and early, and the partition's branch counts at its late delay. Both are
shorter on estimates, so the partition's clock came 36 ps sooner against 28 ps
for the reference register::

    fft_re[92] -> u_antenna2/fft_re[28], FF       reference  u_antenna2/clk  slack
    sign-off's timer, sign-off's extraction        239.54     184.76          1.60
    flow's final report                            235.56     178.61          4.37
    placement estimates                            211.71     148.49         10.00
    global-route estimates                         231.55     164.92         15.39

With placement estimates on the data nets alone (clock nets extracted) the
worst ``fft`` hold was 5.22 ps, and with estimates on the clock nets alone
9.15 ps, so the clock nets carry 4.8 of the 5.6 ps.

Output ports
============

The router's timer takes the capture edge of an output's setup check from
the reference register's early clock arrival, less the shared trunk's
pessimism, where sign-off's timer takes its late arrival. At SS that is
29.2 ps (``data_re[66]`` reads 35.82 ps against sign-off's 64.98 ps), and it
sets the router's worst setup in rows 2 to 8. No wire model moves it.

Timing view
===========

The view for the ECO's repair loads both corners in one session of the
router, reads sign-off's extraction with ``read_spef -corner`` for each
corner, reads the ``func`` constraints afresh with the tree built, and states
the setup side of every output budget again against its reference
register's late arrival at the slow corner. The fast corner's output setup
then reads kinder than sign-off's, which does not bind there.

==========  =========  ========  ==========
check       sign-off   view      difference
==========  =========  ========  ==========
hold, FF    1.60       1.45      -0.15
setup, SS   51.57      51.62     +0.05
hold, SS    13.80      13.58     -0.22
setup, FF   220.19     220.38    +0.19
==========  =========  ========  ==========

Without the restated outputs the view reads 35.88 ps of setup at SS, and with
the router's own extraction in place of sign-off's 3.66 ps of hold at FF. In
sign-off's timer the same script reads 1.56 and 51.45 ps. Under 10 ps of hold
at FF, sign-off counts 89 endpoints and the view 88. Of the 7,879 hold
endpoints under 60 ps, 1,233 read more than 1 ps lower in the view and none
higher by more than 0.9 ps. The largest gaps lie behind ``AO32x1`` and
``AO332x1`` gates, whose early delay the router reads up to 7 ps shorter
(13.3 ps on ``entry0_end[5]``), and none of them is under 24 ps in the view.

Hand-off parasitics
===================

Both SPEF files of a level were the flow's one extraction. Timed one corner a
session on the routed 1.0 netlists, against sign-off's extraction:

=========  =====  ======  ========  ========  ==========
level      check  corner  hand-off  sign-off  difference
=========  =====  ======  ========  ========  ==========
top        setup  SS      48.42     51.77     -3.35
top        hold   FF      3.74      1.50      +2.24
partition  setup  SS      35.39     37.23     -1.84
partition  hold   FF      4.99      5.41      -0.42
=========  =====  ======  ========  ========  ==========

From release 1.1 the hand-off SPEF files are made by the open extractor with
the platform's rules and with the cut resistances of the platform's RC
settings, V0 at 0 and V9 as V8 (``flow/scripts/extract_parasitics.tcl``). On
the 1.0 top's DEF that gave sign-off's ``SS.spef`` of the 1.0 run byte for
byte but for its date line, and the manifest checks that equality whenever a
sign-off run of the same layout is in the build.

ECO view
========

The ECO's repair is decided on the same extraction of the edited layout,
read for each corner, with the ``func`` constraints, timed by the open timer
in one session with both corners. The router's session of the recipe above
is kept beside it in the log. On the changed top, before any repair, against
the ECO's sign-off run of the same layout:

==========  =========  ===========  ==============  ================
check       sign-off   open timer   router, recipe  open timer diff.
==========  =========  ===========  ==============  ================
setup, SS   51.54      51.42        48.57           -0.12
hold, SS    13.80      13.66        13.59           -0.14
setup, FF   220.17     220.20       220.36          +0.03
hold, FF    1.62       1.58         1.47            -0.04
==========  =========  ===========  ==============  ================

The router's session reads the worst setup at SS 2.97 ps lower, on
``mbist_active`` into ``u_control.u_list_ring.level[8]`` (48.57 ps, which
sign-off times at 53.96 ps): the change loads that path's nets, and the
router's cell delays there are longer than sign-off's, as they are behind the
``AO32x1`` and ``AO332x1`` gates above. Since that is outside about 2 ps, the
open timer's view decides the repair. The 1.0 scripts are unchanged, and the
comment in the top's flow settings that puts 5.6 ps on loading both corners
stands as written there although the rows above show the cause to be the
estimated wires.

Not run
=======

The 1.0 view of the recipe was not used for a repair, and no 1.0 layout was
changed. Only the ``func`` mode was compared, in the 1.0 view and in the ECO
view. The repair views of rows 10 and 11 are the databases after their
repair, not before it. The ECO needed no repair, so no view was timed after
one. The top's figures rest on the partition's timing view.
