# Kushiro-REDM top level, 1.1 GHz grade: the function of release 1.7, the
# grade's top of release 1.6 changed in metal alone through its spare cells
design = "designs/redm_top_1100.json"
patience = 4

[files]
synth = "build/grade_1100_1_7/synth/redm_top.v"
def = "build/redm_top_1100_1_7/results/6_final.def"
gds = "build/redm_top_1100_1_7/results/6_final.gds"
