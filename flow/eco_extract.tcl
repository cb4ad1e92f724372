# ============================================================================
# eco_extract.tcl
# Parasitics of the routed database for the ECO
# ============================================================================

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc

# Sign-off times the slow corner with maximum and the fast corner with
# minimum RC, about 12% above and below the kit's nominal rules. The same
# scaling here keeps the repair from working against an optimistic view.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef

adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT)_slow.spef

adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT)_fast.spef
