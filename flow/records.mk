# RUN RECORDS
# Figures and pictures of a finished build for the run records. These targets have no prerequisites, so
# they never start a build: they read what BUILD holds and fail if it is missing.
RECORDS ?= $(BUILD)/records
RECORD_OPENROAD = openroad -no_init -exit -threads 2

# Sign-off's base configuration reads the flow platform's copy of the cell library and its kitlib variant the
# kit's current revision, which the back end repairs with. The records time the layout with each of them.
RECORD_LIBRARIES = platform kit
RECORD_LIBS_platform_slow = $(PLATFORM_SLOW_LIBS)
RECORD_LIBS_platform_fast = $(PLATFORM_FAST_LIBS)
RECORD_LIBS_kit_slow = $(SLOW_LIB_FILES)
RECORD_LIBS_kit_fast = $(FAST_LIB_FILES)

# Modes as sign-off's configuration gives them: the test constraints take scan enable from TEST_SCAN_EN.
RECORD_MODES = func shift capture
RECORD_SDC_func = $(SDC_FILE)
RECORD_SDC_shift = constraints/test.sdc
RECORD_SDC_capture = constraints/test.sdc
RECORD_SCAN_EN_shift = 1
RECORD_SCAN_EN_capture = 0

# Workload activity for the clock-power figures, the sign-off power check's annotation of the same layout
# (activity/activity.tcl in its log folder). Left empty, the power figures rest on OpenSTA's default activity.
RECORD_ACTIVITY ?=

# Each mode, corner and library is timed in a session of its own, with only that corner's Liberty loaded.
# Sessions are targets of their own, so that make -j2 runs two at a time.
record_session = ODB_FILE=$(BUILD)/6_final.odb SPEF_FILE=$(BUILD)/6_final_$(2).spef RECORD_SDC=$(RECORD_SDC_$(1)) \
  $(if $(RECORD_SCAN_EN_$(1)),TEST_SCAN_EN=$(RECORD_SCAN_EN_$(1))) RECORD_MODE=$(1) RECORD_CORNER=$(2) \
  RECORD_LIBRARY=$(3) RECORD_LIBS='$(RECORD_LIBS_$(3)_$(2))' RECORD_DIR=$(RECORDS)

record_names = $(foreach library,$(RECORD_LIBRARIES),$(foreach corner,slow fast,$(1)$(corner)_$(library)))
TIMING_RECORDS = $(foreach mode,$(RECORD_MODES),$(call record_names,records-timing-$(mode)_))
CLOCK_RECORDS = $(call record_names,records-clock-tree-)
CROSSING_RECORDS = $(call record_names,records-crossing-hold-)

.PHONY: records-timing records-clock records-route records-place records-power records-diodes $(TIMING_RECORDS) $(CLOCK_RECORDS) \
  $(CROSSING_RECORDS)

records-timing: $(TIMING_RECORDS)

records-clock: $(CLOCK_RECORDS) $(CROSSING_RECORDS)

# records-timing-<mode>_<corner>_<library>
$(TIMING_RECORDS): records-timing-%:
	mkdir -p $(RECORDS)
	$(call record_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*))) \
	  $(RECORD_OPENROAD) -log $(RECORDS)/timing_$*.log scripts/timing_records.tcl

# records-clock-tree-<corner>_<library>, in mode func
$(CLOCK_RECORDS): records-clock-tree-%:
	mkdir -p $(RECORDS)
	$(call record_session,func,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) RECORD_ACTIVITY=$(RECORD_ACTIVITY) \
	  $(RECORD_OPENROAD) -log $(RECORDS)/clock_tree_$*.log scripts/clock_tree.tcl

# records-crossing-hold-<corner>_<library>, in mode func
$(CROSSING_RECORDS): records-crossing-hold-%:
	mkdir -p $(RECORDS)
	$(call record_session,func,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  $(RECORD_OPENROAD) -log $(RECORDS)/crossing_hold_$*.log scripts/crossing_hold.tcl

# Port transitions, port net loads and port budgets, in mode func: records-ports-<corner>_<library>
PORT_RECORDS = $(call record_names,records-ports-)
.PHONY: records-ports $(PORT_RECORDS)

records-ports: $(PORT_RECORDS)

$(PORT_RECORDS): records-ports-%:
	mkdir -p $(RECORDS)
	$(call record_session,func,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  $(RECORD_OPENROAD) -log $(RECORDS)/ports_$*.log scripts/port_records.tcl

records-route:
	mkdir -p $(RECORDS)
	python3 scripts/route_usage.py $(BUILD)/route.log $(RECORDS)/route_usage.txt

records-diodes:
	mkdir -p $(RECORDS)
	openroad -python -no_init -exit scripts/diode_records.py $(BUILD)/6_final.odb $(RECORDS)/diodes.txt

records-place:
	mkdir -p $(RECORDS)
	ODB_FILE=$(BUILD)/place.odb PNG_FILE=$(RECORDS)/place.png REGIONS_FILE=$(RECORDS)/place_regions.txt \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/place_png.tcl

# Workload power by group, clock network part, unit and clock gate, from the power check's per-instance table
# in each configuration's sign-off folder. SIGNOFF_OUT names the folder that holds them.
SIGNOFF_OUT ?= build/signoff
records-power:
	mkdir -p $(RECORDS)
	openroad -python -no_init -exit scripts/power_breakdown.py --signoff $(SIGNOFF_OUT)/$(DESIGN_NAME) \
	  --out $(RECORDS)/power_platform --label "platform library"
	openroad -python -no_init -exit scripts/power_breakdown.py --signoff $(SIGNOFF_OUT)/$(DESIGN_NAME)-kitlib \
	  --out $(RECORDS)/power_kit --label "kit library"
