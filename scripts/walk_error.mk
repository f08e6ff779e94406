# Release 1.2's walk response ECO (make walk-error at commit 43f8703), no longer read by the Makefile
# Walk response ECO on release 1.1's layout

# Patched copy of the released RTL and bench
# The released rtl/, tb/ and sim/ stay as they are. The ECO's sources are a copy of them with the RTL and bench
# patches of eco/ applied in turn, and a design description whose paths point into the copy.
WALK_ERROR := $(BUILD)/walk_error
WALK_ERROR_PATCHES := eco/walk_error_rtl.patch eco/walk_error_tb.patch
WALK_ERROR_SOURCES := $(wildcard rtl/*.sv tb/*.sv sim/*.sv) design.json $(WALK_ERROR_PATCHES) scripts/walk_error_design.py

$(STAMPS)/walk_error_copy.hash: FORCE
	$(call refresh_hash,$(WALK_ERROR_SOURCES))

$(WALK_ERROR)/design.json: $(STAMPS)/walk_error_copy.hash
	rm -rf $(WALK_ERROR)/rtl $(WALK_ERROR)/tb $(WALK_ERROR)/sim
	mkdir -p $(WALK_ERROR)
	cp -r rtl tb sim $(WALK_ERROR)/
	for patch in $(WALK_ERROR_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(WALK_ERROR) < $$patch || exit 1; done
	$(PYTHON) scripts/walk_error_design.py design.json $(WALK_ERROR) $@

.PHONY: walk-error-copy walk-error-bench
walk-error-copy: $(WALK_ERROR)/design.json

walk-error-bench: walk-error-copy
	signoff run signoff/tpf_walk_error.toml --only lock,design,bench --out $(BUILD)/signoff-walk-error-bench

# Synthesis of the patched copy, with the frozen settings
# The flow's configuration is read unchanged, and only its RTL file list points into the copy.
WALK_ERROR_VARIANT := walk_error
WALK_ERROR_RESULTS := $(BUILD)/results/asap7/tpf/$(WALK_ERROR_VARIANT)
WALK_ERROR_REPORTS := $(BUILD)/reports/asap7/tpf/$(WALK_ERROR_VARIANT)
WALK_ERROR_ORFS = $(ORFS) FLOW_VARIANT=$(WALK_ERROR_VARIANT) \
  VERILOG_FILES="$(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(WALK_ERROR)/design.json))"

# The hash reads the copy's RTL, so that a change to the bench patch alone does not synthesize again.
$(STAMPS)/walk_error_synth.hash: FORCE $(WALK_ERROR)/design.json
	$(call refresh_hash,$(filter-out $(RTL),$(SYNTH_INPUTS)) $(WALK_ERROR)/rtl/*.sv)

$(STAMPS)/walk_error_synth.done: $(STAMPS)/walk_error_synth.hash
	$(WALK_ERROR_ORFS) clean_synth
	$(WALK_ERROR_ORFS) synth
	touch $@

# Functional patch
# flow/eco_patch.py finds the registers whose next state changed and writes the edits that the ECO makes on
# release 1.1's final layout, and the patched synthesis with its register copies named as in the layout, which the
# equivalence check reads. Scan enable and test mode are held low, as in functional mode.
WALK_ERROR_PATCH_ENV = ECO_FROZEN_NETLIST=$(abspath $(RESULTS)/1_2_yosys.v) \
  ECO_PATCHED_NETLIST=$(abspath $(WALK_ERROR_RESULTS)/1_2_yosys.v) ECO_INPUT_DB=$(abspath $(ECO_RESULTS)/6_final.odb) \
  ECO_PATCH_TCL=$(abspath $(WALK_ERROR_RESULTS)/eco_patch.tcl) ECO_SYNTH_NETLIST=$(abspath $(WALK_ERROR_RESULTS)/eco_synth.v) \
  ECO_PATCH_REPORT=$(abspath $(WALK_ERROR_REPORTS)/eco_patch.json) ECO_HELD_LOW="scan_enable test_mode" \
  ECO_NAME=eco_walk_error

$(STAMPS)/walk_error_patch.hash: FORCE
	$(call refresh_hash,flow/eco_patch.py)

$(STAMPS)/walk_error_patch.done: $(STAMPS)/eco.done $(STAMPS)/walk_error_synth.done $(STAMPS)/walk_error_patch.hash
	mkdir -p $(WALK_ERROR_REPORTS)
	$(WALK_ERROR_PATCH_ENV) ECO_LIBERTY="$$($(WALK_ERROR_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p')" \
	  $(WALK_ERROR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.py RUN_LOG_NAME_STEM=eco_patch
	test -s $(WALK_ERROR_RESULTS)/eco_patch.tcl
	test -s $(WALK_ERROR_RESULTS)/eco_synth.v
	touch $@

# Routed ECO
# Repair margins as in the routed ECO of release 1.1 (scripts/eco.mk), and the same neighbourhood rule for routing.
# Paths through new cells are repaired to a wider setup margin first: in runs 11c and 12a they lost 20 and 30 ps
# between the placement estimate and the routed extraction (runs/walk_error_eco.rst).
WALK_ERROR_NEW_PATH_MARGIN ?= 40
WALK_ERROR_ENV = ECO_INPUT_DB=$(abspath $(ECO_RESULTS)/6_final.odb) ECO_INPUT_SDC=$(abspath $(ECO_RESULTS)/6_final.sdc) \
  ECO_SPEF_SLOW=$(abspath $(ECO_RESULTS)/6_final.spef) ECO_SPEF_TYPICAL=$(abspath $(ECO_RESULTS)/6_final.spef) \
  ECO_SPEF_FAST=$(abspath $(ECO_RESULTS)/6_final.spef) ECO_PATCH_TCL=$(abspath $(WALK_ERROR_RESULTS)/eco_patch.tcl) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_NEW_PATH_MARGIN=$(WALK_ERROR_NEW_PATH_MARGIN) ECO_ACCESS_HALO_UM=$(ECO_ACCESS_HALO_UM)

$(STAMPS)/walk_error_route.hash: FORCE
	$(call refresh_hash,flow/eco_walk_error.tcl)

# A stop on a pin without access point (DRT-1231) is retried in a fresh session with that pin's net routed again
# too, as in scripts/eco.mk. Pins known in advance are read from WALK_ERROR_ACCESS_PINS.
WALK_ERROR_LOG := $(BUILD)/logs/asap7/tpf/$(WALK_ERROR_VARIANT)/6_0_eco.log

$(STAMPS)/walk_error.done: $(STAMPS)/walk_error_patch.done $(STAMPS)/walk_error_route.hash
	$(WALK_ERROR_ORFS) clean_finish
	$(call eco_with_retries,$(WALK_ERROR_ORFS),$(WALK_ERROR_ENV),flow/eco_walk_error.tcl,$(WALK_ERROR_LOG),$${WALK_ERROR_ACCESS_PINS:-})
	test -s $(WALK_ERROR_RESULTS)/6_1_fill.odb
	cp $(WALK_ERROR_RESULTS)/6_1_fill.sdc $(WALK_ERROR_RESULTS)/6_final.sdc
	$(WALK_ERROR_ORFS) do-6_report
	$(WALK_ERROR_ORFS) do-gds
	touch $@

.PHONY: walk-error-synth walk-error-patch walk-error
walk-error-synth: $(STAMPS)/walk_error_synth.done
walk-error-patch: $(STAMPS)/walk_error_patch.done
walk-error: $(STAMPS)/walk_error.done
