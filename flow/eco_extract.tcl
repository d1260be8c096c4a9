# ------------------------------------------------------------------------------
# eco_extract.tcl : parasitics of the layout that an ECO starts from
# ------------------------------------------------------------------------------

# A session of its own, because extraction drops the router's patches from
# the database it runs on. The filled layout is extracted, as sign-off
# extracts it, and flow/eco.tcl reads the result for each corner.
read_db $::env(ECO_BASE)/6_1_fill.odb
# Via resistance of the technology LEF, as sign-off extracts
source $::env(CUT_RESISTANCE_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_base.spef
