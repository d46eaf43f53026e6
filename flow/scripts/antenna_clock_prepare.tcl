# The tree builder would give the symbol buffer macros a tree of their own,
# clocked well before the registers around them. Their clock pins are taken off
# the clock here and hung on the register tree after it is built.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
    }
}

# clock wires on M5 rather than the platform's average of all layers
set_wire_rc -clock -layer M5
