# The final extraction as the flow made it before its wire values followed the sign-off: the
# platform's setRC.tcl leaves 2-ohm vias in the database, which the extraction reads. For the
# correlation self-test only.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(DB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
