# RELEASE 1.2 LAYOUT
# The metal-only ECO runs on release 1.1's final database, as make rebuilds it in BUILD, and writes its own final
# database, GDS and views under build/eco. It stops first if the rebuilt start is not release 1.1 as taped out.
ECO_FLOW = $(ECO_DIR)/flow
ECO_SCRATCH = $(ECO_FLOW)/scratch
ECO_VIEWS = $(ECO_DIR)/views
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_CHECKSUM = eco/release-1.1-def.sha256
ECO_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
ECO_SCRIPTS = scripts/eco_start.py scripts/eco_connect.py flow/eco_timing.tcl flow/eco_antenna.tcl scripts/eco_route.py scripts/eco_splice.py \
  scripts/eco_wires.py flow/finish.tcl scripts/layout_png.tcl
ECO_OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)

.PHONY: eco-start eco-synth eco-layout eco-views eco-checks eco-own-checks

# Synthesis follows the RTL and its patch alone, not the bench's.
ECO_SYNTH_KEY := $(call stage_key,$(VERILOG_FILES) eco/rtl.patch $(SDC_FILE) $(SDC_HELPER) flow/config.mk,$(shell yosys -V) \
  threads=$(FLOW_THREADS))
ECO_LAYOUT_KEY := $(call stage_key,$(ECO_SCRIPTS) $(ECO_CHECKSUM) $(GDS_FILES) $(PLATFORM_DIR)/sg13g2.lyt \
  $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/rcx_patterns.rules,$(FINISH_KEY))
ECO_VIEWS_KEY := $(call stage_key,flow/views.tcl flow/views_corner.tcl scripts/abstract_obs.py $(VIEWS_SDC) $(SDC_FILE) \
  $(SDC_HELPER) $(KIT_SLOW_LIBS) $(KIT_FAST_LIBS) $(PLATFORM_DIR)/rcx_patterns.rules,$(ECO_LAYOUT_KEY))

$(if $(wildcard $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds),,$(shell rm -f $(ECO_STAMPS)/layout.*))
$(if $(wildcard $(ECO_FLOW)/1_synth.v),,$(shell rm -f $(ECO_STAMPS)/synth.*))
$(if $(wildcard $(ECO_VIEWS)/$(DESIGN_NAME).lef),,$(shell rm -f $(ECO_STAMPS)/views.*))

# START
# The rebuilt release 1.1 must be R19's layout, since [frozen] compares the ECO only with what make rebuilt.
eco-start: finish
	python3 scripts/eco_start.py $(BUILD)/6_final.def $(ECO_CHECKSUM)

# SYNTHESIS FOR EQUIVALENCE
# The patched RTL is synthesized as release 1.1 was, only so that equivalence has a netlist of the new function.
eco-synth: $(ECO_STAMPS)/synth.$(ECO_SYNTH_KEY)

$(ECO_STAMPS)/synth.$(ECO_SYNTH_KEY): $(ECO_SRC)/.key.$(ECO_SRC_KEY)
	rm -rf $(ECO_DIR)/orfs $(ECO_STAMPS)/synth.* && mkdir -p $(ECO_STAMPS) $(ECO_FLOW)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO_DIR))/orfs \
	  VERILOG_FILES="$(abspath $(ECO_SRC))/rtl/cse_pkg.sv $(filter-out $(abspath $(ECO_SRC))/rtl/cse_pkg.sv,$(sort \
	  $(abspath $(wildcard $(ECO_SRC)/rtl/*.sv))))" NUM_CORES=$(FLOW_THREADS) synth
	cp $(ECO_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v $(ECO_FLOW)/1_synth.v
	cp $(ECO_DIR)/orfs/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.log $(ECO_FLOW)/synth.log
	touch $@

# METAL-ONLY ECO
# Spares and taps by query, then the netlist edit with the cut wires trimmed (eco_connect), the new branches in a
# scratch session on Metal1 to Metal3 with every other net held (eco_route), and the branches spliced into the
# database (eco_splice). The flow's own finish stage then writes the final database, DEF, netlist and parasitics.
eco-layout: $(ECO_STAMPS)/layout.$(ECO_LAYOUT_KEY)

$(ECO_STAMPS)/layout.$(ECO_LAYOUT_KEY): $(call stamp,finish,$(FINISH_KEY))
	python3 scripts/eco_start.py $(BUILD)/6_final.def $(ECO_CHECKSUM)
	rm -rf $(ECO_STAMPS)/layout.* $(ECO_SCRATCH) $(addprefix $(ECO_FLOW)/,6_final.* eco.odb eco_*.log)
	mkdir -p $(ECO_STAMPS) $(ECO_SCRATCH)
	ECO_START_ODB=$(BUILD)/6_final.odb ECO_START_DEF=$(BUILD)/6_final.def ECO_OUT=$(ECO_SCRATCH) \
	  openroad -python -no_init -exit -threads $(FLOW_THREADS) scripts/eco_connect.py 2>&1 | tee $(ECO_FLOW)/eco_connect.log
	grep -q '^ECO CONNECT DONE' $(ECO_FLOW)/eco_connect.log
	ECO_OUT=$(ECO_SCRATCH) $(ECO_OPENROAD) -log $(ECO_FLOW)/eco_timing.log flow/eco_timing.tcl >/dev/null
	grep -q '^ECO TIMING PASS' $(ECO_FLOW)/eco_timing.log
	ECO_OUT=$(ECO_SCRATCH) ECO_LEFS='$(ECO_LEFS)' ECO_THREADS=$(FLOW_THREADS) \
	  openroad -python -no_init -exit -threads $(FLOW_THREADS) scripts/eco_route.py >$(ECO_FLOW)/eco_route.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/eco_route.log; exit 1; }
	grep -q '^ECO ROUTE DONE' $(ECO_FLOW)/eco_route.log
	ECO_OUT=$(ECO_SCRATCH) ECO_FINAL=$(ECO_FLOW) \
	  openroad -python -no_init -exit -threads $(FLOW_THREADS) scripts/eco_splice.py 2>&1 | tee $(ECO_FLOW)/eco_splice.log
	grep -q '^ECO SPLICE DONE' $(ECO_FLOW)/eco_splice.log
	FLOW_BUILD=$(abspath $(ECO_FLOW)) $(ECO_OPENROAD) -log $(ECO_FLOW)/eco_antenna.log flow/eco_antenna.tcl
	FLOW_BUILD=$(abspath $(ECO_FLOW)) $(ECO_OPENROAD) -log $(ECO_FLOW)/finish.log flow/finish.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO_FLOW)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(ECO_FLOW) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(ECO_FLOW)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(ECO_FLOW)/6_final.gds -rd tech_file=$(ECO_FLOW)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py >$(ECO_FLOW)/gds.log 2>&1
	test -s $(ECO_FLOW)/6_final.gds
	ODB_FILE=$(ECO_FLOW)/6_final.odb PNG_FILE=$(ECO_FLOW)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_png.tcl
	touch $@

