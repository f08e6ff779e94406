# Threshold-voltage swap by slack (flow/vt_swap.tcl), for a product whose settings give this stage a target
# (TPF_VT_SWAP_PLACE in flow/product_layout.mk)
if {[info exists ::env(TPF_VT_SWAP_PLACE)]} {
  source [file join $::env(PROJECT_DIR) flow vt_swap.tcl]
  vt_swap_paths $::env(TPF_VT_SWAP_PLACE) $::env(TPF_VT_SWAP_ROUNDS) $::env(TPF_SLVT_CAP) {estimate_parasitics -placement}
}

# Buffers added by repair have no supply connection until the global connection rules are applied again.
global_connect
