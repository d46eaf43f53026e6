design = "designs/redm_top_eco.json"
patience = 4

[files]
synth = "build/eco/synth/redm_top.v"
def = "build/eco/results/6_final.def"
gds = "build/eco/results/6_final.gds"
