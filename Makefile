# Rawson-TPF build and checks

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

BUILD := build/tpf
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/tpf/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk $(FLOW_ARGS)

RTL := design.json $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
# config.mk includes the other settings files, and the repair margins of route.mk reach every stage, so a change to
# them reruns the whole flow. clock_tree.mk serves the clock tree stage only. Each later stage hashes only the
# scripts that it reads, so that a change reruns the flow from the stage it touches.
SYNTH_INPUTS := $(RTL) $(CONSTRAINTS) flow/config.mk flow/floorplan.mk flow/route.mk flow/scan_insert.tcl
FLOORPLAN_INPUTS := flow/floorplan.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS := flow/post_global_place.tcl flow/placement_guide.tcl flow/scan_stitch.tcl flow/pre_resize.tcl flow/post_detail_place.tcl scripts/scan_chains.tcl
CTS_INPUTS := flow/clock_tree.mk flow/pre_cts.tcl flow/post_cts.tcl
ROUTE_INPUTS := flow/route.mk
FINISH_INPUTS := flow/final_report.tcl

.PHONY: all synth floorplan place model bench ci clean FORCE
all: place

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
# settings that only this product's flow reads: $(4) hashed from the floorplan on, $(5) from placement on. Release 1.1
# builds with the stamps below; the 900 MHz grade (scripts/tpf_900.mk) builds with its own.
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

$(eval $(call flow_stages,$(STAMPS),$(ORFS),$(SYNTH_INPUTS)))

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# Clock tree, routing and GDS
.PHONY: cts route finish
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
finish: $(STAMPS)/finish.done

# Routed ECO of the final layout, into its own results folder
include scripts/eco.mk

# Walk response ECO of release 1.2
include scripts/walk_error.mk

# 900 MHz grade
include scripts/tpf_900.mk

# Clock tree and threshold voltage figures
# Measured on the final layout, or on another database given as CLOCK_DB (4_cts.odb, for example). Its SPEF is
# used when one lies beside it.
# CHECK_ORFS and CHECK_OUT give another product's flow settings and output folder (the 900 MHz grade's, in
# scripts/tpf_900.mk).
CHECK_ORFS ?= $(ORFS)
CHECK_OUT ?= $(BUILD)
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_DB)).spef)
CLOCK_CORNERS := slow fast typical
SLVT_NETLIST ?= $(RESULTS)/6_final.v

