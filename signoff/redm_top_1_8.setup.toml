# Kushiro-REDM top level, release 1.8: the MBIST status mend made on the
# routed 1.7 top, in metal alone
design = "designs/redm_top_1_8.json"
patience = 4

[files]
synth = "build/eco18/synth/redm_top.v"
def = "build/redm_top_1_8/results/6_final.def"
gds = "build/redm_top_1_8/results/6_final.gds"
