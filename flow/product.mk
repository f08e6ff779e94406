# Rawson-TPF products on ASAP7: the settings that both products add to release 1.1's flow
#
# A product's own file (flow/tpf_830.mk, flow/tpf_900.mk) gives its period, design description and work folder, and
# includes this one. Both build the released RTL with the patches of eco/, copied into the work folder by
# scripts/product.mk.

PRODUCT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export ABC_CLOCK_PERIOD_IN_PS = $(TPF_CORE_PERIOD)

# Threshold voltage
# SLVT cells are loaded, and barred from synthesis and repair. flow/vt_swap.tcl alone puts them in, on the paths
# below a target after placement and again after the clock tree ahead of repair, up to a cap under the
# specification's 25% of cells. On release 1.2's routed layout at 1.111 ns, swapping the cells of the paths below
# +30 ps took 4.0% of cells to SLVT and brought the worst slack at SS from -80.4 to +44.2 ps, and on release 1.1's
# placed database, the paths below +92 ps took 4.6% from -14.5 to +96.4 ps (scripts/vt_whatif.tcl, the plan's
# Speed grade section). The fillers and decaps of all three flavours stay in the fill list, since a gap beside an
# SLVT cell takes an SLVT filler (run 13b's fill stopped on DPL-0050 with RVT and LVT fillers alone); they are
# physical cells, left out of the share.
export ASAP7_USE_VT = RVT LVT SLVT
TPF_DONT_USE = *_ASAP7_75t_SL

# Settings that only the layout stages read, hashed with the floorplan, placement and clock tree stages
include $(PRODUCT_FLOW_DIR)/product_layout.mk

include $(PRODUCT_FLOW_DIR)/config.mk
