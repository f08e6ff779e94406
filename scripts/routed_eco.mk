# Routed ECO settings, read by each product's routed ECO (scripts/product.mk)

ECO_INPUTS := flow/eco.tcl scripts/routed_eco.mk

# Targets of the ECO
# Sign-off judges a register clock pin at 60 ps at the typical corner and data pins at Liberty's 320 ps at every
# corner. The ECO aims 5 ps and 10% inside those, since the nets that it routes again are judged on placement
# estimates until the final extraction.
ECO_CLOCK_PIN_SLEW_PS ?= 55
ECO_DATA_SLEW_PS ?= 320
ECO_SLEW_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 0

# Cells within this distance of a new, resized or moved cell have all their nets routed again (flow/eco.tcl,
# Neighbours).
ECO_ACCESS_HALO_UM ?= 2

# The detailed router can stop on a net that the ECO did not touch, with a pin that has no access point
# (DRT-1231). The ECO then runs again in a fresh session, where that net is routed again too. A retry in the same
# session kept the stopped route's markers, and every later iteration reported them unchanged. Pins known from an
# earlier run can be given in advance (PRODUCT_ECO_ACCESS_PINS), which saves the stopped route. A clean make gives
# none, and retries.
ECO_RUNS := 5

# One routed ECO with its retries: $(1) the flow command with the variant, $(2) the environment, $(3) the script,
# $(4) its log, $(5) the pins known in advance.
define eco_with_retries
	@pins="$(5)"; for run in $$(seq $(ECO_RUNS)); do \
	  if $(2) ECO_ACCESS_PINS="$$pins" $(1) run RUN_SCRIPT=$(CURDIR)/$(3) RUN_LOG_NAME_STEM=6_0_eco; then exit 0; fi; \
	  cp $(4) $(basename $(4))_$$run.log; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(4)); \
	  test -n "$$pin" || exit 1; \
	  echo "eco: run $$run stopped on $$pin"; \
	  pins="$$pins $$pin"; \
	done; exit 1
endef
