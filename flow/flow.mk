# Implementation flow rules

FLOW_HOME ?= /opt/orfs/flow
FLOW_LEVELS ?= $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
FLOW_BUILD ?= build/flow
FLOW_CORES ?= 7
FLOW_SIGNOFF ?= build/signoff

# Keep the platform's list but free the HB delay cells, and bar DFFHQx4, which
# has no scan twin. One HB cell holds as long as two or three BUFx2 at the fast
# corner, which keeps hold buffers within their share of the area. The platform
# overwrites DONT_USE_CELLS, so it goes on the command line.
flow_letters := A B C D E F G I J K L M N O P Q R S T U V W X Y Z
FLOW_DONT_USE ?= *x1p*_ASAP7* $(addsuffix *xp*_ASAP7*,$(flow_letters) HA) ICG* DFFHQx4_ASAP7*

# Stages in order, the stage each one starts from, its ORFS steps and result
flow_previous.synth :=
flow_previous.floorplan := synth
flow_previous.place := floorplan
flow_previous.cts := place
flow_previous.route := cts
flow_previous.final := route
flow_previous.abstract = $(FLOW_ABSTRACT_FROM)

flow_orfs_stages.synth := synth
flow_orfs_stages.floorplan := floorplan
flow_orfs_stages.place := place
flow_orfs_stages.cts := cts
flow_orfs_stages.route := grt route
flow_orfs_stages.final := final
flow_orfs_stages.abstract := generate_abstract

flow_steps.synth := do-yosys-canonicalize do-yosys do-1_synth
flow_steps.floorplan := do-floorplan
flow_steps.place := do-place
flow_steps.cts := do-cts
flow_steps.route := do-route
# A level with MXU_ECO_TCL repairs its routed database between the fill and the final report
flow_steps.final = $(if $(MXU_ECO_TCL),do-6_1_fill do-6_1_fill.sdc run RUN_SCRIPT=$(MXU_ECO_TCL) RUN_LOG_NAME_STEM=6_1_eco \
	do-6_final.sdc do-6_report elapsed,do-finish) do-gds
flow_steps.check := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

flow_result.synth := 1_synth.odb
flow_result.floorplan := 2_floorplan.odb
flow_result.place := 3_place.odb
flow_result.cts := 4_cts.odb
flow_result.route := 5_route.odb
flow_result.final := 6_final.gds

ifndef flow_level

# Timing views start from the final database unless told otherwise
FLOW_ABSTRACT_FROM ?= final
flow_stages := synth floorplan place cts route final

flow_dir = $(abspath $(FLOW_BUILD)/$(1))

# Run ORFS for one level, with this file read after its Makefile
# ORFS names its steps as goals of one make call, so they must not inherit a job server.
flow_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile -f $(abspath flow/flow.mk) \
	FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(abspath $(FLOW_BUILD)) flow_level=$(1) \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	RESULTS_DIR=$(call flow_dir,$(1)) \
	LOG_DIR=$(call flow_dir,$(1))/logs \
	REPORTS_DIR=$(call flow_dir,$(1))/reports \
	OBJECTS_DIR=$(call flow_dir,$(1))/objects \
	NUM_CORES=$(FLOW_CORES) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)'

# Targets of one level, each stage after the one it starts from
define flow_level_rules
.PHONY: $(addsuffix -$(1),$(flow_stages) abstract check clean-flow)

synth-$(1):
	$$(call flow_orfs,$(1)) flow-stage flow_stage=synth

floorplan-$(1): synth-$(1)
	$$(call flow_orfs,$(1)) flow-stage flow_stage=floorplan

place-$(1): floorplan-$(1)
	$$(call flow_orfs,$(1)) flow-stage flow_stage=place

cts-$(1): place-$(1)
	$$(call flow_orfs,$(1)) flow-stage flow_stage=cts

route-$(1): cts-$(1)
	$$(call flow_orfs,$(1)) flow-stage flow_stage=route

final-$(1): route-$(1)
	$$(call flow_orfs,$(1)) flow-stage flow_stage=final

