# ----------------------------------------------------------------------
# reports.mk
# Clock-trunk and idle-power documents from the reports
# ----------------------------------------------------------------------

REPORT_RUN  ?=
REPORTS_DIR ?= build/reports
DOC_DB      ?= $(BUILD)/8_final.odb
DOC_SPEF    ?= $(BUILD)/8_final.spef

.PHONY: clock-doc idle-doc report-run

report-run:
	@test -n "$(REPORT_RUN)" || { echo "set REPORT_RUN to the run that made the database or reports, as in runs/runs.csv"; exit 1; }

# ----------------------------------------------------------------------
# Clock-trunk report
# ----------------------------------------------------------------------

# The clock report is run afresh into a folder of its own, so that the
# document names exactly the database and parasitics that it measured.
# A limit that the report misses still gives a document, which shows
# the miss; a report that is missing or unreadable stops the generator.
CLOCK_DOC_BUILD := $(REPORTS_DIR)/clock

clock-doc: report-run
	rm -f $(CLOCK_DOC_BUILD)/reports/clock_*.txt
	mkdir -p $(CLOCK_DOC_BUILD)/logs $(CLOCK_DOC_BUILD)/reports
	$(MAKE) --no-print-directory clock_report BUILD=$(CLOCK_DOC_BUILD) CLOCK_DB=$(DOC_DB) CLOCK_SPEF=$(DOC_SPEF) || true
	python3 scripts/clock_doc.py --reports $(CLOCK_DOC_BUILD)/reports --db $(DOC_DB) --spef $(DOC_SPEF) \
	  --run $(REPORT_RUN) --out doc/clock_trunk.rst

# ----------------------------------------------------------------------
# Idle-power ratio
# ----------------------------------------------------------------------

# The two sign-off power runs of make idle-power, read as they stand,
# and the configurations that name their workload windows
IDLE_REPORT      ?= $(POWER_IDLE_OUT)/report.json
IDLE_BUSY_CONFIG ?= signoff/acq_engine_power.toml
IDLE_IDLE_CONFIG ?= signoff/acq_engine_idle.toml

idle-doc: report-run
	python3 scripts/idle_doc.py --busy $(POWER_BUSY_OUT)/report.json --idle $(IDLE_REPORT) \
	  --busy-config $(IDLE_BUSY_CONFIG) --idle-config $(IDLE_IDLE_CONFIG) \
	  --limit $(IDLE_LIMIT_PCT) --run $(REPORT_RUN) --out doc/idle_power.rst
