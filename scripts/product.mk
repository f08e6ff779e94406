# Products: sources, flow stages and routed ECO
# PRODUCT selects the product that the stages and checks build and judge: 830 (the default) or 900, the grade. Each
# has its settings in flow/tpf_PRODUCT.mk, its sign-off configuration in signoff/tpf_PRODUCT.toml and its work folder
# build/tpf_PRODUCT.
PRODUCT ?= 830
PRODUCT_DIR := build/tpf_$(PRODUCT)
PRODUCT_SETTINGS := flow/tpf_$(PRODUCT).mk
PRODUCT_CONFIG := signoff/tpf_$(PRODUCT).toml
PRODUCT_PERIOD := $(shell sed -n 's/^export TPF_CORE_PERIOD = //p' $(PRODUCT_SETTINGS))
STAMPS := $(PRODUCT_DIR)/stamps
RESULTS := $(PRODUCT_DIR)/results/asap7/tpf/base
ECO_RESULTS := $(PRODUCT_DIR)/results/asap7/tpf/eco
FINAL := $(ECO_RESULTS)/6_final
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(PRODUCT_SETTINGS) $(FLOW_ARGS)

# Sources
# The released rtl/, tb/ and sim/ stay as they are. A product's sources are a copy of them with the patches of eco/
# applied in turn, and a design description whose paths point into the copy and whose core clock has the product's
# period.
PRODUCT_PATCHES := eco/walk_error_rtl.patch eco/walk_error_tb.patch eco/test_port_rtl.patch eco/test_port_tb.patch
PRODUCT_SOURCES := $(wildcard rtl/*.sv tb/*.sv sim/*.sv) design.json $(PRODUCT_PATCHES) scripts/walk_error_design.py \
  $(PRODUCT_SETTINGS)

$(STAMPS)/copy.hash: FORCE
	$(call refresh_hash,$(PRODUCT_SOURCES))

$(PRODUCT_DIR)/design.json: $(STAMPS)/copy.hash
	test -n "$(PRODUCT_PERIOD)"
	rm -rf $(PRODUCT_DIR)/rtl $(PRODUCT_DIR)/tb $(PRODUCT_DIR)/sim
	mkdir -p $(PRODUCT_DIR)
	cp -r rtl tb sim $(PRODUCT_DIR)/
	for patch in $(PRODUCT_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(PRODUCT_DIR) < $$patch || exit 1; done
	$(PYTHON) scripts/walk_error_design.py design.json $(PRODUCT_DIR) $@ $(PRODUCT_PERIOD)

# Review cases in the copy: each case of tests/cases/faults with its paths moved into the product's copy
PRODUCT_FAULTS := $(addprefix $(PRODUCT_DIR)/faults/,$(notdir $(wildcard tests/cases/faults/*.patch)))

$(PRODUCT_DIR)/faults/%.patch: tests/cases/faults/%.patch
	@mkdir -p $(@D)
	sed -e 's#^\(---\|+++\) \([ab]\)/\(build/tpf/walk_error/\)\?rtl/#\1 \2/$(PRODUCT_DIR)/rtl/#' $< > $@
	grep -q '^+++ [ab]/$(PRODUCT_DIR)/rtl/' $@

.PHONY: copy bench
copy: $(PRODUCT_DIR)/design.json $(PRODUCT_FAULTS)

bench: copy
	signoff run $(PRODUCT_CONFIG) --only lock,design,bench --out $(PRODUCT_DIR)/signoff-bench

# Flow
# Release 1.1's stages and scripts with the product's settings. Synthesis hashes the copy's RTL and the settings
# beside the shared inputs. The layout stages' settings and the pin comparison are read from the floorplan on, the
# threshold-voltage swap from placement on.
SYNTH_INPUTS = $(CONSTRAINTS) flow/config.mk flow/floorplan.mk flow/route.mk flow/scan_insert.tcl $(PRODUCT_SETTINGS) \
  flow/product.mk $(PRODUCT_DIR)/rtl/*.sv
PRODUCT_FLOORPLAN_INPUTS := flow/product_layout.mk flow/pin_check.tcl flow/tpf_pins.tsv
PRODUCT_PLACE_INPUTS := flow/vt_swap.tcl

$(STAMPS)/synth.hash: $(PRODUCT_DIR)/design.json
$(eval $(call flow_stages,$(STAMPS),$(ORFS),$$(SYNTH_INPUTS),$(PRODUCT_FLOORPLAN_INPUTS),$(PRODUCT_PLACE_INPUTS)))

.PHONY: synth floorplan place cts route finish
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
finish: $(STAMPS)/finish.done

# Routed ECO of the final layout
# flow/eco.tcl repairs the final layout's last clock-pin slew, data slew, setup and hold misses and routes again only
# the nets that it changes, into the variant eco beside the flow's own results. Its repair may use SLVT cells
# (TPF_DONT_USE empty), whose swaps fix setup without moving a cell. The final report and the GDS merge of the
# variant then run one after the other: under make -j2 one call with both goals ran the merge before the report had
# written 6_final.def.
include scripts/routed_eco.mk

ECO_LOG := $(PRODUCT_DIR)/logs/asap7/tpf/eco/6_0_eco.log
ECO_ENV := ECO_INPUT_DB=$(abspath $(RESULTS)/6_final.odb) ECO_INPUT_SDC=$(abspath $(RESULTS)/6_final.sdc) \
  ECO_SPEF_SLOW=$(abspath $(RESULTS)/6_final.spef) ECO_SPEF_TYPICAL=$(abspath $(RESULTS)/6_final.spef) \
  ECO_SPEF_FAST=$(abspath $(RESULTS)/6_final.spef) ECO_CLOCK_PIN_SLEW_PS=$(ECO_CLOCK_PIN_SLEW_PS) \
  ECO_DATA_SLEW_PS=$(ECO_DATA_SLEW_PS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ACCESS_HALO_UM=$(ECO_ACCESS_HALO_UM) ECO_REROUTE_NETS=

$(STAMPS)/eco.hash: FORCE
	$(call refresh_hash,$(ECO_INPUTS))

$(STAMPS)/eco.done: $(STAMPS)/finish.done $(STAMPS)/eco.hash
	$(ORFS) FLOW_VARIANT=eco clean_finish
	$(call eco_with_retries,$(ORFS) FLOW_VARIANT=eco TPF_DONT_USE=,$(ECO_ENV),flow/eco.tcl,$(ECO_LOG),$${PRODUCT_ECO_ACCESS_PINS:-})
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	touch $@

.PHONY: eco
eco: $(STAMPS)/eco.done

# The product's period
# The product's settings, design description and every constraints file that its flow wrote (all but synthesis' copy
# of the source SDC, which reads the period at run time) hold no period of the other product, and each of those
# constraints files creates core_clk at the product's period (scripts/period_check.py).
PERIOD_FORBIDDEN := $(if $(filter 900,$(PRODUCT)),1205,1111)
PRODUCT_LIMITS := $(if $(filter 900,$(PRODUCT)),signoff/tpf_900.limits.toml,signoff/tpf.limits.toml)

.PHONY: period-check
period-check: $(STAMPS)/synth.done
	$(ORFS) print-ABC_CLOCK_PERIOD_IN_PS print-TPF_CORE_PERIOD > $(PRODUCT_DIR)/period_settings.txt
	$(PYTHON) scripts/period_check.py --period-ps $(PRODUCT_PERIOD) --forbid-ps $(PERIOD_FORBIDDEN) $(PRODUCT_CONFIG) \
	  $(PRODUCT_LIMITS) signoff/tpf_common.toml $(PRODUCT_SETTINGS) $(PRODUCT_DIR)/design.json \
	  $(PRODUCT_DIR)/period_settings.txt $$(ls $(RESULTS)/*.sdc $(ECO_RESULTS)/*.sdc 2>/dev/null | grep -v '/1_2_yosys.sdc$$')

# Failing endpoints by unit
# Setup at SS of CLASSES_DB with the product's period and Liberty (SLVT included), grouped by start and end unit
# (scripts/timing_classes.py). With CLASSES_SPEF, routed parasitics and propagated clocks; without, placement
# estimates and ideal clocks.
CLASSES_DB ?= $(RESULTS)/3_place.odb
CLASSES_SPEF ?=
CLASSES_SLACK_MAX ?= 0
CLASSES_OUT ?= $(PRODUCT_DIR)/timing_classes

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(CLASSES_OUT)
	set -o pipefail; $(ORFS) CLASSES_DB=$(abspath $(CLASSES_DB)) \
	  CLASSES_SPEF=$(if $(CLASSES_SPEF),$(abspath $(CLASSES_SPEF))) CLASSES_SDC=$(CURDIR)/constraints/tpf_func.sdc \
	  CLASSES_SLACK_MAX=$(CLASSES_SLACK_MAX) CLASSES_REPORT=$(abspath $(CLASSES_OUT))/paths.rpt \
	  WORK_HOME=$(abspath $(CLASSES_OUT))/work run RUN_SCRIPT=$(CURDIR)/scripts/timing_classes.tcl \
	  RUN_LOG_NAME_STEM=timing_classes | grep -E '^(timing_classes|worst slack|tns|Error)'
	$(PYTHON) scripts/timing_classes.py $(CLASSES_OUT)/paths.rpt --csv $(CLASSES_OUT)/classes.csv

# SLVT estimate on a database, with the product's period (scripts/vt_whatif.tcl); nothing is written back
WHATIF_DB ?= $(FINAL).odb
WHATIF_SPEF ?=
WHATIF_TARGET ?= 30
WHATIF_FLOPS ?= 0
WHATIF_ROUNDS ?= 4
WHATIF_OUT ?= $(PRODUCT_DIR)/vt_whatif

.PHONY: vt-whatif
vt-whatif:
	@mkdir -p $(WHATIF_OUT)
	set -o pipefail; $(ORFS) WHATIF_DB=$(abspath $(WHATIF_DB)) \
	  WHATIF_SPEF=$(if $(WHATIF_SPEF),$(abspath $(WHATIF_SPEF))) WHATIF_SDC=$(CURDIR)/constraints/tpf_func.sdc \
	  WHATIF_TARGET=$(WHATIF_TARGET) WHATIF_FLOPS=$(WHATIF_FLOPS) WHATIF_ROUNDS=$(WHATIF_ROUNDS) \
	  WHATIF_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  WORK_HOME=$(abspath $(WHATIF_OUT))/work run RUN_SCRIPT=$(CURDIR)/scripts/vt_whatif.tcl \
	  RUN_LOG_NAME_STEM=vt_whatif | grep -E '^(vt_whatif|vt_swap|Error)'
