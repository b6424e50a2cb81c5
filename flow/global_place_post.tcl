# ============================================================================
# global_place_post.tcl : spare islands, then scan chains
# ============================================================================

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
