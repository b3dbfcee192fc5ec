# ----------------------------------------------------------------------
# backend.mk
# Scan stitching, clock tree, routing and final views
# ----------------------------------------------------------------------

TIMED = /usr/bin/time -v -o

.PHONY: stitch cts route eco final gds clock_report

stitch:       $(BUILD)/5_stitch.odb
cts:          $(BUILD)/6_cts.odb
route:        $(BUILD)/7_route.odb
eco:          $(BUILD)/7_eco2.odb
final:        $(BUILD)/8_final.odb
gds:          $(BUILD)/8_final.odb

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(BUILD)/5_stitch.odb: $(BUILD)/4_place.odb $(call content,flow/stitch.tcl $(COMMON))
	$(TIMED) $(BUILD)/logs/5_stitch.time \
	  $(OPENROAD) -log $(BUILD)/logs/5_stitch.log flow/stitch.tcl

$(BUILD)/6_cts.odb: $(BUILD)/5_stitch.odb $(call content,$(SDC) flow/cts.tcl flow/backend_clock.tcl flow/report.tcl $(COMMON))
	STAGE=6_cts $(TIMED) $(BUILD)/logs/6_cts.time \
	  $(OPENROAD) -log $(BUILD)/logs/6_cts.log flow/cts.tcl

$(BUILD)/7_route.odb: $(BUILD)/6_cts.odb $(call content,$(SDC) flow/route.tcl $(COMMON))
	$(TIMED) $(BUILD)/logs/7_route.time \
	  $(OPENROAD) -log $(BUILD)/logs/7_route.log flow/route.tcl

# Extraction of a routed database, in a session of its own, kept for
# a rerun of the stage that reads it
.PRECIOUS: $(BUILD)/7_%.spef
$(BUILD)/7_%.spef: $(BUILD)/7_%.odb $(call content,flow/extract.tcl $(COMMON))
	EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(BUILD)/logs/$(basename $(notdir $@))_extract.log flow/extract.tcl

# Two ECO rounds on the routed database, each on the extraction of its
# input: slew, setup and hold repair, then setup by resizing alone
$(BUILD)/7_eco.odb: $(BUILD)/7_route.odb $(BUILD)/7_route.spef $(call content,$(SDC) flow/eco.tcl $(COMMON))
	ECO_INPUT=7_route ECO_OUTPUT=7_eco ECO_ROUND=1 $(TIMED) $(BUILD)/logs/7_eco.time \
	  $(OPENROAD) -log $(BUILD)/logs/7_eco.log flow/eco.tcl

$(BUILD)/7_eco2.odb: $(BUILD)/7_eco.odb $(BUILD)/7_eco.spef $(call content,$(SDC) flow/eco.tcl $(COMMON))
	ECO_INPUT=7_eco ECO_OUTPUT=7_eco2 ECO_ROUND=2 $(TIMED) $(BUILD)/logs/7_eco2.time \
	  $(OPENROAD) -log $(BUILD)/logs/7_eco2.log flow/eco.tcl

# One session writes the database, DEF, netlist, SPEF, GDS and picture
$(BUILD)/8_final.odb: $(BUILD)/7_eco2.odb $(call content,$(SDC) flow/final.tcl flow/report.tcl $(COMMON))
	STAGE=8_final $(TIMED) $(BUILD)/logs/8_final.time \
	  $(OPENROAD) -log $(BUILD)/logs/8_final.log flow/final.tcl

# ----------------------------------------------------------------------
# Clock-trunk report
# ----------------------------------------------------------------------

# Every corner and mode is run before the verdict, so one failure does
# not hide another. CLOCK_DB and CLOCK_SPEF select the database, for
# example the final one with its extracted parasitics.
CLOCK_DB   ?= $(BUILD)/6_cts.odb
CLOCK_SPEF ?=

clock_report: $(CLOCK_DB) scripts/clock_report.tcl
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORTS=$(BUILD)/reports \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	      $(OPENROAD) -log $(BUILD)/logs/clock_$${mode}_$$corner.log scripts/clock_report.tcl \
	      > /dev/null || failed=1; \
	    tail -n 1 $(BUILD)/reports/clock_$${mode}_$$corner.txt; \
	  done; \
	done; \
	exit $$failed
