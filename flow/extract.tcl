# Parasitics of the routed block as sign-off extracts them, in a session of its own, because
# extract_parasitics drops the router's patches from the database that it reads

read_db $::env(RESULTS_DIR)/route.odb

# The kit's rules, with the via resistances that its setRC.tcl gives only to the estimates. The
# kit has one extraction corner for both timing corners.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/route.spef
