# Global placement leaves cells up to a micron inside the macro keep-outs, so the
# placed database is legalized here for the floorplan checks that read it.
detailed_placement
check_placement -verbose
