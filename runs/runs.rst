====
Runs
====

Every run that decided something, in order. Timing is at the slow corner with
5% OCV and 30 ps setup uncertainty, ideal clocks before the clock tree. Hold is
the worst hold slack over all modes at the fast corner, before any hold repair.
Overflow is the global placer's final density overflow, since no run has been
routed yet. Area is the standard-cell area after global placement, macros
excluded.

=====================  =======  ==============  =======  =======  ========  ========  =====  ==========
run                    commit   stage reached   WNS ps   TNS ps   hold ps   overflow  DRC    area um2
=====================  =======  ==============  =======  =======  ========  ========  =====  ==========
antenna-place-depth8   bc0159f  global place    0        0        -7.6      0.099     n/a    2,700
antenna-place-depth12  bc0159f  global place    0        0        -7.8      0.100     n/a    2,825
top-place-m4m6         0c717ed  floorplan       failed   failed   n/a       n/a       n/a    n/a
top-place              0c717ed  global place    0        0        n/a       0.099     n/a    2,759
=====================  =======  ==============  =======  =======  ========  ========  =====  ==========

Records:

- *Partition sizing* (``partition_sizing.rst``): the output FIFO depth.
- *Partition placement* (``partition_placement.rst``): the outline and the first
  placed timing.
- *Top placement* (``top_placement.rst``): the side-pin layers and the first
  placed top.