.PHONY: clock-check slvt-check
clock-check:
	@set -o pipefail; status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CHECK_DB=$(abspath $(CLOCK_DB)) CLOCK_CHECK_SPEF=$(abspath $(CLOCK_SPEF)) CLOCK_CHECK_CORNER=$$corner \
	    CLOCK_CHECK_OUT=$(abspath $(CHECK_OUT)/clock_tree) \
	    $(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_check.tcl RUN_LOG_NAME_STEM=clock_tree_$$corner \
	    | grep -E '^(PASS|FAIL|  |clock_tree_check|Error)' || status=1; \
	done; \
	exit $$status

slvt-check:
	$(PYTHON) scripts/slvt_share.py $(SLVT_NETLIST)

# Placement report
# Long nets between the legs, setup at the slow corner and the congestion estimate of the placed design (or
# REPORT_DB), with the unit picture beside it.
REPORT_DB ?= $(RESULTS)/3_place.odb
REPORT_OUT := $(BUILD)/placement_report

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
SCAN := $(CHECK_OUT)/scan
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
IR_DB ?= $(RESULTS)/6_final.odb
IR_SPEF ?= $(RESULTS)/6_final.spef
IR_ACTIVITY ?= $(BUILD)/signoff/activity/activity.tcl
IR_CORE_PERIOD ?= 1205
PLACED_DB ?= $(RESULTS)/3_place.odb
FINAL_DB ?= $(RESULTS)/6_final.odb
FINAL_NETLIST ?= $(RESULTS)/6_final.v

.PHONY: ir-check utilization-check reset-check reset-check-netlist
ir-check:
	IR_DATABASE=$(abspath $(IR_DB)) IR_SOURCES=$(CURDIR)/signoff/tpf_common.toml IR_ACTIVITY=$(abspath $(IR_ACTIVITY)) \
	  IR_SPEF=$(abspath $(IR_SPEF)) IR_FOLDER=$(abspath $(CHECK_OUT)/ir) IR_CORE_PERIOD=$(IR_CORE_PERIOD) \
	  $(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ir_drop.tcl RUN_LOG_NAME_STEM=ir_check

# The L's utilization is a target of the placed design (52% at the start); the final figure is printed beside it.
utilization-check:
	openroad -python -exit -no_splash scripts/check_floorplan.py $(PLACED_DB)
	openroad -python -exit -no_splash scripts/check_floorplan.py $(FINAL_DB) --utilization 0 100

RESET_DESIGN ?= design.json

reset-check:
	$(PYTHON) scripts/reset_xcheck.py --design $(RESET_DESIGN) --out $(CHECK_OUT)/reset_xcheck

reset-check-netlist:
	$(PYTHON) scripts/reset_xcheck.py --design $(RESET_DESIGN) --netlist $(FINAL_NETLIST) --out $(CHECK_OUT)/reset_xcheck_netlist

# Check scripts on bad inputs
.PHONY: selftest selftest-quick
selftest-quick: $(STAMPS)/place.done
	PLACED_DB=$(PLACED_DB) scripts/selftest.sh --quick

selftest: $(STAMPS)/cts.done
	PLACED_DB=$(PLACED_DB) CTS_DB=$(RESULTS)/4_cts.odb scripts/selftest.sh

# Sign-off
# make signoff judges both products: the 830 MHz pair (signoff-830) and the 900 MHz grade (signoff-900, in
# scripts/tpf_900.mk). With make -j2 the two build side by side.
# signoff-830 rebuilds release 1.1's layout to GDS with its routed ECO (scripts/eco.mk), and the walk response ECO on
# top of it (scripts/walk_error.mk). The sign-off command judges both layouts, each with its own configuration, and the
# project's own scripts then judge the walk response ECO's layout, the one handed off. Every step runs, and the
# target fails if any of them failed. The placed utilization is read from the flow's placed database.
# The paths are absolute, since a variable given on make's command line reaches the flow's own make too, which runs
# in another folder.
WALK_ERROR_FINAL := $(CURDIR)/$(WALK_ERROR_RESULTS)/6_final
SIGNOFF_LAYOUT := SCAN_DB=$(WALK_ERROR_FINAL).odb CLOCK_DB=$(WALK_ERROR_FINAL).odb SLVT_NETLIST=$(WALK_ERROR_FINAL).v \
  IR_DB=$(WALK_ERROR_FINAL).odb IR_SPEF=$(WALK_ERROR_FINAL).spef FINAL_DB=$(WALK_ERROR_FINAL).odb \
  FINAL_NETLIST=$(WALK_ERROR_FINAL).v IR_ACTIVITY=$(CURDIR)/$(BUILD)/signoff-walk-error/activity/activity.tcl \
  RESET_DESIGN=$(WALK_ERROR)/design.json

# SIGNOFF_ARGS passes options such as --record to the sign-off command. The two runs go side by side, each with
# its own log, which is printed when both have ended. Under make -j2 signoff the grade's run would go beside these
# two: with every run on all 15 cores the three left 9 GB of 48 free within three minutes and stalled the machine,
# and on 5 cores each 5 GB within eight. So each run takes SIGNOFF_JOBS cores and waits for one of two slots
# (scripts/signoff_slot.sh).
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 7
SIGNOFF_RUN = scripts/signoff_slot.sh signoff run
# Only SIGNOFF PASS is signed off, and the command exits 0 on SIGNOFF OPEN too: the run's last line must say PASS.
signoff_passed = { tail -n 1 $(1) | grep -q '^SIGNOFF PASS ' || { echo "FAIL $(1) does not end SIGNOFF PASS"; false; }; }

.PHONY: signoff signoff-830
signoff: signoff-830 signoff-900

signoff-830: $(STAMPS)/eco.done $(STAMPS)/walk_error.done
	@set -o pipefail; status=0; \
	$(SIGNOFF_RUN) signoff/tpf.toml -D results=$(ECO_RESULTS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff.log 2>&1 & released=$$!; \
	$(SIGNOFF_RUN) signoff/tpf_walk_error.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-walk-error $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff-walk-error.log 2>&1 & patched=$$!; \
	wait $$released || status=1; wait $$patched || status=1; \
	cat $(BUILD)/signoff.log $(BUILD)/signoff-walk-error.log; \
	$(call signoff_passed,$(BUILD)/signoff.log) || status=1; \
	$(call signoff_passed,$(BUILD)/signoff-walk-error.log) || status=1; \
	for check in scan-shift clock-check slvt-check ir-check utilization-check reset-check reset-check-netlist; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_LAYOUT) || { status=1; echo "FAIL $$check"; }; \
	done; \
	exit $$status

# Hand-off views of the final layout
include scripts/handoff.mk

# Protocol models
model:
	$(MAKE) -C model

# Bench on the RTL
bench:
	signoff run signoff/tpf.toml --only lock,design,bench --out $(BUILD)/signoff-bench

# Landing checks
ci:
	scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)
