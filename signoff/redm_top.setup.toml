design = "designs/redm_top.json"
patience = 4

[files]
synth = "build/redm_top/synth/redm_top.v"
def = "build/redm_top/results/6_final.def"
gds = "build/redm_top/results/6_final.gds"
