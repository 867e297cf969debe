# Revision B0 timing ECO

# Databases and partition views of B0
PART_B0_DIR := $(BUILD)/l2re_part_b0
TOP_B0_DIR := $(BUILD)/l2re_top_b0
PART_B0_VIEWS := $(PART_B0_DIR)/views
PART_B0_LEF := $(PART_B0_VIEWS)/l2re_part.lef
PART_B0_SLOW_LIB := $(PART_B0_VIEWS)/l2re_part_slow.lib
PART_B0_FAST_LIB := $(PART_B0_VIEWS)/l2re_part_fast.lib
PART_B0_TYPICAL_LIB := $(PART_B0_VIEWS)/l2re_part_typical.lib
PART_B0_GDS := $(PART_B0_DIR)/final/l2re_part.gds

# Kit and partition views of each level
# The top reads the partition's B0 views and stream in place of A0's.
B0_LEFS_l2re_part := $(LEFS_l2re_part)
B0_LEFS_l2re_top := $(CELL_LEFS) $(MACRO_LEFS) $(PART_B0_LEF)
B0_LIBS_l2re_part := $(SLOW_LIBS)
B0_LIBS_l2re_top := $(SLOW_LIBS) $(PART_B0_SLOW_LIB)
B0_FAST_LIBS_l2re_part := $(FAST_LIBS)
B0_FAST_LIBS_l2re_top := $(FAST_LIBS) $(PART_B0_FAST_LIB)
B0_GDS_l2re_part := $(CELL_GDS)
B0_GDS_l2re_top := $(CELL_GDS) $(PART_B0_GDS)
B0_DEPS_l2re_part :=
B0_DEPS_l2re_top := $(PART_B0_LEF) $(PART_B0_SLOW_LIB) $(PART_B0_FAST_LIB)

# Stage environment
# Every stage reads the constraints of revision B0. Stages that repair or report time against the built tree
# with the fast corner loaded too, as the A0 stages behind the tree do.
b0_env = FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1)_b0 FLOW_REPORTS=$(BUILD)/$(1)_b0/reports \
  FLOW_SDC=flow/sdc/$(1).sdc FLOW_THREADS=$(THREADS) L2RE_REVISION=B0 FLOW_TREE_BUILT=1 \
  TECH_LEF=$(TECH_LEF) LEF_FILES="$(B0_LEFS_$(1))" LIB_FILES="$(B0_LIBS_$(1))" KIT_RC=$(KIT_RC) \
  KIT_TRACKS=$(KIT_TRACKS) KIT_RCX=$(KIT_RCX)
b0_tree_env = FAST_LIB_FILES="$(B0_FAST_LIBS_$(1))"

# Run one ECO stage: level, stage, script, more environment
define run_b0_stage
	@mkdir -p $(BUILD)/$(1)_b0/logs $(BUILD)/$(1)_b0/reports
	@echo "== $(1) B0 $(2)"
	@$(call b0_env,$(1)) $(4) $(pnr_run) $(3) > $(BUILD)/$(1)_b0/logs/$(2).log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)_b0/logs/$(2).log; echo "$(1) B0 $(2) failed, see $(BUILD)/$(1)_b0/logs/$(2).log"; exit 1; }
	@grep -h "^eco\|^grt\|^route:\|^antenna:\|^wiring:\|^final:\|^view:\|^balance:\|^clock pins" $(BUILD)/$(1)_b0/logs/$(2).log || true
endef

# Rules of one level
define b0_level_rules
$(1)_A0_FINAL := $(BUILD)/$(1)/final
$(1)_B0_DIR := $(BUILD)/$(1)_b0

