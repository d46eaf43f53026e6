===================
Speed grade 1.1 GHz
===================

The 1.1 GHz grade lays out the 1.3 function afresh at both levels for a core
clock period of 909 ps (*Kushiro-REDM specification*, section Speed grade
1.1 GHz). This record gives the classes of paths that decided its closure,
their slack at 1.0 GHz, at the first 1.1 GHz layout and after each change,
and the runs that led to the grade's layouts. The runs are ``antenna-1100-*``
and ``top-1100-*`` in the table of runs.

Classes of paths
================

Each figure is the worst setup slack of the class in ``func`` at the slow
corner, with 5% OCV and 30 ps uncertainty, from the open timer on the
extraction that sign-off uses, the top with the partition's timing views
(``flow/scripts_1100/slack_classes.tcl`` and ``partition_classes.tcl``).
The 1.0 GHz column is the routed 1.2 top, whose layout the 1.3 top keeps,
and the 1.0 partition. The top's columns after the first are taken before
the hold repair after routing, which moves setup by under 1 ps.

===========================  =======  ==========  ==========  ==========  ==========
class (top)                  1.0 GHz  top-1100-   top-1100-   top-1100-   top-1100
                                      first       repeaters   ports
===========================  =======  ==========  ==========  ==========  ==========
ready inputs into the west   +62.0    -2.5        +11.8       +34.3       +22.3
partitions
stream outputs to the east   +75.7    -13.9       +3.7        +21.2       +35.9
edge
merge loop                   +54.4    +40.8       +28.0       +38.9       +27.3
interval generators and      +75.7    +60.9       +37.4       +40.7       +25.1
other top logic
FFT inputs                   +108.8   +82.6       +76.9       +48.6       +68.0
command broadcast to the     +376.5   +363.5      n/r         n/r         +263.1
partitions
BIST paths to the top's      +144.7   +103.6      +154.9      +139.9      +120.2
macros
paths into the top's macros  +567.0   +438.4      n/r         n/r         +491.5
===========================  =======  ==========  ==========  ==========  ==========

===========================  =======  ================  ===============
class (partition)            1.0 GHz  antenna-1100-     antenna-1100
                                      first
===========================  =======  ================  ===============
registered inputs            +35.1    +29.9             +28.1
ready inputs (at 320, 279,   +48.2    +45.2             +23.7
249 ps)
stream outputs               +69.3    +55.4             +65.6
bank reads                   +265.7   +185.7            +227.1
rotator                      +520.0   +484.1            +434.5
BIST                         +687.2   +604.3            +604.0
other internal paths         +121.7   +68.6             +130.1
===========================  =======  ================  ===============

At the first placement, after the clock tree, the flow's estimate put the
top's worst path on a stream output at -22.6 ps, and the placement's wire
estimate timed the ready inputs at -51.0 ps, the FFT inputs at -30.0 ps and
the core reset's bound of one period at -106.4 ps (+60.9 ps once routed).
That estimate prices every wire at the platform's average layer and was up
to 50 ps off the routed figures on the band's long nets, so the table takes
the first routed layout as the grade's starting point.

Arithmetic from the 1.0 GHz slack (91 ps less) had the merge loop at -37 ps,
the ready inputs at -29 ps, the stream outputs at -15 ps and the partition
at -56 ps. The placed and routed layouts gave less: the merge loop and the
partition closed without an RTL change, and what remained were the streams
of the two west partitions, whose 540 nets cross the band to the east edge.

Runs
====

=====================  =======  ==================================================  ============================================
run                    commit   change                                              outcome
=====================  =======  ==================================================  ============================================
antenna-1100-first     427442f  the partition at 909 ps from the 1.3 sources, the   routed clean; sign-off PASS, setup +29.9 ps,
                                1.0 floorplan and scripts, ready inputs at 279 ps   hold +6.0 ps
top-1100-first         427442f  the top at 909 ps on the grade partition's views,   routed clean; setup -14.2 ps (stream
                                1.2 spare clusters                                  outputs), hold +10.2 ps
top-1100-upper         64ec5c5  the west partitions' stream nets kept on M6 and M7  41,279 routing violations in the pin fields
                                                                                    beside the channel; stopped
top-1100-repeaters     6c5550a  three fixed ``BUFx12f`` repeaters on each of the    routed clean, setup +3.7 ps, hold +10.4
                                540 nets in place of the repairs' chains            ps; sign-off 30 checks passed, frozen failed
                                                                                    (1,065 ports moved); flat setup -13.8 ps
top-1100-chains        n/r      the chains' nets marked in the database itself      setup +21.5 ps at the first routed view;
                                                                                    stopped for the next change
top-1100-ports         22e4750  the ports placed as in the 1.3 top's routed DEF     setup +20.7 ps at the first routed view
antenna-1100           e447d9f  the ready inputs at 249 ps, derived from flat       routed clean; sign-off PASS, setup +23.7 ps,
                                timing                                              hold +2.9 ps; release run PASS
top-1100               e447d9f  the top on that partition                           routed clean; sign-off PASS with the frozen
                                                                                    table, setup +22.3 ps, hold +10.3 ps
=====================  =======  ==================================================  ============================================

First layouts
-------------

