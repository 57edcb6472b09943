source $::env(FLOW_COMMON)/spares.tcl

# SETUP REPAIR AT PLACEMENT
# The placement stage sizes only for slew and load. Setup is repaired here as well, so that the
# placed timing is judged on the netlist that the clock tree will get. The detailed placement step
# sources the platform's wire values again after loading, so the sign-off's are set once more.
source $::env(FLOW_COMMON)/corner_rc.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