# Repair on the routed A0 database
$$($(1)_B0_DIR)/eco_1_repair.odb: $(call stamp,$$($(1)_A0_FINAL)/$(1).odb $$($(1)_A0_FINAL)/$(1).spef eco/repair.tcl flow/$(1).tcl flow/sdc/$(1).sdc $(STAGE_COMMON) $(B0_DEPS_$(1)) $(eco_repair_hook_$(1)))
	$(call run_b0_stage,$(1),eco_1_repair,eco/repair.tcl,$(call b0_tree_env,$(1)) FLOW_INPUT=$$($(1)_A0_FINAL)/$(1).odb ECO_SPEF=$$($(1)_A0_FINAL)/$(1).spef FLOW_REPAIR_HOOK=$(eco_repair_hook_$(1)))

# Detailed route of the changed nets
$$($(1)_B0_DIR)/eco_2_route.odb: $(call stamp,$$($(1)_B0_DIR)/eco_1_repair.odb eco/route.tcl flow/$(1).tcl $(STAGE_COMMON))
	$(call run_b0_stage,$(1),eco_2_route,eco/route.tcl,$(call b0_tree_env,$(1)) FLOW_INPUT=$$($(1)_B0_DIR)/eco_1_repair.odb)

# Fill, final database and extraction, by the stage that A0 uses
$$($(1)_B0_DIR)/final/$(1).def $$($(1)_B0_DIR)/final/$(1).odb $$($(1)_B0_DIR)/final/$(1).spef $$($(1)_B0_DIR)/final/$(1).v &: $(call stamp,$$($(1)_B0_DIR)/eco_2_route.odb flow/scripts/final.tcl flow/$(1).tcl flow/sdc/$(1).sdc $(STAGE_COMMON) $(B0_DEPS_$(1)))
	$(call run_b0_stage,$(1),eco_3_final,flow/scripts/final.tcl,$(call b0_tree_env,$(1)) FLOW_INPUT=$$($(1)_B0_DIR)/eco_2_route.odb)

# Layout stream
$$($(1)_B0_DIR)/final/$(1).gds: $(call stamp,$$($(1)_B0_DIR)/final/$(1).def flow/scripts/stream.py $(B0_GDS_$(1)))
	@echo "== $(1) B0 stream"
	@$(stream_run) -rd design=$(1) -rd def_file=$$($(1)_B0_DIR)/final/$(1).def \
	  -rd lefs="$(TECH_LEF) $(B0_LEFS_$(1))" -rd gds="$(B0_GDS_$(1))" -rd tech=$(KIT_LYT) -rd out=$$@ \
	  > $$($(1)_B0_DIR)/logs/eco_4_stream.log 2>&1 || { tail -20 $$($(1)_B0_DIR)/logs/eco_4_stream.log; exit 1; }
	@grep -h "^stream" $$($(1)_B0_DIR)/logs/eco_4_stream.log || true

# Changed cells against A0, and the SLVT share
# The count runs on every call, since it takes a second and its verdict must show each time.
.PHONY: b0-changes-$(1)
b0-changes-$(1): $$($(1)_A0_FINAL)/$(1).def $$($(1)_B0_DIR)/final/$(1).def
	@echo "== $(1) B0 changed cells"
	@mkdir -p $$($(1)_B0_DIR)/logs $$($(1)_B0_DIR)/reports
	@CHECK_LEVEL=$(1) TECH_LEF=$(TECH_LEF) LEF_FILES="$(B0_LEFS_$(1))" ECO_START_DEF=$$($(1)_A0_FINAL)/$(1).def \
	  ECO_FINAL_DEF=$$($(1)_B0_DIR)/final/$(1).def ECO_REPORT=$$($(1)_B0_DIR)/reports/eco_changes.txt \
	  $(pnr_run) eco/count_changes.tcl > $$($(1)_B0_DIR)/logs/eco_changes.log 2>&1; status=$$$$?; \
	  grep "^changes:\|^FAIL" $$($(1)_B0_DIR)/logs/eco_changes.log; exit $$$$status

.PHONY: b0-$(1)
b0-$(1): $$($(1)_B0_DIR)/final/$(1).gds b0-changes-$(1)
endef

