# the 1.3 top unchanged, with the 1.5 partition
design = "designs/redm_top_1_5.json"
patience = 4

[files]
synth = "build/eco13/synth/redm_top.v"
def = "build/redm_top_1_5/results/6_final.def"
gds = "build/redm_top_1_5/results/6_final.gds"