The partition met 909 ps at its first layout with +29.9 ps of setup at
sign-off, against +37.3 ps at 1.0 GHz: its worst paths were the registered
command inputs, and the repair spent the slack that 1.0 GHz had left. The
top's first layout missed setup on the streams of the west partitions. In
sign-off's terms the stream outputs and the ready inputs fail together,
because the top's registers, from whose mean clock the port budgets count,
are clocked about 60 ps before the partitions' registers: moving that lead
helps one direction as much as it hurts the other. Their route took 207 ps
on the outputs::

    u_antenna2/pilot_re[55] (redm_antenna)        365.7   607.2 v
    rebuffer7807/Y (BUFx12f_ASAP7_75t_SL)          30.2   637.4 v
    ... five more buffers of the repairs ...
    rebuffer3437/Y (BUFx12f_ASAP7_75t_SL)          26.0   811.6 v
    pilot_re[311] (out)                             3.0   814.5 v
    slack (VIOLATED)                                      -13.9

Eight buffers of about 25 ps each over 250 um are mostly the cells' own
delay. The placement repair buffers a long net for slew with the platform's
average wire, and each later repair added more.

Upper layers
------------

M6 and M7 have about half the RC of M4 and M5 a micron, so the first change
kept every net of those chains on them. Global routing overflowed in the
incremental passes (1,464), and detailed routing ended with 41,279
violations, most of them shorts and via spacing within 50 um of the west
partitions' east edges, where 270 stream pins of each partition stand on M4
within 37.4 um and every net then needed a via stack at its pin. The run was
stopped.

Repeaters
---------

Each of the 540 nets now gets a fixed chain after the port buffers and scan
chains, ahead of the placement repair: the repairs' buffers are removed, and
three ``BUFx12f`` stand in the band at x = 250, 320 and 390 um, each chain in
the half of the band beside its partition. The first such run still showed
three extra buffers in some chains: the marks that kept the chains from the
repairs had been set by name, and a buffer goes in on the driver's side of a
net, so the names recorded were those of the chains' last nets. The chains
are now read back from the partition pin once the repeaters stand, and
their 2,160 nets and 1,620 repeaters are marked in the database, which the
later stages read. The ready inputs' route then took 130 ps and the stream
outputs' 145 ps.

Frozen pins
-----------

The sign-off of ``top-1100-repeaters`` passed 30 of its checks and failed
the frozen table: the top's port script places each side-edge port facing
its partition pin, and the grade partition's pin placer had put its pins
elsewhere, so 1,065 ports moved and 1,006 changed order. The grade's port
script places every port with the layer and shape that the 1.3 top's routed
DEF gives it, and fails on any port that comes out otherwise.

Ready-input budget
------------------

Flat timing of ``top-1100-repeaters`` (the project's checks) missed setup by
13.8 ps on the ready inputs of three partitions, 17.5 ps worse than the
top's view of the partition: the capturing FIFO registers are clocked 62 ps
before the mean arrival from which the budgets count, and the top's wire
from port to pin took 164 ps. With the repeaters kept, the route took 130
ps, so the partition's ready inputs were given 379 - 130 = 249 ps in place
of 279 ps. The partition at 279 ps had left 45 ps of that unused, and the
repair at 249 ps spent it on these paths.

Final layouts
-------------

``antenna-1100`` and ``top-1100`` are the grade's layouts. The partition's
sign-off passed with setup +23.7 ps and hold +2.9 ps (its worst hold, at the
fast corner, is in the functional logic), 38.1 mW and a drop of 0.38%, and
its ready inputs keep +23.7 ps at their 249 ps. The top's route of the
ready inputs took 130 ps and that of the stream outputs 145 ps, and its
hold repair after routing added or resized 203 cells. The top's sign-off
passed with its frozen table, setup +22.3 ps, hold +10.3 ps, 173.5 mW and
a drop of 1.60%. Flat timing across both levels (the project's
checks) met every mode at both corners with setup +3.6 ps and hold +2.1 ps,
the ready inputs now within the cycle.

=======================  ===================  ===================
figure                   top-1100-repeaters   top-1100
=======================  ===================  ===================
setup, sign-off          +3.7 ps              +22.3 ps
hold, sign-off           +10.4 ps             +10.3 ps
flat setup, slow         -13.8 ps             +3.6 ps
flat hold, fast          +6.8 ps              +2.1 ps
frozen pins, order       1,065 and 1,006      none
                         changed
cell area                3,908.6 um2          3,794.6 um2
wire                     378,930 um           370,417 um
power, functional        173.9 mW             173.5 mW
=======================  ===================  ===================

The stream repeaters add 1,620 ``BUFx12f`` (SLVT) to the top, which puts
its SLVT share at 21.0% (16.9% in the 1.3 top), within the 28% limit.

Layout pictures
===============

.. image:: ../doc/images/redm_antenna_1100_routed.png
   :width: 640
   :alt: the routed partition of the 1.1 GHz grade

.. image:: ../doc/images/redm_top_1100_routed.png
   :width: 640
   :alt: the routed top of the 1.1 GHz grade with the partitions merged

The pictures are drawn from the final GDS files by ``make picture-antenna-1100``
and ``make picture-top-1100``.
