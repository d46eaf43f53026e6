# Kushiro-REDM top level, release 1.3: the NUM_RB write guard made on the
# routed 1.2 top through its spare cells, in metal alone
design = "designs/redm_top_1_3.json"
patience = 4

[files]
synth = "build/eco13/synth/redm_top.v"
def = "build/redm_top_1_3/results/6_final.def"
gds = "build/redm_top_1_3/results/6_final.gds"
