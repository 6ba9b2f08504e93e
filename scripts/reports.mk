# Flat timing, clock table and level reports

FLOW_BUILD ?= build/flow
REPORTS_OUT ?= build/reports
REPORTS_STA ?= sta
REPORTS_OPENROAD ?= openroad
CLOCK_TABLE ?= $(REPORTS_OUT)/clock_table.rst
REPORTS_TIMEOUT ?= 3600
reports_levels := mxu_quadrant mxu_stager mxu

# Run sta on a script with the given settings, one thread a session, stopped after an hour
reports_sta = env -u FLAT_MODE -u CLOCK_CORNER -u REPORTS_EDIT FLOW_BUILD=$(FLOW_BUILD) REPORTS_OUT=$(1) $(2) \
	timeout $(REPORTS_TIMEOUT) $(REPORTS_STA) -no_init -no_splash -threads 1 -exit $(3)
reports_openroad = env -u REPORTS_EDIT FLOW_BUILD=$(FLOW_BUILD) $(1) \
	timeout $(REPORTS_TIMEOUT) $(REPORTS_OPENROAD) -exit -no_init -no_splash -threads 1 scripts/level_report.tcl

.PHONY: flat-timing clock-table level-reports reports-cases

# Time each mode at each corner in its own session, four at once, then merge
flat-timing:
	@mkdir -p $(REPORTS_OUT)/flat_timing
	@for mode in func shift; do for corner in slow fast; do \
		log=$(REPORTS_OUT)/flat_timing/$$mode.$$corner.log; \
		echo "flat timing: $$mode mode, $$corner corner, log in $$log"; \
		$(call reports_sta,$(REPORTS_OUT),FLAT_MODE=$$mode FLAT_CORNER=$$corner,scripts/flat_timing.tcl) >$$log 2>&1 & \
	done; done; wait; \
	for log in $(REPORTS_OUT)/flat_timing/*.log; do echo "$$(basename $$log .log): $$(tail -1 $$log)"; done; \
	$(call reports_sta,$(REPORTS_OUT),,scripts/flat_timing.tcl)

# Measure both corners at once, then write the table to CLOCK_TABLE
clock-table:
	@mkdir -p $(REPORTS_OUT)/clock_table
	@for corner in slow fast; do \
		log=$(REPORTS_OUT)/clock_table/$$corner.log; \
		echo "clock table: $$corner corner, log in $$log"; \
		$(call reports_sta,$(REPORTS_OUT),CLOCK_CORNER=$$corner,scripts/clock_table.tcl) >$$log 2>&1 & \
	done; wait; \
	for log in $(REPORTS_OUT)/clock_table/*.log; do echo "$$(basename $$log .log): $$(tail -1 $$log)"; done; \
	$(call reports_sta,$(REPORTS_OUT),CLOCK_TABLE=$(CLOCK_TABLE),scripts/clock_table.tcl)

# Report every level's final database
level-reports:
	@mkdir -p $(REPORTS_OUT)
	@failed=0; for level in $(reports_levels); do \
		log=$(REPORTS_OUT)/level_report.$$level.log; \
		$(call reports_openroad,REPORT_LEVEL=$$level) >$$log 2>&1 || failed=$$((failed + 1)); \
		cat $$log; \
	done; \
	if [ $$failed -eq 0 ]; then echo "level reports: PASS"; else echo "level reports: FAIL at $$failed levels"; exit 1; fi

# Run each script on each bad case, which must make it fail on a limit or a missing input
# A case lies in the folder of the script that it breaks. A level report's case names its
# level before the first dot; the timing cases run one session, the functional mode at SS.
reports-cases:
	@failed=0; for case in tests/cases/reports/*/*.tcl; do \
		script=$$(basename $$(dirname $$case)); name=$$(basename $$case .tcl); \
		out=$(REPORTS_OUT)/cases/$$script.$$name; log=$$out.log; mkdir -p $$out; \
		case $$script in \
		flat_timing) $(call reports_sta,$$out,REPORTS_EDIT=$$case FLAT_MODE=func FLAT_CORNER=slow,scripts/flat_timing.tcl) >$$log 2>&1;; \
		clock_table) $(call reports_sta,$$out,REPORTS_EDIT=$$case CLOCK_CORNER=slow,scripts/clock_table.tcl) >$$log 2>&1;; \
		level_report) $(call reports_openroad,REPORTS_EDIT=$$case REPORT_LEVEL=$${name%%.*}) >$$log 2>&1;; \
		*) echo "case $$script/$$name: no such script"; failed=1; continue;; \
		esac; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -q -e ': FAIL' -e '^limit broken' $$log; then \
			echo "case $$script/$$name: failed as it must: $$(grep -m2 -e ': FAIL' -e '^limit broken' $$log | tr '\n' ' ')"; \
		else \
			echo "case $$script/$$name: did not fail (exit $$status), see $$log"; failed=1; continue; \
		fi; \
		if [ $$script = clock_table ]; then \
			good=$(REPORTS_OUT)/clock_table/slow.log; \
			if [ ! -f $$good ]; then \
				echo "case $$script/$$name: no clock table of the design itself in $$good to tell the case from (run make clock-table)"; failed=1; \
			elif [ -z "$$(grep '^limit broken' $$log | grep -v -x -F -f <(grep '^limit broken' $$good))" ]; then \
				echo "case $$script/$$name: breaks only the limits that the design itself breaks, with the same figures"; failed=1; \
			else \
				echo "case $$script/$$name: breaks what the design does not: $$(grep '^limit broken' $$log | grep -v -x -F -f <(grep '^limit broken' $$good) | head -2 | tr '\n' ' ')"; \
			fi; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "reports cases: PASS"; else echo "reports cases: FAIL"; exit 1; fi

# Place the top's M4.W.3 markers against the banks, and fail on a marker far from every bank
# It reads the top's sign-off DRC reports, so run it after make signoff-mxu.
BANK_MARKERS_DRC ?= $(or $(FLOW_SIGNOFF),build/signoff)/mxu/drc
bank_markers = env -u BANK_MARKERS_EXTRA BANK_MARKERS_BUILD=$(FLOW_BUILD) BANK_MARKERS_DRC=$(BANK_MARKERS_DRC) $(1) \
	timeout $(REPORTS_TIMEOUT) $(REPORTS_OPENROAD) -exit -no_init -no_splash scripts/bank_markers.tcl

.PHONY: bank-markers bank-markers-cases
bank-markers:
	@mkdir -p $(REPORTS_OUT)
	@$(call bank_markers,) 2>&1 | grep -v '^\[' | tee $(REPORTS_OUT)/bank_markers.log; exit $${PIPESTATUS[0]}

# Each case adds its markers to the design's own, and the check must fail
bank-markers-cases:
	@failed=0; for case in tests/cases/bank_markers/*.txt; do \
		log=$(REPORTS_OUT)/bank_markers.$$(basename $$case .txt).log; mkdir -p $(REPORTS_OUT); \
		$(call bank_markers,BANK_MARKERS_EXTRA="$$(grep -v '^#' $$case)") >$$log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q 'bank markers: FAIL' $$log; then \
			echo "case bank_markers/$$(basename $$case .txt): failed as it must: $$(grep -m1 'bank markers: FAIL' $$log)"; \
		else \
			echo "case bank_markers/$$(basename $$case .txt): did not fail (exit $$status), see $$log"; failed=1; \
		fi; \
	done; exit $$failed
