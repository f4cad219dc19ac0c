KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export KIT_SLOW_LIBS = $(SLOW_LIB_FILES)
export KIT_FAST_LIBS = $(FAST_LIB_FILES)
GDS_FILES = $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds

# The SRAM's LEF names bit-cell kit cells that its GDS leaves empty.
SRAM_EMPTY_CELLS = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The back end runs on the flow's pinned thread count, so its result does not depend on the machine.
BACKEND_OPENROAD = $(OPENROAD)

.PHONY: cts route eco finish

CTS_KEY := $(call stage_key,flow/cts.tcl flow/bist_fanout.tcl $(SDC_FILE) $(KIT_SLOW_LIBS) $(KIT_FAST_LIBS),$(PLACE_KEY))
ROUTE_KEY := $(call stage_key,flow/route.tcl flow/input_diodes.tcl flow/fences.tcl,$(CTS_KEY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
ECO_KEY := $(call stage_key,flow/eco.tcl flow/backend.mk flow/fences.tcl flow/extract.tcl constraints/test.sdc $(PLATFORM_DIR)/rcx_patterns.rules,$(ROUTE_KEY))
FINISH_KEY := $(call stage_key,flow/finish.tcl scripts/layout_png.tcl $(GDS_FILES) \
  $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map,$(ECO_KEY))

$(foreach stage,cts route eco,$(if $(wildcard $(BUILD)/$(stage).odb),,$(shell rm -f $(STAMPS)/$(stage).*)))
$(if $(wildcard $(BUILD)/6_final.odb $(BUILD)/6_final.gds),,$(shell rm -f $(STAMPS)/finish.*))

# CLOCK TREE
cts: $(call stamp,cts,$(CTS_KEY))

$(call stamp,cts,$(CTS_KEY)): $(call stamp,place,$(PLACE_KEY))
	rm -f $(STAMPS)/cts.*
	$(BACKEND_OPENROAD) -log $(BUILD)/cts.log flow/cts.tcl
	touch $@

# ROUTING
route: $(call stamp,route,$(ROUTE_KEY))

$(call stamp,route,$(ROUTE_KEY)): $(call stamp,cts,$(CTS_KEY))
	rm -f $(STAMPS)/route.*
	$(BACKEND_OPENROAD) -log $(BUILD)/route.log flow/route.tcl
	touch $@

# ECO
# Timing and design-rule misses left after routing are repaired on the extracted wires, first in mode
# func, then hold in the scan modes shift and capture, then func setup alone in up to three rounds, each
# with its own extraction and incremental route. A round whose extracted slack is met copies its input.
# The incremental route of one round moves wires that it did not touch: after the first func setup round
# of R29 (+0.062 ns at global route), sign-off read a lane path 0.093 ns short with the kit's library.
eco: $(call stamp,eco,$(ECO_KEY))

$(call stamp,eco,$(ECO_KEY)): $(call stamp,route,$(ROUTE_KEY))
	rm -f $(STAMPS)/eco.* $(BUILD)/eco.odb $(BUILD)/eco_final*.odb
	ODB_FILE=$(BUILD)/route.odb SPEF_STEM=$(BUILD)/route \
	  $(BACKEND_OPENROAD) -log $(BUILD)/extract_route.log flow/extract.tcl
	ECO_MODE=func ECO_SDC=$(SDC_FILE) ECO_INPUT=$(BUILD)/route.odb ECO_SPEF=$(BUILD)/route \
	  ECO_OUTPUT=$(BUILD)/eco_func.odb $(BACKEND_OPENROAD) -log $(BUILD)/eco_func.log flow/eco.tcl
	ODB_FILE=$(BUILD)/eco_func.odb SPEF_STEM=$(BUILD)/eco_func \
	  $(BACKEND_OPENROAD) -log $(BUILD)/extract_eco_func.log flow/extract.tcl
	ECO_MODE=shift TEST_SCAN_EN=1 ECO_SDC=constraints/test.sdc ECO_INPUT=$(BUILD)/eco_func.odb \
	  ECO_SPEF=$(BUILD)/eco_func ECO_OUTPUT=$(BUILD)/eco_shift.odb \
	  $(BACKEND_OPENROAD) -log $(BUILD)/eco_shift.log flow/eco.tcl
	ODB_FILE=$(BUILD)/eco_shift.odb SPEF_STEM=$(BUILD)/eco_shift \
	  $(BACKEND_OPENROAD) -log $(BUILD)/extract_eco_shift.log flow/extract.tcl
	ECO_MODE=capture TEST_SCAN_EN=0 ECO_SDC=constraints/test.sdc ECO_INPUT=$(BUILD)/eco_shift.odb \
	  ECO_SPEF=$(BUILD)/eco_shift ECO_OUTPUT=$(BUILD)/eco_capture.odb \
	  $(BACKEND_OPENROAD) -log $(BUILD)/eco_capture.log flow/eco.tcl
	ODB_FILE=$(BUILD)/eco_capture.odb SPEF_STEM=$(BUILD)/eco_capture \
	  $(BACKEND_OPENROAD) -log $(BUILD)/extract_eco_capture.log flow/extract.tcl
	ECO_MODE=final ECO_SDC=$(SDC_FILE) ECO_INPUT=$(BUILD)/eco_capture.odb ECO_SPEF=$(BUILD)/eco_capture \
	  ECO_OUTPUT=$(BUILD)/eco_final1.odb $(BACKEND_OPENROAD) -log $(BUILD)/eco_final.log flow/eco.tcl
	for round in 2 3; do \
	  last=$$((round - 1)); \
	  ODB_FILE=$(BUILD)/eco_final$$last.odb SPEF_STEM=$(BUILD)/eco_final$$last \
	    $(BACKEND_OPENROAD) -log $(BUILD)/extract_eco_final$$last.log flow/extract.tcl || exit 1; \
	  ECO_MODE=final ECO_SDC=$(SDC_FILE) ECO_INPUT=$(BUILD)/eco_final$$last.odb ECO_SPEF=$(BUILD)/eco_final$$last \
	    ECO_OUTPUT=$(BUILD)/eco_final$$round.odb \
	    $(BACKEND_OPENROAD) -log $(BUILD)/eco_final$$round.log flow/eco.tcl || exit 1; \
	done
	cp $(BUILD)/eco_final3.odb $(BUILD)/eco.odb
	test -s $(BUILD)/eco.odb
	touch $@

# FINAL VIEWS
# KLayout finds the LEFs of its technology file relative to the DEF's folder, so the technology
# file is written next to the DEF.
finish: $(call stamp,finish,$(FINISH_KEY))

$(call stamp,finish,$(FINISH_KEY)): $(call stamp,eco,$(ECO_KEY)) | sram-lef
	rm -f $(STAMPS)/finish.* $(BUILD)/6_final.gds
	$(BACKEND_OPENROAD) -log $(BUILD)/finish.log flow/finish.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$(BUILD)/6_final.gds \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1
	test -s $(BUILD)/6_final.gds
	ODB_FILE=$(BUILD)/6_final.odb PNG_FILE=$(BUILD)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_png.tcl
	touch $@