abstract-$(1): $$(FLOW_ABSTRACT_FROM)-$(1)
	$$(call flow_orfs,$(1)) flow-stage flow_stage=abstract FLOW_ABSTRACT_FROM=$$(FLOW_ABSTRACT_FROM)

check-$(1): floorplan-$(1)
	$$(call flow_orfs,$(1)) flow-check

clean-flow-$(1):
	rm -rf $(call flow_dir,$(1))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_rules,$(level))))

# Partition views for the top
# The top reads each partition as a LEF of its floorplan with M1 to M5 closed but for windows
# at the signal pins (flow/mxu/abstract.tcl; the top closes M6 itself), checked for pin access
# (scripts/pin_access.tcl), and as the timing views of its abstract stage.
FLOW_PARTITIONS ?= mxu_quadrant mxu_stager
FLOW_OPENROAD ?= openroad
flow_abstracts = $(FLOW_BUILD)/mxu/abstract

.PHONY: $(addprefix views-,$(FLOW_PARTITIONS))
$(addprefix views-,$(FLOW_PARTITIONS)): views-%: abstract-%
	@mkdir -p $(flow_abstracts)
	@lef=$(flow_abstracts)/$*.lef; \
	key=$$(cat $(FLOW_BUILD)/$*/floorplan.sha256 flow/mxu/abstract.tcl flow/common/windows.tcl \
		flow/mxu/partition_m6.tcl scripts/pin_access.tcl | sha256sum | cut -d' ' -f1); \
	if [ -f $$lef ] && [ "$$(cat $$lef.sha256 2>/dev/null)" = "$$key" ]; then echo "$* LEF: inputs unchanged"; exit 0; fi; \
	echo "$* LEF: writing $$lef"; rm -f $$lef.sha256; \
	MXU_ABSTRACT_LEVEL=$* MXU_ABSTRACTS=$(flow_abstracts) \
	MXU_QUADRANT_DB=$(FLOW_BUILD)/mxu_quadrant/2_floorplan.odb MXU_STAGER_DB=$(FLOW_BUILD)/mxu_stager/2_floorplan.odb \
	$(FLOW_OPENROAD) -exit -no_init -no_splash flow/mxu/abstract.tcl >$(flow_abstracts)/$*.log 2>&1 \
	|| { tail -20 $(flow_abstracts)/$*.log; exit 1; }; \
	MXU_PIN_ACCESS_LEF=$$lef MXU_PIN_ACCESS_MASTER=$* \
	$(FLOW_OPENROAD) -exit -no_init -no_splash scripts/pin_access.tcl >$(flow_abstracts)/$*.pin_access.log 2>&1 \
	|| { grep -E 'pin access|ERROR' $(flow_abstracts)/$*.pin_access.log | head -5; exit 1; }; \
	echo $$key >$$lef.sha256; tail -1 $(flow_abstracts)/$*.log; tail -1 $(flow_abstracts)/$*.pin_access.log

# The pin access check on a bad abstract: the stager's, with windows of one routing pitch,
# which left the router no access point on its M4 pins
.PHONY: pin-access-cases
pin-access-cases: floorplan-mxu_stager
	@mkdir -p $(FLOW_BUILD)/cases/pin_access
	@MXU_ABSTRACT_LEVEL=mxu_stager MXU_ABSTRACTS=$(FLOW_BUILD)/cases/pin_access MXU_PIN_WINDOW_PITCHES=1 \
	MXU_QUADRANT_DB=$(FLOW_BUILD)/mxu_quadrant/2_floorplan.odb MXU_STAGER_DB=$(FLOW_BUILD)/mxu_stager/2_floorplan.odb \
	$(FLOW_OPENROAD) -exit -no_init -no_splash flow/mxu/abstract.tcl >$(FLOW_BUILD)/cases/pin_access/abstract.log 2>&1 \
	|| { echo "case narrow_windows: the bad abstract was not written"; exit 1; }
	@MXU_PIN_ACCESS_LEF=$(FLOW_BUILD)/cases/pin_access/mxu_stager.lef MXU_PIN_ACCESS_MASTER=mxu_stager \
	$(FLOW_OPENROAD) -exit -no_init -no_splash scripts/pin_access.tcl >$(FLOW_BUILD)/cases/pin_access/check.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'pin access: FAIL' $(FLOW_BUILD)/cases/pin_access/check.log; then \
		echo "case narrow_windows: check failed as it must: $$(grep -m1 DRT-0073 $(FLOW_BUILD)/cases/pin_access/check.log)"; \
	else \
		echo "case narrow_windows: check did not fail on the bad input (exit $$status)"; exit 1; \
	fi

