# Kushiro-REDM top level, release 1.2: the 1.1 function (the 1.0 sources with
# the slot-stop patch) laid out afresh with spare cells
design = "designs/redm_top_eco.json"
patience = 4

[files]
synth = "build/eco/synth/redm_top.v"
def = "build/redm_top_1_2/results/6_final.def"
gds = "build/redm_top_1_2/results/6_final.gds"
