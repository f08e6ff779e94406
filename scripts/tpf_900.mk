# 900 MHz grade: sources, flow stages and checks

# Sources
# Release 1.2's function: a copy of the released rtl/, tb/ and sim/ with the walk response ECO's patches of eco/,
# then the grade's own RTL patches of grade_900/ (none so far), and a design description with the grade's period.
GRADE := build/tpf_900
GRADE_PERIOD := $(shell sed -n 's/^export TPF_CORE_PERIOD = //p' flow/tpf_900.mk)
GRADE_PATCHES := $(WALK_ERROR_PATCHES) $(sort $(wildcard grade_900/*.patch))
GRADE_STAMPS := $(GRADE)/stamps
GRADE_RESULTS := $(GRADE)/results/asap7/tpf/base
GRADE_SOURCES := $(wildcard rtl/*.sv tb/*.sv sim/*.sv) design.json $(GRADE_PATCHES) scripts/walk_error_design.py flow/tpf_900.mk

$(GRADE_STAMPS)/copy.hash: FORCE
	$(call refresh_hash,$(GRADE_SOURCES))

$(GRADE)/design.json: $(GRADE_STAMPS)/copy.hash
	test -n "$(GRADE_PERIOD)"
	rm -rf $(GRADE)/rtl $(GRADE)/tb $(GRADE)/sim
	mkdir -p $(GRADE)
	cp -r rtl tb sim $(GRADE)/
	for patch in $(GRADE_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(GRADE) < $$patch || exit 1; done
	$(PYTHON) scripts/walk_error_design.py design.json $(GRADE) $@ $(GRADE_PERIOD)

# Review cases in the copy: each case of tests/cases/faults with its paths moved into the grade's copy
GRADE_FAULTS := $(addprefix $(GRADE)/faults/,$(notdir $(wildcard tests/cases/faults/*.patch)))

$(GRADE)/faults/%.patch: tests/cases/faults/%.patch
	@mkdir -p $(@D)
	sed -e 's#^\(---\|+++\) \([ab]\)/\(build/tpf/walk_error/\)\?rtl/#\1 \2/$(GRADE)/rtl/#' $< > $@
	grep -q '^+++ [ab]/$(GRADE)/rtl/' $@

.PHONY: grade-copy grade-bench
grade-copy: $(GRADE)/design.json $(GRADE_FAULTS)

grade-bench: grade-copy
	signoff run signoff/tpf_900.toml --only lock,design,bench --out $(BUILD)/signoff-grade-bench

# Flow
# The same stages as release 1.1's, with the grade's settings (flow/tpf_900.mk). Synthesis hashes the copy's RTL
# and the grade's settings beside the shared inputs.
ORFS_900 := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tpf_900.mk $(FLOW_ARGS)

GRADE_SYNTH_INPUTS = $(filter-out $(RTL),$(SYNTH_INPUTS)) flow/tpf_900.mk $(GRADE)/rtl/*.sv
# Read by the flow only with the grade's settings: the layout stages' settings and the pin comparison from the
# floorplan on, the threshold-voltage swap from placement on
GRADE_FLOORPLAN_INPUTS := flow/tpf_900_layout.mk flow/pin_check.tcl flow/tpf_pins.tsv
GRADE_PLACE_INPUTS := flow/vt_swap.tcl

$(GRADE_STAMPS)/synth.hash: $(GRADE)/design.json
$(eval $(call flow_stages,$(GRADE_STAMPS),$(ORFS_900),$$(GRADE_SYNTH_INPUTS),$(GRADE_FLOORPLAN_INPUTS),$(GRADE_PLACE_INPUTS)))

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-route grade-finish
grade-synth: $(GRADE_STAMPS)/synth.done
grade-floorplan: $(GRADE_STAMPS)/floorplan.done
grade-place: $(GRADE_STAMPS)/place.done
grade-cts: $(GRADE_STAMPS)/cts.done
grade-route: $(GRADE_STAMPS)/route.done
grade-finish: $(GRADE_STAMPS)/finish.done

# The grade's period
# The grade's settings, design description and every constraints file that its flow wrote (all but synthesis' copy
# of the source SDC, which reads the period at run time) hold no 1205 ps period, and each of those constraints files
# creates core_clk at the grade's period (scripts/period_check.py).
.PHONY: period-check
period-check: $(GRADE_STAMPS)/synth.done
	$(ORFS_900) print-ABC_CLOCK_PERIOD_IN_PS print-TPF_CORE_PERIOD > $(GRADE)/period_settings.txt
	$(PYTHON) scripts/period_check.py --period-ps $(GRADE_PERIOD) --forbid-ps 1205 signoff/tpf_900.toml \
	  signoff/tpf_900.limits.toml signoff/tpf_common.toml flow/tpf_900.mk $(GRADE)/design.json $(GRADE)/period_settings.txt \
	  $$(ls $(GRADE_RESULTS)/*.sdc $(GRADE_ECO_RESULTS)/*.sdc 2>/dev/null | grep -v '/1_2_yosys.sdc$$')

# Failing endpoints by unit
# Setup at SS of CLASSES_DB with the grade's period and Liberty (SLVT included), grouped by start and end unit
# (scripts/timing_classes.py).
# With CLASSES_SPEF, routed parasitics and propagated clocks; without, placement estimates and ideal clocks.
CLASSES_DB ?= $(GRADE_RESULTS)/3_place.odb
CLASSES_SPEF ?=
CLASSES_SLACK_MAX ?= 0
CLASSES_OUT ?= $(GRADE)/timing_classes

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(CLASSES_OUT)
	set -o pipefail; $(ORFS_900) TPF_CORE_PERIOD=$(GRADE_PERIOD) CLASSES_DB=$(abspath $(CLASSES_DB)) \
	  CLASSES_SPEF=$(if $(CLASSES_SPEF),$(abspath $(CLASSES_SPEF))) CLASSES_SDC=$(CURDIR)/constraints/tpf_func.sdc \
	  CLASSES_SLACK_MAX=$(CLASSES_SLACK_MAX) CLASSES_REPORT=$(abspath $(CLASSES_OUT))/paths.rpt \
	  WORK_HOME=$(abspath $(CLASSES_OUT))/work run RUN_SCRIPT=$(CURDIR)/scripts/timing_classes.tcl \
	  RUN_LOG_NAME_STEM=timing_classes | grep -E '^(timing_classes|worst slack|tns|Error)'
	$(PYTHON) scripts/timing_classes.py $(CLASSES_OUT)/paths.rpt --csv $(CLASSES_OUT)/classes.csv

# SLVT estimate on a database, with the grade's period (scripts/vt_whatif.tcl); nothing is written back
WHATIF_DB ?= $(BUILD)/results/asap7/tpf/walk_error/6_final.odb
WHATIF_SPEF ?=
WHATIF_TARGET ?= 30
WHATIF_FLOPS ?= 0
WHATIF_ROUNDS ?= 4
WHATIF_OUT ?= $(GRADE)/vt_whatif

.PHONY: vt-whatif
vt-whatif:
	@mkdir -p $(WHATIF_OUT)
	set -o pipefail; $(ORFS_900) TPF_CORE_PERIOD=$(GRADE_PERIOD) WHATIF_DB=$(abspath $(WHATIF_DB)) \
	  WHATIF_SPEF=$(if $(WHATIF_SPEF),$(abspath $(WHATIF_SPEF))) WHATIF_SDC=$(CURDIR)/constraints/tpf_func.sdc \
	  WHATIF_TARGET=$(WHATIF_TARGET) WHATIF_FLOPS=$(WHATIF_FLOPS) WHATIF_ROUNDS=$(WHATIF_ROUNDS) \
	  WHATIF_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  WORK_HOME=$(abspath $(WHATIF_OUT))/work run RUN_SCRIPT=$(CURDIR)/scripts/vt_whatif.tcl \
	  RUN_LOG_NAME_STEM=vt_whatif | grep -E '^(vt_whatif|vt_swap|Error)'

# Routed ECO of the grade's final layout
# flow/eco.tcl, release 1.1's routed ECO script, on the grade's database with the grade's settings and the margins of
# scripts/eco.mk, into the variant eco beside the grade's own results. Its repair may use SLVT cells (TPF_DONT_USE
# empty), whose swaps fix setup without moving a cell; the share stays well inside the 25% that make slvt-check
# holds. Pins known in advance are read from GRADE_ECO_ACCESS_PINS.
GRADE_ECO_RESULTS := $(GRADE)/results/asap7/tpf/eco
GRADE_ECO_LOG := $(GRADE)/logs/asap7/tpf/eco/6_0_eco.log
GRADE_ECO_ENV := ECO_INPUT_DB=$(abspath $(GRADE_RESULTS)/6_final.odb) ECO_INPUT_SDC=$(abspath $(GRADE_RESULTS)/6_final.sdc) \
  ECO_SPEF_SLOW=$(abspath $(GRADE_RESULTS)/6_final.spef) ECO_SPEF_TYPICAL=$(abspath $(GRADE_RESULTS)/6_final.spef) \
  ECO_SPEF_FAST=$(abspath $(GRADE_RESULTS)/6_final.spef) ECO_CLOCK_PIN_SLEW_PS=$(ECO_CLOCK_PIN_SLEW_PS) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_ACCESS_HALO_UM=$(ECO_ACCESS_HALO_UM) ECO_REROUTE_NETS=

$(GRADE_STAMPS)/eco.hash: FORCE
	$(call refresh_hash,$(ECO_INPUTS))

$(GRADE_STAMPS)/eco.done: $(GRADE_STAMPS)/finish.done $(GRADE_STAMPS)/eco.hash
	$(ORFS_900) FLOW_VARIANT=eco clean_finish
	$(call eco_with_retries,$(ORFS_900) FLOW_VARIANT=eco TPF_DONT_USE=,$(GRADE_ECO_ENV),flow/eco.tcl,$(GRADE_ECO_LOG),$${GRADE_ECO_ACCESS_PINS:-})
	test -s $(GRADE_ECO_RESULTS)/6_1_fill.odb
	cp $(GRADE_ECO_RESULTS)/6_1_fill.sdc $(GRADE_ECO_RESULTS)/6_final.sdc
	cp $(GRADE_RESULTS)/1_2_yosys.v $(GRADE_ECO_RESULTS)/1_2_yosys.v
	$(ORFS_900) FLOW_VARIANT=eco do-6_report
	$(ORFS_900) FLOW_VARIANT=eco do-gds
	touch $@

.PHONY: grade-eco
grade-eco: $(GRADE_STAMPS)/eco.done

# Pin reference
# flow/tpf_pins.tsv is written again from release 1.2's final database and must equal the committed table.
.PHONY: pin-reference-check
pin-reference-check: $(STAMPS)/walk_error.done
	PIN_TABLE_DB=$(WALK_ERROR_RESULTS)/6_final.odb PIN_TABLE_OUT=$(GRADE)/tpf_pins_release_1_2.tsv \
	  openroad -no_init -exit -no_splash flow/pin_check.tcl > $(GRADE)/tpf_pins_release_1_2.log 2>&1 || \
	  { cat $(GRADE)/tpf_pins_release_1_2.log; exit 1; }
	diff flow/tpf_pins.tsv $(GRADE)/tpf_pins_release_1_2.tsv && echo "pin-reference-check: flow/tpf_pins.tsv equals release 1.2's pins"

# Sign-off of the grade
# The sign-off command judges the grade's layout after its routed ECO, against release 1.2's final database for the
# frozen pins, and the project's own scripts then judge the same layout with the grade's flow settings, period and
# output folder. Every step runs, and the target fails if any of them failed.
GRADE_FINAL := $(CURDIR)/$(GRADE_ECO_RESULTS)/6_final
GRADE_LAYOUT := SCAN_DB=$(GRADE_FINAL).odb SCAN_BUILT= CLOCK_DB=$(GRADE_FINAL).odb SLVT_NETLIST=$(GRADE_FINAL).v \
  IR_DB=$(GRADE_FINAL).odb IR_SPEF=$(GRADE_FINAL).spef FINAL_DB=$(GRADE_FINAL).odb FINAL_NETLIST=$(GRADE_FINAL).v \
  PLACED_DB=$(CURDIR)/$(GRADE_RESULTS)/3_place.odb IR_ACTIVITY=$(CURDIR)/$(GRADE)/signoff/activity/activity.tcl \
  IR_CORE_PERIOD=$(GRADE_PERIOD) RESET_DESIGN=$(GRADE)/design.json CHECK_OUT=$(GRADE) CHECK_ORFS="$(ORFS_900)"

GRADE_CHECKS ?= scan-shift clock-check slvt-check ir-check utilization-check reset-check reset-check-netlist

.PHONY: signoff-900 grade-checks
signoff-900: $(GRADE_STAMPS)/eco.done $(STAMPS)/walk_error.done $(GRADE_FAULTS)
	@set -o pipefail; status=0; \
	$(MAKE) --no-print-directory pin-reference-check || status=1; \
	$(SIGNOFF_RUN) signoff/tpf_900.toml -j $(SIGNOFF_JOBS) --out $(GRADE)/signoff $(SIGNOFF_ARGS) > $(GRADE)/signoff.log 2>&1 || status=1; \
	cat $(GRADE)/signoff.log; \
	$(call signoff_passed,$(GRADE)/signoff.log) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

# The project's own scripts on the grade's final layout (GRADE_CHECKS names a subset)
grade-checks:
	@status=0; \
	for check in $(GRADE_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(GRADE_LAYOUT) || { status=1; echo "FAIL $$check"; }; \
	done; \
	exit $$status

# Hand-off views of the grade, into its own folder
# The paths are absolute: variables given on make's command line reach the flow's own make, which runs the OpenROAD
# sessions from the flow's folder, and they override the absolute paths that each session is given.
.PHONY: handoff-900
handoff-900: $(GRADE_STAMPS)/eco.done
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(abspath $(GRADE)/handoff) \
	  HANDOFF_WORK=$(abspath $(GRADE)/handoff_work) HANDOFF_DB=$(abspath $(GRADE_ECO_RESULTS)/6_final.odb) \
	  HANDOFF_GDS=$(abspath $(GRADE_ECO_RESULTS)/6_final.gds) \
	  HANDOFF_CONFIG=flow/tpf_900.mk HANDOFF_PERIOD=$(GRADE_PERIOD) HANDOFF_BUILT=

# Each product from a clean checkout, with its sign-off, own scripts and hand-off: make -j2 release-830 or
# make -j2 release-900. The grade's needs release 1.2's final database for its pins, so it builds that too.
.PHONY: release-830 release-900
release-830: signoff-830
	$(MAKE) --no-print-directory handoff-830
release-900: signoff-900
	$(MAKE) --no-print-directory handoff-900
