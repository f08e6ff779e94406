# Release 1.1's routed ECO (make eco at commit 43f8703), no longer read by the Makefile
# Routed ECO on the final layout
# The ECO repairs the final layout's last clock-pin slew, data slew and hold misses, and routes again only the
# nets that it changes. It writes the variant eco beside the flow's own results, with its own database, netlist,
# parasitics and GDS. Sign-off reads that variant with -D results=$(ECO_RESULTS).

ECO_VARIANT := eco
ECO_RESULTS := $(BUILD)/results/asap7/tpf/$(ECO_VARIANT)
ECO_INPUTS := flow/eco.tcl scripts/eco.mk

# Targets of the ECO
# Sign-off judges a register clock pin at 60 ps at the typical corner and data pins at Liberty's 320 ps at the
# slow one. The ECO aims 5 ps and 10% inside those, since the nets that it routes again are judged on placement
# estimates until the final extraction.
ECO_CLOCK_PIN_SLEW_PS ?= 55
ECO_SLEW_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 0

# Cells within this distance of a new, resized or moved cell have all their nets routed again (flow/eco.tcl,
# Neighbours).
ECO_ACCESS_HALO_UM ?= 2

# Nets routed again by name: sign-off's routing check on run 9 found the M4 end of this pool clock leaf 24 nm from
# a VDD via landing at (101.42, 62.39) um, which the detailed router had reported clean.
ECO_REROUTE_NETS ?= clknet_2_1_0_u_miss_queue.gen_pool[51].place_clock

# Parasitics of the final layout
# The final report's SPEF is the extraction that sign-off reads at every corner. Another file can be given for
# each corner.
ECO_SPEF_SLOW ?= $(RESULTS)/6_final.spef
ECO_SPEF_TYPICAL ?= $(RESULTS)/6_final.spef
ECO_SPEF_FAST ?= $(RESULTS)/6_final.spef

ECO_ENV := ECO_INPUT_DB=$(abspath $(RESULTS)/6_final.odb) ECO_INPUT_SDC=$(abspath $(RESULTS)/6_final.sdc) \
  ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_TYPICAL=$(abspath $(ECO_SPEF_TYPICAL)) \
  ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) ECO_CLOCK_PIN_SLEW_PS=$(ECO_CLOCK_PIN_SLEW_PS) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_ACCESS_HALO_UM=$(ECO_ACCESS_HALO_UM) ECO_REROUTE_NETS='$(ECO_REROUTE_NETS)'

.PHONY: eco
$(STAMPS)/eco.hash: FORCE
	$(call refresh_hash,$(ECO_INPUTS))

# The detailed router can stop on a net that the ECO did not touch, with a pin that has no access point
# (DRT-1231). The ECO then runs again in a fresh session, where that net is routed again too. A retry in the same
# session kept the stopped route's markers, and every later iteration reported them unchanged. Each routed ECO reads
# its own list of pins known from an earlier run, which saves the stopped route: TPF_ECO_ACCESS_PINS for this one,
# WALK_ERROR_ACCESS_PINS for the walk response ECO and GRADE_ECO_ACCESS_PINS for the 900 MHz grade's. A clean make
# gives none, and retries.
ECO_LOG := $(BUILD)/logs/asap7/tpf/$(ECO_VARIANT)/6_0_eco.log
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

# The final report and the GDS merge of the variant then run as they do for the flow's own results, one after the
# other: under make -j2 one call with both goals ran the merge before the report had written 6_final.def.
$(STAMPS)/eco.done: $(STAMPS)/finish.done $(STAMPS)/eco.hash
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) clean_finish
	$(call eco_with_retries,$(ORFS) FLOW_VARIANT=$(ECO_VARIANT),$(ECO_ENV),flow/eco.tcl,$(ECO_LOG),$${TPF_ECO_ACCESS_PINS:-})
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	touch $@

eco: $(STAMPS)/eco.done
