# ============================================================================
# mersing_exc_func_static.sdc
# Functional mode: test inputs held by the chip
# ============================================================================

# Outside test the chip holds scan_en low. Placement and repair in the flow
# leave scan_en free, so that the shift paths along the chains get hold
# repair. Sign-off of the functional mode holds it.
set_case_analysis 0 [get_ports scan_en]
