# Kushiro-REDM top level, release 1.7: the core handshake's mend made on the
# routed 1.6 top through its spare cells, in metal alone
design = "designs/redm_top_1_7.json"
patience = 4

[files]
synth = "build/eco17/synth/redm_top.v"
def = "build/redm_top_1_7/results/6_final.def"
gds = "build/redm_top_1_7/results/6_final.gds"
