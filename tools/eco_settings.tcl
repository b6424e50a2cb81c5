# ============================================================================
# eco_settings.tcl : laypnr repair settings of the revision B ECO
# ============================================================================

# The ECO's cones are few and sit on the C2V and decision paths, so area is
# cheap against period there, and repair goes on for the ends within reach.
set_effort high
set_opt_config -area_per_period 20 -close_reachable 1
