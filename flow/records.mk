# RUN RECORDS
# Figures and pictures of a finished build for the run records. These targets have no prerequisites, so
# they never start a build: they read what BUILD holds and fail if it is missing.
RECORDS ?= $(BUILD)/records
RECORD_OPENROAD = openroad -no_init -exit -threads 2

# The records time with the Liberty that sign-off reads, the flow platform's copy of the cell library. The kit's
# newer revision, which the back end repairs with, gives pin capacitance ranges of about 10%, so the worst func
# path is timed once more with it.
RECORD_LIBS_slow = $(SLOW_LIB_FILES)
RECORD_LIBS_fast = $(FAST_LIB_FILES)
RECORD_LIBS_kit = $(KIT_SLOW_LIBS)

# Each mode and corner is timed in a session of its own, with only that corner's Liberty loaded.
record_session = ODB_FILE=$(BUILD)/6_final.odb SPEF_FILE=$(BUILD)/6_final_$(2).spef RECORD_SDC=$(3) \
  RECORD_MODE=$(1) RECORD_CORNER=$(2) RECORD_LIBS='$(RECORD_LIBS_$(2))' RECORD_DIR=$(RECORDS)

.PHONY: records-timing records-clock records-route records-place

records-timing:
	mkdir -p $(RECORDS)
	$(call record_session,func,slow,$(SDC_FILE)) $(RECORD_OPENROAD) -log $(RECORDS)/timing_func_slow.log \
	  scripts/timing_records.tcl
	$(call record_session,func,fast,$(SDC_FILE)) $(RECORD_OPENROAD) -log $(RECORDS)/timing_func_fast.log \
	  scripts/timing_records.tcl
	$(call record_session,shift,slow,constraints/shift.sdc) $(RECORD_OPENROAD) -log $(RECORDS)/timing_shift_slow.log \
	  scripts/timing_records.tcl
	$(call record_session,shift,fast,constraints/shift.sdc) $(RECORD_OPENROAD) -log $(RECORDS)/timing_shift_fast.log \
	  scripts/timing_records.tcl
	$(call record_session,func,slow,$(SDC_FILE)) RECORD_LIBS='$(RECORD_LIBS_kit)' RECORD_NAME=func_slow_kit \
	  $(RECORD_OPENROAD) -log $(RECORDS)/timing_func_slow_kit.log scripts/timing_records.tcl

records-clock:
	mkdir -p $(RECORDS)
	$(call record_session,func,slow,$(SDC_FILE)) $(RECORD_OPENROAD) -log $(RECORDS)/clock_tree_slow.log \
	  scripts/clock_tree.tcl
	$(call record_session,func,fast,$(SDC_FILE)) $(RECORD_OPENROAD) -log $(RECORDS)/clock_tree_fast.log \
	  scripts/clock_tree.tcl

records-route:
	mkdir -p $(RECORDS)
	python3 scripts/route_usage.py $(BUILD)/route.log $(RECORDS)/route_usage.txt

records-place:
	mkdir -p $(RECORDS)
	ODB_FILE=$(BUILD)/place.odb PNG_FILE=$(RECORDS)/place.png REGIONS_FILE=$(RECORDS)/place_regions.txt \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/place_png.tcl
