# ============================================================================
# place.tcl
# Supply connections after placement repair
# ============================================================================

# repair_design leaves its new buffers off the supply nets.
global_connect
