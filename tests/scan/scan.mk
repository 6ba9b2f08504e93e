# Scan shift simulation

SCAN_BUILD ?= $(or $(FLOW_BUILD),build/flow)
SCAN_LEVELS := mxu_quadrant mxu_stager mxu
SCAN_CASES := $(wildcard tests/cases/scan/*.case)

.PHONY: scan-shift scan-cases $(addprefix scan-shift-,$(SCAN_LEVELS))

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

# Shift through each level's final netlist, and at the top through the partitions' as well
scan-shift-mxu_quadrant: final-mxu_quadrant
scan-shift-mxu_stager: final-mxu_stager
scan-shift-mxu: final-mxu final-mxu_quadrant final-mxu_stager

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	scripts/scan_shift.sh $* --build $(SCAN_BUILD)

# Run every bad case, which must make the simulation fail
scan-cases: final-mxu final-mxu_quadrant final-mxu_stager
	@test -n "$(SCAN_CASES)" || { echo "scan: no cases in tests/cases/scan"; exit 1; }
	@for case in $(SCAN_CASES); do scripts/scan_shift.sh --case $$case --build $(SCAN_BUILD) || exit 1; done