$(eval $(call b0_level_rules,l2re_part))
$(eval $(call b0_level_rules,l2re_top))

# Partition views of B0
# As for A0, each corner's view is written in a session of its own, from the extracted wires and from the
# constraints without input drivers.
PART_B0_VIEW_DEPS := $(call stamp,$(PART_B0_DIR)/final/l2re_part.odb $(PART_B0_DIR)/final/l2re_part.spef flow/scripts/views.tcl flow/sdc/l2re_part.view.sdc flow/sdc/l2re_part.sdc $(STAGE_COMMON))
b0_view_env = FLOW_INPUT=$(PART_B0_DIR)/final/l2re_part.odb FLOW_SPEF=$(PART_B0_DIR)/final/l2re_part.spef \
  FLOW_VIEWS=$(PART_B0_VIEWS) FLOW_SDC=flow/sdc/l2re_part.view.sdc FLOW_CORNER=$(1) LIB_FILES="$(2)"
$(PART_B0_LEF) $(PART_B0_SLOW_LIB) &: $(PART_B0_VIEW_DEPS)
	$(call run_b0_stage,l2re_part,eco_5_views_slow,flow/scripts/views.tcl,$(call b0_view_env,slow,$(SLOW_LIBS)))
$(PART_B0_FAST_LIB): $(PART_B0_VIEW_DEPS)
	$(call run_b0_stage,l2re_part,eco_5_views_fast,flow/scripts/views.tcl,$(call b0_view_env,fast,$(FAST_LIBS)))
$(PART_B0_TYPICAL_LIB): $(PART_B0_VIEW_DEPS)
	$(call run_b0_stage,l2re_part,eco_5_views_typical,flow/scripts/views.tcl,$(call b0_view_env,typical,$(TYP_LIBS)))

.PHONY: views-b0
views-b0: $(PART_B0_LEF) $(PART_B0_SLOW_LIB) $(PART_B0_FAST_LIB) $(PART_B0_TYPICAL_LIB)
b0-l2re_part: views-b0

# Whole revision
.PHONY: b0 clean-b0
b0: b0-l2re_part b0-l2re_top

clean-b0:
	rm -rf $(PART_B0_DIR) $(TOP_B0_DIR)

# Flat timing of B0, in each mode at the slow and fast corners
FLAT_B0_DIR := $(BUILD)/flat_b0
FLAT_B0_INPUTS := $(PART_B0_DIR)/final/l2re_part.v $(PART_B0_DIR)/final/l2re_part.spef \
  $(TOP_B0_DIR)/final/l2re_top.v $(TOP_B0_DIR)/final/l2re_top.spef
flat_b0_env = L2RE_REVISION=B0 FLAT_TOP=l2re_top FLAT_TOP_NETLIST=$(TOP_B0_DIR)/final/l2re_top.v \
  FLAT_TOP_SPEF=$(TOP_B0_DIR)/final/l2re_top.spef FLAT_PART=l2re_part FLAT_PART_NETLIST=$(PART_B0_DIR)/final/l2re_part.v \
  FLAT_PART_SPEF=$(PART_B0_DIR)/final/l2re_part.spef FLAT_SDC=flow/sdc/l2re_top.sdc FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_REPORTS=$(FLAT_B0_DIR)/$(1)_$(2) TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS)" \
  LIB_FILES="$(if $(filter slow,$(2)),$(SLOW_LIBS),$(FAST_LIBS))"
.PHONY: flat-timing-b0 $(addprefix flat-b0-,$(FLAT_RUNS))
flat-timing-b0: $(addprefix flat-b0-,$(FLAT_RUNS))
$(addprefix flat-b0-,$(FLAT_RUNS)): flat-b0-%: $(FLAT_B0_INPUTS)
	@mkdir -p $(FLAT_B0_DIR)
	@$(call flat_b0_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) $(pnr_run) scripts/flat_timing.tcl \
	  > $(FLAT_B0_DIR)/$*.log 2>&1; status=$$?; grep "^flat:" $(FLAT_B0_DIR)/$*.log; \
	  if [ $$status -ne 0 ]; then grep -v "^flat:" $(FLAT_B0_DIR)/$*.log | tail -3; exit 1; fi

