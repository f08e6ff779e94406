# Rawson-TPF build and checks

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Each product's variables (PRODUCT, PRODUCT_DIR, STAMPS, RESULTS, ORFS) come from scripts/product.mk, below.
CONSTRAINTS := $(wildcard constraints/*.sdc)
# config.mk includes the other settings files, and the repair margins of route.mk reach every stage, so a change to
# them reruns the whole flow. clock_tree.mk serves the clock tree stage only. Each later stage hashes only the
# scripts that it reads, so that a change reruns the flow from the stage it touches.
FLOORPLAN_INPUTS := flow/floorplan.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS := flow/post_global_place.tcl flow/placement_guide.tcl flow/scan_stitch.tcl flow/pre_resize.tcl flow/post_detail_place.tcl scripts/scan_chains.tcl
CTS_INPUTS := flow/clock_tree.mk flow/pre_cts.tcl flow/post_cts.tcl
ROUTE_INPUTS := flow/route.mk
FINISH_INPUTS := flow/final_report.tcl

.PHONY: all model ci clean FORCE
all: eco

# Stages
# Each stage reruns when the content of its inputs changes, not their dates. A stamp holds the hash of the inputs
# and is rewritten only when that hash differs, so make sees a new date only after a real change.
define refresh_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(FLOW_ARGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The stages of one product's flow
# $(1) is the stamp folder, $(2) the flow command and $(3) the synthesis inputs. $(4) and $(5) are the scripts and
# settings that only the products' flow reads: $(4) hashed from the floorplan on, $(5) from placement on. Each
# product builds with its own stamps (scripts/product.mk).
define flow_stages
$(1)/synth.hash: FORCE
	$$(call refresh_hash,$(3))

$(1)/floorplan.hash: FORCE
	$$(call refresh_hash,$$(FLOORPLAN_INPUTS) $(4))

$(1)/place.hash: FORCE
	$$(call refresh_hash,$$(PLACE_INPUTS) $(4) $(5))

$(1)/cts.hash: FORCE
	$$(call refresh_hash,$$(CTS_INPUTS) $(4) $(5))

$(1)/route.hash: FORCE
	$$(call refresh_hash,$$(ROUTE_INPUTS) $(4) $(5))

$(1)/finish.hash: FORCE
	$$(call refresh_hash,$$(FINISH_INPUTS))

$(1)/synth.done: $(1)/synth.hash
	$(2) clean_synth
	$(2) synth
	touch $$@

$(1)/floorplan.done: $(1)/synth.done $(1)/floorplan.hash
	$(2) clean_floorplan
	$(2) do-floorplan
	touch $$@

$(1)/place.done: $(1)/floorplan.done $(1)/place.hash
	$(2) clean_place
	$(2) do-place
	touch $$@

$(1)/cts.done: $(1)/place.done $(1)/cts.hash
	$(2) clean_cts
	$(2) do-cts
	touch $$@

$(1)/route.done: $(1)/cts.done $(1)/route.hash
	$(2) clean_route
	$(2) do-route
	touch $$@

$(1)/finish.done: $(1)/route.done $(1)/finish.hash
	$(2) clean_finish
	$(2) do-finish
	$(2) do-gds
	touch $$@
endef

# Products
include scripts/product.mk

# Clock tree and threshold voltage figures
# Measured on the product's final layout, or on another database given as CLOCK_DB (4_cts.odb, for example). Its
# SPEF is used when one lies beside it.
CLOCK_DB ?= $(FINAL).odb
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_DB)).spef)
CLOCK_CORNERS := slow fast typical
SLVT_NETLIST ?= $(FINAL).v

.PHONY: clock-check slvt-check
clock-check:
	@set -o pipefail; status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CHECK_DB=$(abspath $(CLOCK_DB)) CLOCK_CHECK_SPEF=$(abspath $(CLOCK_SPEF)) CLOCK_CHECK_CORNER=$$corner \
	    CLOCK_CHECK_OUT=$(abspath $(PRODUCT_DIR)/clock_tree) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_check.tcl RUN_LOG_NAME_STEM=clock_tree_$$corner \
	    | grep -E '^(PASS|FAIL|  |clock_tree_check|Error)' || status=1; \
	done; \
	exit $$status

slvt-check:
	$(PYTHON) scripts/slvt_share.py $(SLVT_NETLIST)

# Placement report
# Long nets between the legs, setup at the slow corner and the congestion estimate of the placed design (or
# REPORT_DB), with the unit picture beside it.
REPORT_DB ?= $(RESULTS)/3_place.odb
REPORT_OUT := $(PRODUCT_DIR)/placement_report

.PHONY: placement-report
placement-report: $(STAMPS)/place.done
	@mkdir -p $(REPORT_OUT)
	QT_QPA_PLATFORM=offscreen REPORT_DB=$(abspath $(REPORT_DB)) REPORT_SDC=$(abspath $(RESULTS)/3_place.sdc) \
	  REPORT_PICTURE=$(abspath $(REPORT_OUT)/congestion.png) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placement_report.tcl RUN_LOG_NAME_STEM=placement_report \
	  | grep -E '^(placement_report|  |worst slack|tns|Error)'
	openroad -python -exit -no_splash scripts/layout_picture.py $(REPORT_DB) $(REPORT_OUT)/units.png

# Scan chains
# Traced from the placed database, or from another one given as SCAN_DB (the final layout, for example).
SCAN := $(PRODUCT_DIR)/scan
SCAN_DB ?= $(RESULTS)/3_place.odb
SCAN_BUILT ?= $(STAMPS)/place.done

.PHONY: scan-check scan-shift
scan-check: $(SCAN_BUILT)
	SCAN_DB=$(SCAN_DB) SCAN_DIR=$(SCAN) openroad -no_init -exit scripts/scan_chains.tcl
	$(PYTHON) scripts/scan_chains.py $(SCAN)/scan_chains.tsv $(SCAN)/tpf.v

scan-shift: scan-check
	$(PYTHON) scripts/scan_shift.py $(SCAN)/tpf.v $(SCAN)/scan_chains.tsv --out $(SCAN)/shift

# IR drop at 1.25 times the heavier of the streaming and BIST loads, utilization on the L and the four-state reset
# simulation. The streaming load takes the activity that the sign-off run records for the sustained-workload run.
IR_DB ?= $(FINAL).odb
IR_SPEF ?= $(FINAL).spef
IR_ACTIVITY ?= $(PRODUCT_DIR)/signoff/activity/activity.tcl
PLACED_DB ?= $(RESULTS)/3_place.odb
FINAL_DB ?= $(FINAL).odb
FINAL_NETLIST ?= $(FINAL).v

.PHONY: ir-check utilization-check reset-check reset-check-netlist
ir-check:
	IR_DATABASE=$(abspath $(IR_DB)) IR_SOURCES=$(CURDIR)/signoff/tpf_common.toml IR_ACTIVITY=$(abspath $(IR_ACTIVITY)) \
	  IR_SPEF=$(abspath $(IR_SPEF)) IR_FOLDER=$(abspath $(PRODUCT_DIR)/ir) IR_CORE_PERIOD=$(PRODUCT_PERIOD) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ir_drop.tcl RUN_LOG_NAME_STEM=ir_check

# The L's utilization is a target of the placed design (52% at the start); the final figure is printed beside it.
utilization-check:
	openroad -python -exit -no_splash scripts/check_floorplan.py $(PLACED_DB)
	openroad -python -exit -no_splash scripts/check_floorplan.py $(FINAL_DB) --utilization 0 100

reset-check: $(PRODUCT_DIR)/design.json
	$(PYTHON) scripts/reset_xcheck.py --design $(PRODUCT_DIR)/design.json --out $(PRODUCT_DIR)/reset_xcheck

reset-check-netlist: $(PRODUCT_DIR)/design.json
	$(PYTHON) scripts/reset_xcheck.py --design $(PRODUCT_DIR)/design.json --netlist $(FINAL_NETLIST) \
	  --out $(PRODUCT_DIR)/reset_xcheck_netlist

# Check scripts on bad inputs
.PHONY: selftest selftest-quick
selftest-quick: $(STAMPS)/place.done
	PLACED_DB=$(PLACED_DB) scripts/selftest.sh --quick

selftest: $(STAMPS)/cts.done
	PLACED_DB=$(PLACED_DB) CTS_DB=$(RESULTS)/4_cts.odb scripts/selftest.sh

# Sign-off
# make signoff judges both products, each built to its routed ECO: signoff-830 and signoff-900, side by side under
# make -j2. A product's sign-off runs the command on its configuration and then the project's own scripts on its
# final layout. Every step runs, and the target fails if any of them failed. The grade's frozen pins are compared
# with the 830 MHz product's final database, so its sign-off waits for that layout too.
# With every run on all 15 cores, three at once left 9 GB of 48 free within three minutes and stalled the machine,
# and on 5 cores each 5 GB within eight. So each run takes SIGNOFF_JOBS cores and waits for one of two slots
# (scripts/signoff_slot.sh). SIGNOFF_ARGS passes options such as --record to the sign-off command.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 7
SIGNOFF_RUN = scripts/signoff_slot.sh signoff run
# Only SIGNOFF PASS is signed off, and the command exits 0 on SIGNOFF OPEN too: the run's last line must say PASS.
signoff_passed = { tail -n 1 $(1) | grep -q '^SIGNOFF PASS ' || { echo "FAIL $(1) does not end SIGNOFF PASS"; false; }; }

PRODUCT_CHECKS ?= pin-check scan-shift clock-check slvt-check ir-check utilization-check reset-check reset-check-netlist
PRODUCT_LAYOUT := SCAN_DB=$(CURDIR)/$(FINAL).odb SCAN_BUILT=

.PHONY: signoff signoff-830 signoff-900 layout-830 layout-900 product-signoff checks pin-check
signoff: signoff-830 signoff-900

layout-830 layout-900: layout-%:
	$(MAKE) --no-print-directory PRODUCT=$* eco

signoff-830: layout-830
	$(MAKE) --no-print-directory PRODUCT=830 product-signoff

signoff-900: layout-900 layout-830
	$(MAKE) --no-print-directory PRODUCT=900 product-signoff

product-signoff: $(STAMPS)/eco.done $(PRODUCT_FAULTS)
	@set -o pipefail; status=0; \
	$(SIGNOFF_RUN) $(PRODUCT_CONFIG) -j $(SIGNOFF_JOBS) --out $(PRODUCT_DIR)/signoff $(SIGNOFF_ARGS) \
	  > $(PRODUCT_DIR)/signoff.log 2>&1 || status=1; \
	cat $(PRODUCT_DIR)/signoff.log; \
	$(call signoff_passed,$(PRODUCT_DIR)/signoff.log) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# The project's own scripts on the product's final layout (PRODUCT_CHECKS names a subset)
checks:
	@status=0; \
	for check in $(PRODUCT_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(PRODUCT_LAYOUT) || { status=1; echo "FAIL $$check"; }; \
	done; \
	exit $$status

# Every pin of the final layout against release 1.2's (flow/tpf_pins.tsv), as the floorplan compared them
pin-check:
	PIN_TABLE_DB=$(FINAL).odb PIN_CHECK_REFERENCE=flow/tpf_pins.tsv openroad -no_init -exit -no_splash flow/pin_check.tcl

# Hand-off views of the final layouts
include scripts/handoff.mk

# Each product from a clean checkout, with its sign-off, own scripts and hand-off: make -j2 release-830 or
# make -j2 release-900. The grade's builds the 830 MHz product's layout too, for its frozen pins.
.PHONY: release-830 release-900
release-830: signoff-830
	$(MAKE) --no-print-directory handoff-830
release-900: signoff-900
	$(MAKE) --no-print-directory handoff-900

# Protocol models
model:
	$(MAKE) -C model

# Landing checks
ci:
	scripts/ci_checks.sh

clean:
	rm -rf build/tpf_830 build/tpf_900 build/ci
