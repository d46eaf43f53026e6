# Kushiro-REDM top level, 1.1 GHz grade: the 1.3 function laid out afresh at
# 909 ps from the grade's source copy
design = "designs/redm_top_1100.json"
patience = 4

[files]
synth = "build/redm_top_1100/synth/redm_top.v"
def = "build/redm_top_1100/results/6_final.def"
gds = "build/redm_top_1100/results/6_final.gds"
