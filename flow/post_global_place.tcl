# Miss queue placement, then scan stitching by the final positions

# Each script gets a scope of its own, as a hook sourced by the flow does.
proc source_in_scope {path} {
  source $path
}
source_in_scope [file join $::env(PROJECT_DIR) flow placement_guide.tcl]
source_in_scope [file join $::env(PROJECT_DIR) flow scan_stitch.tcl]
