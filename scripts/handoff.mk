# Hand-off views of a product's final layout: make handoff builds both products', each into its own folder, two
# sessions at a time under make -j2

HANDOFF ?= $(PRODUCT_DIR)/handoff
HANDOFF_WORK ?= $(PRODUCT_DIR)/handoff_work
HANDOFF_DB ?= $(FINAL).odb
HANDOFF_GDS ?= $(FINAL).gds
HANDOFF_CONFIG ?= $(PRODUCT_SETTINGS)
HANDOFF_PERIOD ?= $(PRODUCT_PERIOD)
HANDOFF_BUILT ?= $(if $(filter $(FINAL).odb,$(HANDOFF_DB)),$(STAMPS)/eco.done)
HANDOFF_FEEDS ?= signoff/tpf_common.toml
HANDOFF_MODES := func shift capture mbist
HANDOFF_CORNERS := ss ff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fake*.lef)

# OpenROAD sessions
# The flow's run target gives the platform's Liberty, LEF and extraction settings. Its work folder is moved under
# the hand-off's own, and each session's output goes to a log that is shown when the session fails.
HANDOFF_RUN = HANDOFF_LIBERTY=$(abspath $(HANDOFF_WORK))/liberty $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(HANDOFF_CONFIG) WORK_HOME=$(abspath $(HANDOFF_WORK))/orfs NUM_CORES=1 $(FLOW_ARGS) run
define handoff_session
	@echo "handoff: $(1)"
	@$(2) RUN_LOG_NAME_STEM=$(1) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || \
	  { tail -n 30 $(HANDOFF_WORK)/logs/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_WORK)/logs/$(1).log"; exit 1; }
endef

# handoff-views builds one product's set (PRODUCT)
.PHONY: handoff handoff-830 handoff-900 handoff-views handoff-force
handoff: handoff-830 handoff-900

handoff-830 handoff-900: handoff-%: layout-%
	$(MAKE) --no-print-directory PRODUCT=$* handoff-views

handoff-views: $(HANDOFF)/tpf.gds $(HANDOFF)/tpf.lef $(HANDOFF)/tpf_scan_chains.tsv \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/read_back_$(mode).log)
	$(KLAYOUT_PYTHON) scripts/handoff/check.py $(HANDOFF) $(HANDOFF_WORK) --feeds $(HANDOFF_WORK)/feeds.toml \
	  --core-period-ps $(HANDOFF_PERIOD)

# Every view is built again on each run, since HANDOFF_DB may name another layout with older files.
$(HANDOFF).start: handoff-force $(HANDOFF_BUILT)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@test -s $(HANDOFF_DB) || { echo "handoff: no database $(HANDOFF_DB)"; exit 1; }
	@test -s $(HANDOFF_GDS) || { echo "handoff: no GDS $(HANDOFF_GDS)"; exit 1; }
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	cp $(HANDOFF_FEEDS) $(HANDOFF_WORK)/feeds.toml
	touch $@

# GDS
# The flow's GDS already holds the cell layouts. The kit has no SRAM layouts, so the SRAMs stay empty cells.
$(HANDOFF)/tpf.gds: $(HANDOFF).start
	cp $(HANDOFF_GDS) $@

# Sequential Liberty for every session, without the clock-gate condition that stops the clocks in test modes
$(HANDOFF_WORK)/liberty.done: $(HANDOFF).start
	@echo "handoff: clock-gate Liberty"
	@$(PYTHON) scripts/handoff/clock_gate_liberty.py $(HANDOFF_WORK)/liberty \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SFT][SFT]_nldm_220123.lib)
	@touch $@

# Netlists, raw abstract and parasitics
$(HANDOFF_WORK)/views.done: $(HANDOFF_WORK)/liberty.done
	$(call handoff_session,views,HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_OUT=$(abspath $(HANDOFF)) \
	  HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff/views.tcl)
	@touch $@

# LEF abstract, with the supply landings under the bumps whose feed points sign-off takes from HANDOFF_FEEDS
# The file is copied once at the start, so that the abstract and its check see the same feed points.
$(HANDOFF)/tpf.lef: $(HANDOFF_WORK)/views.done
	@echo "handoff: abstract"
	@openroad -python -exit -no_splash -threads 1 scripts/handoff/abstract.py $(HANDOFF_DB) \
	  $(HANDOFF_WORK)/tpf_raw.lef $(HANDOFF_WORK)/feeds.toml $@ > $(HANDOFF_WORK)/abstract.log 2>&1 || \
	  { cat $(HANDOFF_WORK)/abstract.log; rm -f $@; exit 1; }
	@grep '^abstract:' $(HANDOFF_WORK)/abstract.log

# Constraints of each mode, after the tree
$(HANDOFF)/tpf_%.sdc: $(HANDOFF_WORK)/views.done
	$(call handoff_session,constraints_$*,HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_SPEF=$(abspath $(HANDOFF)/tpf.spef) \
	  HANDOFF_MODE=$* HANDOFF_OUT=$(abspath $@) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff/constraints.tcl)

# Liberty models, one session for each mode and corner
# Every mode's model is built. The mbist models stay in the work folder, where check.py holds them equal to the
# func models, since the two modes set the same case values at the ports.
handoff_model_path = $(if $(filter mbist,$(1)),$(HANDOFF_WORK),$(HANDOFF))/tpf_$(1)_$(2).lib
define handoff_model
$(call handoff_model_path,$(1),$(2)): $(HANDOFF)/tpf_$(1).sdc
	$$(call handoff_session,model_$(1)_$(2),HANDOFF_DB=$$(abspath $$(HANDOFF_DB)) \
	  HANDOFF_SPEF=$$(abspath $$(HANDOFF)/tpf.spef) HANDOFF_SDC=$$(abspath $$<) HANDOFF_CORNER=$(2) \
	  HANDOFF_OUT=$$(abspath $$@) HANDOFF_WORK=$$(abspath $$(HANDOFF_WORK)) $$(HANDOFF_RUN) \
	  RUN_SCRIPT=$$(CURDIR)/scripts/handoff/model.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# Each written SDC on the netlist in a fresh session, with the mode's models read back
define handoff_read_back
$(HANDOFF_WORK)/read_back_$(1).log: $(HANDOFF)/tpf_$(1).sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model_path,$(1),$(corner)))
	$$(call handoff_session,read_back_$(1),HANDOFF_NETLIST=$$(abspath $$(HANDOFF)/tpf.v) HANDOFF_SDC=$$(abspath $$<) \
	  HANDOFF_MODELS="$$(abspath $$(filter %.lib,$$^))" $$(HANDOFF_RUN) \
	  RUN_SCRIPT=$$(CURDIR)/scripts/handoff/read_back.tcl)
	@cp $$(HANDOFF_WORK)/logs/read_back_$(1).log $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_read_back,$(mode))))

# Scan chains, traced from the hand-off netlist and compared with the trace of the database
$(HANDOFF)/tpf_scan_chains.tsv: $(HANDOFF_WORK)/views.done
	@echo "handoff: scan chains"
	@SCAN_DB=$(HANDOFF_DB) SCAN_DIR=$(HANDOFF_WORK)/scan openroad -no_init -exit -no_splash -threads 1 \
	  scripts/scan_chains.tcl > $(HANDOFF_WORK)/scan.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/scan.log; exit 1; }
	@$(PYTHON) scripts/handoff/scan_description.py $(HANDOFF)/tpf.v --lef $(HANDOFF_LEFS) --summary $@ \
	  --cells $(HANDOFF)/tpf_scan_cells.tsv --against $(HANDOFF_WORK)/scan/scan_chains.tsv
