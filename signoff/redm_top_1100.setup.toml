# Kushiro-REDM top level, 1.1 GHz grade: the function of release 1.8, the
# grade's top of release 1.7 changed in metal alone
design = "designs/redm_top_1100.json"
patience = 4

[files]
synth = "build/grade_1100_1_8/synth/redm_top.v"
def = "build/redm_top_1100_1_8/results/6_final.def"
gds = "build/redm_top_1100_1_8/results/6_final.gds"
