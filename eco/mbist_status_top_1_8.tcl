# done takes the engines' joint done without the core reset, the load enable
# of the fail bits drops the reset, and their hold term becomes its inverse
eco_reconnect {u_mbist_sequencer.mbist_done$_SDFF_PP0_} {D} {_17098_}
eco_reconnect {_30117_} {A} {_17098_}
eco_reconnect {_30115_} {A} {_17102_}
