# Rawson-TPF products: settings of the layout stages (included by flow/product.mk)

# The placement gate is +92 ps at SS with ideal clocks (the plan's Speed grade section), so placement swaps to a
# little above it. After the tree, the swap aims at the margin that global route and extraction took from run 9
# (38 ps from the tree to the global-route estimates, 26 ps more to sign-off).
export TPF_VT_SWAP_PLACE = 100
export TPF_VT_SWAP_CTS = 70
export TPF_VT_SWAP_ROUNDS = 4
export TPF_SLVT_CAP = 0.20

# Pins
# The west and walk spans are release 1.2's (its cache row's top and east end), and the floorplan stops unless
# every pin equals release 1.2's (flow/tpf_pins.tsv, written from its final database).
export TPF_CACHE_TOP = 43.104
export TPF_CACHE_RIGHT = 113.48
export TPF_PIN_REFERENCE = $(PRODUCT_FLOW_DIR)/tpf_pins.tsv
