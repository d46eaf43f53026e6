# Kushiro-REDM top level, release 1.6: the merge and APB bridge mends on the
# 1.3 function, laid out afresh with spare cells over the 1.5 partition
# The bench runs stand in the design file: the 1.3 design's ten, then the
# runs that the mended bench adds for the merge.
design = "designs/redm_top_1_6.json"
patience = 4

[files]
synth = "build/eco16/synth/redm_top.v"
def = "build/redm_top_1_6/results/6_final.def"
gds = "build/redm_top_1_6/results/6_final.gds"