synth-mxu: $(addprefix views-,$(FLOW_PARTITIONS))

# Early sign-off of each placed level
.PHONY: early $(addprefix early-,$(FLOW_LEVELS))
early: $(addprefix early-,$(FLOW_LEVELS))

$(addprefix early-,$(FLOW_LEVELS)): early-%: place-%
	$(SIGNOFF) run signoff/$*.toml --early $(FLOW_BUILD)/$*/3_place.odb --out $(FLOW_SIGNOFF)/$*.early -D flow_build=$(FLOW_BUILD)

# Full sign-off of each routed level
# The top's run reads the partitions' runs from their default folders, so run those first.
# Each run writes its figures to runs/signoff.csv, which is committed with the results.
.PHONY: $(addprefix signoff-,$(FLOW_LEVELS))
# SIGNOFF_CORES sets the command's parallel jobs; the top's DRC windows take most of its run.
SIGNOFF_CORES ?= 8
$(addprefix signoff-,$(FLOW_LEVELS)): signoff-%: final-%
	$(SIGNOFF) run signoff/$*.toml --record -j $(SIGNOFF_CORES) --out $(FLOW_SIGNOFF)/$* -D flow_build=$(FLOW_BUILD)

# Floorplan check of the placed levels
.PHONY: check-floorplan check-floorplan-cases
check-floorplan: $(addprefix place-,$(FLOW_LEVELS))
	CHECK_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# Run the check on each bad case, which must make it fail