# Own checks of B0
# The scan shift and the four-state reset run by the A0 targets on the B0 netlists. The layout figures of each
# B0 database go to the B0 logs.
.PHONY: own-checks-b0 figures-b0-l2re_part figures-b0-l2re_top
figures-b0-l2re_part: $(PART_B0_DIR)/final/l2re_part.odb
	@echo "== l2re_part B0 layout_figures"
	@mkdir -p $(PART_B0_DIR)/logs
	@$(call check_env,l2re_part,$<) $(pnr_run) scripts/layout_figures.tcl > $(PART_B0_DIR)/logs/layout_figures.log 2>&1; \
	  status=$$?; grep "^figures:\|^FAIL" $(PART_B0_DIR)/logs/layout_figures.log; exit $$status
figures-b0-l2re_top: $(TOP_B0_DIR)/final/l2re_top.odb
	@echo "== l2re_top B0 layout_figures"
	@mkdir -p $(TOP_B0_DIR)/logs
	@$(call check_env,l2re_top,$<) $(pnr_run) scripts/layout_figures.tcl > $(TOP_B0_DIR)/logs/layout_figures.log 2>&1; \
	  status=$$?; grep "^figures:\|^FAIL" $(TOP_B0_DIR)/logs/layout_figures.log; exit $$status

$(eval $(call spare_check,l2re_part,b0,$(PART_B0_DIR)/final/l2re_part.odb,base))
$(eval $(call spare_check,l2re_top,b0,$(TOP_B0_DIR)/final/l2re_top.odb,base))

own-checks-b0: b0
	@status=0; \
	  $(MAKE) --no-print-directory -k scan-shift-l2re_part scan-shift-l2re_top reset-sim SIM_DIR=$(BUILD)/sim_b0 \
	    PART_NETLIST=$(PART_B0_DIR)/final/l2re_part.v TOP_NETLIST=$(TOP_B0_DIR)/final/l2re_top.v || status=1; \
	  $(MAKE) --no-print-directory -k flat-timing-b0 figures-b0-l2re_part figures-b0-l2re_top \
	    b0-changes-l2re_part b0-changes-l2re_top spares-check-l2re_part-b0 spares-check-l2re_top-b0 || status=1; \
	  exit $$status

# Sign-off of B0
# The partition is judged before the top, whose configuration reads the partition's report. The build folder
# is passed relative to the project, because a run lists only inputs within that reach, and the top's levels
# check finds the partition's GDS among them. SIGNOFF_B0_FLAGS adds options such as --record.
SIGNOFF_B0_BUILD = $(shell realpath -m -s --relative-to=$(CURDIR) $(BUILD))
SIGNOFF_B0_FLAGS ?=
B0_SIGNOFF_ARGS = -D build=$(SIGNOFF_B0_BUILD)
B0_TOP_SIGNOFF_ARGS = -D part_report=$(SIGNOFF_B0_BUILD)/signoff/l2re_part_b0/report.json
.PHONY: signoff-b0
signoff-b0: b0
	@status=0; \
	  $(SIGNOFF) run signoff/l2re_part_b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_B0_FLAGS) $(B0_SIGNOFF_ARGS) \
	    --out $(BUILD)/signoff/l2re_part_b0 || status=1; \
	  $(SIGNOFF) run signoff/l2re_top_b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_B0_FLAGS) $(B0_SIGNOFF_ARGS) \
	    $(B0_TOP_SIGNOFF_ARGS) --out $(BUILD)/signoff/l2re_top_b0 || status=1; \
	  $(MAKE) --no-print-directory -k own-checks-b0 || status=1; \
	  exit $$status