# HAND-OFF VIEWS
# The same view scripts as release 1.1's, on the ECO's layout. The LEF must equal release 1.1's, since pins,
# outline and obstructions do not change.
ECO_VIEW_FILES = $(addprefix $(ECO_VIEWS)/$(DESIGN_NAME),.gds .lef .v .sdc _slow.spef _fast.spef _slow.lib _fast.lib)
ECO_VIEWS_ENV = VIEWS_DIR=$(abspath $(ECO_VIEWS)) VIEWS_SDC=$(CURDIR)/$(VIEWS_SDC) FLOW_BUILD=$(abspath $(ECO_FLOW))

eco-views: $(ECO_STAMPS)/views.$(ECO_VIEWS_KEY)

$(ECO_STAMPS)/views.$(ECO_VIEWS_KEY): $(ECO_STAMPS)/layout.$(ECO_LAYOUT_KEY) $(call stamp,views,$(VIEWS_KEY))
	rm -f $(ECO_STAMPS)/views.* $(ECO_VIEW_FILES)
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_FLOW)/6_final.gds $(ECO_VIEWS)/$(DESIGN_NAME).gds
	$(ECO_VIEWS_ENV) VIEWS_CORNER=slow VIEWS_LIBS='$(KIT_SLOW_LIBS)' \
	  $(ECO_OPENROAD) -log $(ECO_FLOW)/views_slow.log flow/views_corner.tcl
	$(ECO_VIEWS_ENV) VIEWS_CORNER=fast VIEWS_LIBS='$(KIT_FAST_LIBS)' \
	  $(ECO_OPENROAD) -log $(ECO_FLOW)/views_fast.log flow/views_corner.tcl
	$(ECO_VIEWS_ENV) $(ECO_OPENROAD) -log $(ECO_FLOW)/views.log flow/views.tcl
	for view in $(ECO_VIEW_FILES); do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
	cmp $(VIEWS)/$(DESIGN_NAME).lef $(ECO_VIEWS)/$(DESIGN_NAME).lef
	$(PYTHON_EXE) scripts/check_views.py $(ECO_VIEWS) --work build/checks/eco/views
	touch $@

# OWN CHECKS ON THE ECO'S LAYOUT
# The scan check accepts the used spare flop by name, from the ECO's query. The floor plan check reads release
# 1.1's placement, which the ECO leaves as it is, so it is run only for release 1.1.
ECO_CHECKS = build/checks/eco
ECO_HOLD_FLOP = $(shell python3 -c "import json; print(json.load(open('$(ECO_SCRATCH)/plan.json'))['spares']['hold'])" \
  2>/dev/null)
ECO_HOLD_REASON = strobe hold register of release 1.2 (hold_q), a functional flop outside the chains, cleared in test mode

eco-own-checks: eco-own-scan-shift eco-own-xcheck eco-own-file-ports eco-own-tm2 eco-mutants

.PHONY: eco-own-scan-shift eco-own-xcheck eco-own-file-ports eco-own-tm2
eco-own-scan-shift: eco-layout
	test -n "$(ECO_HOLD_FLOP)"
	python3 scripts/scan_shift.py $(ECO_FLOW)/6_final.odb --report $(BUILD)/scan_chains.txt \
	  --work $(ECO_CHECKS)/scan_shift --used-spare '$(ECO_HOLD_FLOP)=$(ECO_HOLD_REASON)'

eco-own-xcheck: eco-layout
	python3 scripts/xcheck.py $(ECO_FLOW)/6_final.v --work $(ECO_CHECKS)/xcheck

eco-own-file-ports: eco-layout
	ODB_FILE=$(ECO_FLOW)/6_final.odb openroad -no_init -exit scripts/file_port_nets.tcl

eco-own-tm2: eco-layout
	$(PYTHON_EXE) scripts/tm2_check.py $(ECO_FLOW)/6_final.gds

# Checks the ECO's views as check-views does release 1.1's, without building anything.
eco-check-views:
	$(PYTHON_EXE) scripts/check_views.py $(ECO_VIEWS) --work $(ECO_CHECKS)/views
	cmp $(VIEWS)/$(DESIGN_NAME).lef $(ECO_VIEWS)/$(DESIGN_NAME).lef