# A .tcl case edits the databases once they are read; a .mk case stands in for the
# settings of the level that its DESIGN_NAME names.
check-floorplan-cases: $(addprefix place-,$(FLOW_LEVELS))
	@mkdir -p $(FLOW_BUILD)/cases
	@failed=0; for case in tests/cases/floorplan/*; do \
		name=$$(basename $$case); log=$(FLOW_BUILD)/cases/$$name.log; \
		case $$case in \
		*.tcl) setting="CHECK_EDIT=$$case";; \
		*.mk) level=$$(sed -n 's/^export DESIGN_NAME = //p' $$case); \
			setting="CHECK_$$(echo $$level | tr a-z A-Z)_CONFIG=$$case";; \
		*) echo "case $$name: unknown kind"; failed=1; continue;; \
		esac; \
		env CHECK_BUILD=$(FLOW_BUILD) $$setting $(FLOW_OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl >$$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 1 ] && grep -q ': FAIL ' $$log; then \
			echo "case $$name: check failed as it must: $$(grep -m3 ': FAIL ' $$log | cut -d: -f1 | sed 's/^check //' | tr '\n' ' ')"; \
		else \
			echo "case $$name: check did not fail on the bad input (exit $$status, log $$log)"; failed=1; \
		fi; \
	done; exit $$failed

# Layout pictures of the placed levels
# The DEF of each placed database is drawn with the platform's LEFs, and the top's with the
# partitions' abstracts as well.
FLOW_PICTURES ?= $(FLOW_BUILD)/pictures
PYTHON_EXE ?= python3
flow_platform_lefs = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeregfile_64x64.lef)

.PHONY: layout-png
layout-png: $(foreach level,$(FLOW_LEVELS),$(FLOW_PICTURES)/$(level).png)

$(FLOW_PICTURES)/%.png: $(FLOW_BUILD)/%/3_place.odb scripts/layout_png.py
	@mkdir -p $(@D)
	echo "read_db $<; write_def $(@D)/$*.def" | $(FLOW_OPENROAD) -exit -no_init -no_splash >$(@D)/$*.log 2>&1
	$(PYTHON_EXE) scripts/layout_png.py $(@D)/$*.def $@ $(addprefix --lef ,$(flow_platform_lefs)) \
		$(if $(filter mxu,$*),$(addprefix --lef ,$(wildcard $(flow_abstracts)/*.lef))) 2>>$(@D)/$*.log

# Layout pictures of the routed levels, from their GDS
.PHONY: layout-final-png
layout-final-png: $(foreach level,$(FLOW_LEVELS),$(FLOW_PICTURES)/$(level)-final.png)

$(FLOW_PICTURES)/%-final.png: $(FLOW_BUILD)/%/6_final.gds scripts/gds_png.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_png.py $< $@ 2>$(@D)/$*-final.log

# Layout views of the routed levels
# Each routed database is drawn from its DEF without the supply nets and the M8 and M9 straps,
# so that the cells, the signal wiring and the clock nets show inside the outlines of the
# macros and partitions and around the keep-out.
flow_view_pictures = $(foreach level,$(FLOW_LEVELS),$(FLOW_PICTURES)/$(level)-view.png)
flow_view_lefs.mxu = $(foreach partition,$(FLOW_PARTITIONS),$(flow_abstracts)/$(partition).lef)
flow_view_keepout.mxu_stager = --keepout $(shell sed -n 's/^export MXU_KEEPOUT = //p' flow/mxu_stager/config.mk)
flow_view_keepout.mxu = --keepout $(shell sed -n 's/^export MXU_KEEPOUT_STAGER = //p' flow/mxu/config.mk) \
	--keepout-frame u_stager

.PHONY: layout-view
layout-view: $(flow_view_pictures)

$(flow_view_pictures): $(FLOW_PICTURES)/%-view.png: $(FLOW_BUILD)/%/6_final.odb scripts/layout_view.py
	@mkdir -p $(@D)
	@rm -f $(@D)/$*-view.def
	echo "read_db $<; write_def $(@D)/$*-view.def" | $(FLOW_OPENROAD) -exit -no_init -no_splash >$(@D)/$*-view.log 2>&1
	$(PYTHON_EXE) scripts/layout_view.py $(@D)/$*-view.def $@ \
		$(addprefix --lef ,$(flow_platform_lefs) $(flow_view_lefs.$*)) $(flow_view_keepout.$*)

# Flow checks that CI runs after the bench
# Independent levels run two at a time, each on FLOW_CORES threads. Make starts the first
# goal that is ready whenever a lane frees, so the goals are listed in the order that keeps
# the top's chain waiting least: each partition's views follow its placement, and the
# quadrant's early run fills the lane while the stager places.
.PHONY: ci-flow
ci-flow:
	$(MAKE) -j2 --no-print-directory FLOW_ABSTRACT_FROM=place place-mxu_quadrant place-mxu_stager views-mxu_quadrant pin-access-cases \
		early-mxu_quadrant place-mxu early-mxu_stager early-mxu check-floorplan

else

# Inside ORFS: every variable of the level's configuration is known here

flow_stage ?= synth
flow_previous := $(flow_previous.$(flow_stage))
flow_stamp := $(RESULTS_DIR)/$(flow_stage).sha256
flow_inputs := $(RESULTS_DIR)/$(flow_stage).inputs

# Collect the inputs in a file of this make's own, so that a second make that only checks
# the same stamp cannot interleave its lines with ours
flow_new := $(flow_inputs).$(shell echo $$PPID)

ifeq ($(flow_stage),abstract)
  FLOW_ABSTRACT_FROM ?= final
  export ABSTRACT_SOURCE := $(basename $(flow_result.$(FLOW_ABSTRACT_FROM)))
  flow_result.abstract := $(DESIGN_NAME).lef
  FLOW_VIEW_CORRECTIONS := flow/common/views.tcl
  export FLOW_VIEW_CORNERS := $(CORNERS) $(if $(TYP_LIB_FILES),typ)
endif

# Name the ORFS variables that a stage reads: those that variables.yaml
# gives to the stage or to all stages, and those that it gives no stage.
flow_yaml := $(SCRIPTS_DIR)/variables.yaml
flow_stage_variables := $(sort \
	$(shell awk -v wanted=' $(flow_orfs_stages.$(flow_stage)) All ' ' \
		/^[A-Z][A-Z0-9_]*:/ { name = substr($$1, 1, length($$1) - 1); staged[name] = 0; listing = 0; next } \
		/^  stages:/ { listing = 1; next } \
		/^  [a-z_]+:/ { listing = 0 } \
		listing && /^    - / { staged[name] = 1; stage = $$2; if (index(wanted, " " stage " ")) keep[name] = 1 } \
		END { for (name in staged) if (!staged[name] || keep[name]) print name }' $(flow_yaml)) \
	$(filter-out FLOW_HOME FLOW_LEVELS FLOW_BUILD FLOW_CORES FLOW_DONT_USE FLOW_ABSTRACT_FROM FLOW_SIGNOFF FLOW_PARTITIONS,$(filter FLOW_%,$(.VARIABLES))) \
	$(if $(filter-out synth,$(flow_stage)),CORNERS SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES \
		$(filter-out $(if $(filter final,$(flow_stage)),,MXU_ECO_%),$(filter MXU_%,$(.VARIABLES)))))

# The ECO settings count for the final stage only.
# Hash the previous stage's stamp, the stage's variables, the files that
# they name and the project scripts that those files source.
define flow_hash_inputs
	$(shell mkdir -p $(RESULTS_DIR))
	$(file >$(flow_new),previous $(if $(flow_previous),$(file <$(RESULTS_DIR)/$(flow_previous).sha256)))
	$(foreach name,$(flow_stage_variables),$(file >>$(flow_new),$(name)=$($(name))))
	@files=$$(for word in $(sort $(foreach name,$(flow_stage_variables),$($(name)))); do \
		[ -f "$$word" ] && echo "$$word"; done | sort -u); \
	sourced=$$(for file in $$files; do case $$file in *.tcl|*.sdc) \
		sed -nE 's/^[[:space:]]*source[[:space:]]+((flow|constraints)\/[^[:space:];]+).*/\1/p' $$file;; esac; done | sort -u); \
	sha256sum $$files $$sourced >>$(flow_new)
