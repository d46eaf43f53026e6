# done takes the engines' joint done without the core reset, and the load
# enable of the fail bits drops the reset
eco_reconnect {u_mbist_sequencer.mbist_done$_SDFF_PP0_} {D} {_17478_}
eco_reconnect {_30920_} {B} {_17478_}

# the hold term drops the reset: its shared AND takes the NAND of done and the
# joint done on both inputs, and the two fail bits whose gates take the reset
# themselves take that NAND in its place
eco_reconnect {_30918_} {B} {_17479_}
eco_reconnect {_30927_} {A2} {_17479_}
eco_reconnect {_30937_} {A2} {_17479_}
