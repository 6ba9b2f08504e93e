# Hand-off views of the top

HANDOFF_OUT ?= build/handoff
HANDOFF_CORNERS ?= slow fast typ
HANDOFF_PARTITIONS ?= mxu_quadrant mxu_stager

ifndef handoff_corner

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_CORES ?= 4
FLOW_OPENROAD ?= openroad
PYTHON_EXE ?= python3

handoff_final = $(FLOW_BUILD)/mxu/6_final
handoff_work = $(FLOW_BUILD)/mxu/handoff
handoff_inputs = $(addprefix $(handoff_final).,odb gds v spef sdc) \
	$(foreach level,$(HANDOFF_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/$(level)/$(level)_$(corner).lib)) \
	constraints/mxu.func.sdc constraints/mxu.shift.sdc

# Run a hand-off script in openroad with its log in the work folder
# $(1) names the log, $(2) the script, $(3) the settings it reads
handoff_openroad = $(3) $(FLOW_OPENROAD) -exit -no_init -no_splash -threads $(FLOW_CORES) $(2) \
	>$(handoff_work)/$(1).log 2>&1 || { grep -v STA-1212 $(handoff_work)/$(1).log | tail -20; exit 1; }; \
	grep '^handoff' $(handoff_work)/$(1).log

# Write each corner's timing view inside ORFS with the top's settings, which name the libraries
handoff_view = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile -f $(abspath flow/handoff.mk) \
	FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	DESIGN_CONFIG=$(abspath flow/mxu/config.mk) \
	HANDOFF_OUT=$(abspath $(HANDOFF_OUT)) HANDOFF_WORK=$(abspath $(handoff_work)) \
	HANDOFF_FINAL=$(abspath $(handoff_final)) NUM_CORES=$(FLOW_CORES) \
	handoff_corner=$(1) handoff-view

.PHONY: handoff
handoff:
	@missing=$$(for file in $(handoff_inputs); do [ -f $$file ] || echo " $$file"; done); \
	if [ -n "$$missing" ]; then echo "handoff: FAIL: missing$$missing"; exit 1; fi
	@rm -rf $(HANDOFF_OUT) $(handoff_work)
	@mkdir -p $(HANDOFF_OUT) $(handoff_work)

	@echo "handoff: GDS merged with $(HANDOFF_PARTITIONS)"
	@$(PYTHON_EXE) flow/mxu/handoff_gds.py $(handoff_final).gds mxu $(HANDOFF_PARTITIONS)
	@cp $(handoff_final).gds $(HANDOFF_OUT)/mxu.gds

	@echo "handoff: abstract LEF"
	@$(call handoff_openroad,lef,flow/mxu/handoff_lef.tcl,HANDOFF_DB=$(handoff_final).odb HANDOFF_LEF=$(HANDOFF_OUT)/mxu.lef)

	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff: $$corner timing view"; \
		$(call handoff_view,$$corner) || exit 1; \
	done

	@echo "handoff: netlist, parasitics and constraints"
	@cp $(handoff_final).v $(HANDOFF_OUT)/mxu.v
	@cp $(handoff_final).spef $(HANDOFF_OUT)/mxu.spef
	@cp constraints/mxu.func.sdc constraints/mxu.shift.sdc $(HANDOFF_OUT)/

	@commit=$$(git rev-parse HEAD) || exit 1; \
	state=$$([ -z "$$(git status --porcelain --untracked-files=no)" ] && echo clean || echo "with uncommitted changes"); \
	( echo "commit $$commit ($$state)"; cd $(HANDOFF_OUT) && sha256sum * ) >$(handoff_work)/MANIFEST \
	&& mv $(handoff_work)/MANIFEST $(HANDOFF_OUT)/MANIFEST \
	&& echo "handoff: $$(($$(wc -l <$(HANDOFF_OUT)/MANIFEST) - 1)) files in $(HANDOFF_OUT), commit $$commit ($$state)"

else

# Inside ORFS: one corner's libraries, the partitions' views among them
# The top's settings name no typical list, so the kit's typical cells and the partitions'
# typical views stand in for it.
handoff_libraries.slow = $(SLOW_LIB_FILES)
handoff_libraries.fast = $(FAST_LIB_FILES)
handoff_libraries.typ = $(or $(TYP_LIB_FILES),$(TC_NLDM_LIB_FILES) \
	$(foreach level,$(HANDOFF_PARTITIONS),$(MXU_BUILD)/$(level)/$(level)_typ.lib))

.PHONY: handoff-view
handoff-view:
	@$(if $(strip $(handoff_libraries.$(handoff_corner))),,echo "handoff: FAIL: no libraries for corner $(handoff_corner)"; exit 1)
	@HANDOFF_CORNER=$(handoff_corner) HANDOFF_LIBS='$(strip $(handoff_libraries.$(handoff_corner)))' \
	HANDOFF_DB=$(HANDOFF_FINAL).odb HANDOFF_SDC=$(HANDOFF_FINAL).sdc HANDOFF_SPEF=$(HANDOFF_FINAL).spef \
	HANDOFF_LIB=$(HANDOFF_OUT)/mxu_$(handoff_corner).lib HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/mxu_$(handoff_corner).sdc \
	$(OPENROAD_EXE) -exit -no_init -no_splash -threads $(NUM_CORES) $(abspath flow/mxu/handoff_timing.tcl) \
	>$(HANDOFF_WORK)/$(handoff_corner).log 2>&1 || { grep -v STA-1212 $(HANDOFF_WORK)/$(handoff_corner).log | tail -20; exit 1; }
	@grep '^handoff' $(HANDOFF_WORK)/$(handoff_corner).log

endif
