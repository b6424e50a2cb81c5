# ============================================================================
# layout_bad_config.mk : flow settings outside the routing target
# ============================================================================

export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
