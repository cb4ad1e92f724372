# ============================================================================
# mersing_exc_func_static.sdc
# Functional mode: test inputs held by the chip
# ============================================================================

# Outside test the chip holds scan_en low. The flow reads the functional
# constraints without this file, so that scan_en stays free and the shift
# paths along the chains get hold repair. Sign-off of the functional mode
# reads it after them.
set_case_analysis 0 [get_ports scan_en]