endef

# Call ORFS's own steps in a clean environment, as its Makefile does
flow_sub_make = bash -c '$(UNSET_VARS); $(SUB_MAKE) "$$@"' --

# Write each corner's timing view in a session of its own. With several corners
# loaded, the fast view takes the slow corner's clock-to-output and hides hold.
ifeq ($(flow_stage),abstract)
  flow_run_steps = $(foreach corner,$(FLOW_VIEW_CORNERS),$(flow_sub_make) CORNERS=$(corner) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) do-generate_abstract &&) \
	$(OPENROAD_EXE) -exit -no_init -no_splash $(FLOW_VIEW_CORRECTIONS) 2>&1 | tee $(LOG_DIR)/views.log
else
  flow_run_steps = $(flow_sub_make) $(flow_steps.$(flow_stage))
endif

.PHONY: flow-stage flow-check

flow-stage:
	$(if $(flow_previous),@test -f $(RESULTS_DIR)/$(flow_previous).sha256 || { echo "$(DESIGN_NAME): no $(flow_previous) stamp"; exit 1; })
	$(flow_hash_inputs)
	@key=$$(sha256sum <$(flow_new) | cut -d' ' -f1); \
	if [ -f $(RESULTS_DIR)/$(flow_result.$(flow_stage)) ] && [ "$$(cat $(flow_stamp) 2>/dev/null)" = "$$key" ]; then \
		echo "$(DESIGN_NAME) $(flow_stage): inputs unchanged"; rm -f $(flow_new); exit 0; fi; \
	echo "$(DESIGN_NAME) $(flow_stage): running, new inputs:"; \
	if [ -f $(flow_inputs) ]; then diff $(flow_inputs) $(flow_new) | sed -n 's/^> /  /p' | cut -c1-160 | head -20; else echo "  (first run)"; fi; \
	rm -f $(flow_stamp) $(if $(filter synth,$(flow_stage)),$(SDC_FILE_CLOCK_PERIOD)); \
	mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR); \
	$(flow_run_steps) \
	&& mv $(flow_new) $(flow_inputs) && echo $$key >$(flow_stamp) \
	&& echo "$(DESIGN_NAME) $(flow_stage): done"

# Run the flow through global placement with the checks of its hooks
flow-check:
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	@$(flow_sub_make) $(flow_steps.check)

endif
