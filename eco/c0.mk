# Revision C0 timing ECO
# C0 runs the main clock at 1.1 GHz and starts from the routed B0 databases of both levels. Its round adds the
# kit's SLVT cells to the RVT and LVT ones that A0 and B0 use; A0 and B0 never read them.

# SLVT cells
C0_SLVT_LEF := $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
SLOW_LIBS_SLVT := $(subst _RVT_,_SLVT_,$(SLOW_LIBS_RVT))
FAST_LIBS_SLVT := $(subst _SS_,_FF_,$(SLOW_LIBS_SLVT))
TYP_LIBS_SLVT := $(subst _SS_,_TT_,$(SLOW_LIBS_SLVT))
C0_CELL_LEFS := $(CELL_LEFS) $(C0_SLVT_LEF)
C0_CELL_GDS := $(CELL_GDS) $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
C0_SLOW_LIBS := $(SLOW_LIBS) $(SLOW_LIBS_SLVT)
C0_FAST_LIBS := $(FAST_LIBS) $(FAST_LIBS_SLVT)
C0_TYP_LIBS := $(TYP_LIBS) $(TYP_LIBS_SLVT)

# Databases and partition views of C0
PART_C0_DIR := $(BUILD)/l2re_part_c0
TOP_C0_DIR := $(BUILD)/l2re_top_c0
PART_C0_VIEWS := $(PART_C0_DIR)/views
PART_C0_LEF := $(PART_C0_VIEWS)/l2re_part.lef
PART_C0_SLOW_LIB := $(PART_C0_VIEWS)/l2re_part_slow.lib
PART_C0_FAST_LIB := $(PART_C0_VIEWS)/l2re_part_fast.lib
PART_C0_TYPICAL_LIB := $(PART_C0_VIEWS)/l2re_part_typical.lib
PART_C0_GDS := $(PART_C0_DIR)/final/l2re_part.gds

# Kit and partition views of each level
C0_LEFS_l2re_part := $(C0_CELL_LEFS) $(MACRO_LEFS)
C0_LEFS_l2re_top := $(C0_CELL_LEFS) $(MACRO_LEFS) $(PART_C0_LEF)
C0_LIBS_l2re_part := $(C0_SLOW_LIBS)
C0_LIBS_l2re_top := $(C0_SLOW_LIBS) $(PART_C0_SLOW_LIB)
C0_FAST_LIBS_l2re_part := $(C0_FAST_LIBS)
C0_FAST_LIBS_l2re_top := $(C0_FAST_LIBS) $(PART_C0_FAST_LIB)
C0_GDS_l2re_part := $(C0_CELL_GDS)
C0_GDS_l2re_top := $(C0_CELL_GDS) $(PART_C0_GDS)
C0_DEPS_l2re_part :=
C0_DEPS_l2re_top := $(PART_C0_LEF) $(PART_C0_SLOW_LIB) $(PART_C0_FAST_LIB)

# Rounds of each level
# Round 1 of the partition swaps up to 1,000 cells to SLVT in steps of 50, most shared failing cone first, then
# lets the repair swap and size; round 2 swaps at most 120 more, 10 at a time, on the paths that routing left
# under 5 ps. Swaps move no wire, but the swapped cells' nets are priced on their global routes, so the routed
# result can lie a little under round 2's estimate. With 40 swaps, round 2 of run r5 stopped at its limit with
# 36 ends still under 5 ps and routed at -0.2 ps (run record r5). With 80, round 2 of the layout with the
# mended ring bridge stopped at its limit with 34 ends under 5 ps and routed at +0.1 ps (run record r8). The
# two rounds stay under 4% of the functional cells. The top needs one round. Run record g1 gives the profile
# and the trials behind these figures.
C0_ROUNDS_l2re_part := 1 2
C0_ROUNDS_l2re_top := 1
C0_SWAP_LIMIT_l2re_part_1 := 1000
C0_SWAP_STEP_l2re_part_1 := 50
C0_SETUP_MARGIN_l2re_part_1 := 10
C0_MOVES_l2re_part_1 := vt_swap size
C0_SWAP_LIMIT_l2re_part_2 := 120
C0_SWAP_STEP_l2re_part_2 := 10
C0_SETUP_MARGIN_l2re_part_2 := 5
C0_MOVES_l2re_part_2 :=
C0_SWAP_LIMIT_l2re_top_1 := 300
C0_SWAP_STEP_l2re_top_1 := 50
C0_SETUP_MARGIN_l2re_top_1 := 10
C0_MOVES_l2re_top_1 := vt_swap size

# Stage environment
c0_env = FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1)_c0 FLOW_REPORTS=$(BUILD)/$(1)_c0/reports \
  FLOW_SDC=flow/sdc/$(1).sdc FLOW_THREADS=$(THREADS) L2RE_REVISION=C0 FLOW_TREE_BUILT=1 \
  TECH_LEF=$(TECH_LEF) LEF_FILES="$(C0_LEFS_$(1))" LIB_FILES="$(C0_LIBS_$(1))" KIT_RC=$(KIT_RC) \
  KIT_TRACKS=$(KIT_TRACKS) KIT_RCX=$(KIT_RCX)
# Stages that repair or report time load the fast corner too; the views load one corner a session.
c0_tree_env = FAST_LIB_FILES="$(C0_FAST_LIBS_$(1))"

# Run one C0 stage: level, stage, script, more environment
define run_c0_stage
	@mkdir -p $(BUILD)/$(1)_c0/logs $(BUILD)/$(1)_c0/reports
	@echo "== $(1) C0 $(2)"
	@$(call c0_env,$(1)) $(4) $(pnr_run) $(3) > $(BUILD)/$(1)_c0/logs/$(2).log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)_c0/logs/$(2).log; echo "$(1) C0 $(2) failed, see $(BUILD)/$(1)_c0/logs/$(2).log"; exit 1; }
	@grep -h "^eco\|^swap\|^c0_\|^grt\|^route:\|^antenna:\|^wiring:\|^final:\|^view:\|^profile:" $(BUILD)/$(1)_c0/logs/$(2).log || true
endef

# Rules of one round: level, round
c0_input = $(if $(filter 1,$(2)),$(BUILD)/$(1)_b0/final,$(BUILD)/$(1)_c0/round$(word $(2),0 1 2 3 4)/final)
c0_results = $(if $(filter $(2),$(lastword $(C0_ROUNDS_$(1)))),$(BUILD)/$(1)_c0,$(BUILD)/$(1)_c0/round$(2))
define c0_round_rules
$(BUILD)/$(1)_c0/c0_$(2)_repair.odb: $(call stamp,$(call c0_input,$(1),$(2))/$(1).odb $(call c0_input,$(1),$(2))/$(1).spef eco/c0_repair.tcl eco/c0.mk flow/$(1).tcl flow/sdc/$(1).sdc $(STAGE_COMMON) $(C0_DEPS_$(1)) $(eco_repair_hook_$(1)))
	$$(call run_c0_stage,$(1),c0_$(2)_repair,eco/c0_repair.tcl,$(call c0_tree_env,$(1)) FLOW_INPUT=$(call c0_input,$(1),$(2))/$(1).odb \
	  ECO_SPEF=$(call c0_input,$(1),$(2))/$(1).spef C0_ROUND=$(2) C0_MOVES="$(C0_MOVES_$(1)_$(2))" \
	  C0_SETUP_MARGIN=$(C0_SETUP_MARGIN_$(1)_$(2)) C0_SWAP_LIMIT=$(C0_SWAP_LIMIT_$(1)_$(2)) \
	  C0_SWAP_STEP=$(C0_SWAP_STEP_$(1)_$(2)) C0_SLVT_LEF=$(C0_SLVT_LEF) FLOW_REPAIR_HOOK=$(eco_repair_hook_$(1)))

# Detailed route of the changed nets, by B0's script
$(BUILD)/$(1)_c0/c0_$(2)_route.odb: $(call stamp,$(BUILD)/$(1)_c0/c0_$(2)_repair.odb eco/route.tcl flow/$(1).tcl $(STAGE_COMMON))
	$$(call run_c0_stage,$(1),c0_$(2)_route,eco/route.tcl,$(call c0_tree_env,$(1)) FLOW_INPUT=$(BUILD)/$(1)_c0/c0_$(2)_repair.odb \
	  ECO_ROUTE_STAGE=c0_$(2)_route)

# Fill, final database and extraction, by the stage that A0 uses
$(addprefix $(call c0_results,$(1),$(2))/final/$(1).,def odb spef v) &: $(call stamp,$(BUILD)/$(1)_c0/c0_$(2)_route.odb flow/scripts/final.tcl flow/$(1).tcl flow/sdc/$(1).sdc $(STAGE_COMMON) $(C0_DEPS_$(1)))
	@mkdir -p $(call c0_results,$(1),$(2))/reports
	$$(call run_c0_stage,$(1),c0_$(2)_final,flow/scripts/final.tcl,$(call c0_tree_env,$(1)) FLOW_INPUT=$(BUILD)/$(1)_c0/c0_$(2)_route.odb \
	  FLOW_RESULTS=$(call c0_results,$(1),$(2)) FLOW_REPORTS=$(call c0_results,$(1),$(2))/reports)

# What still fails after the round, by class
$(call c0_results,$(1),$(2))/profile/classes.txt: $(call stamp,$(call c0_results,$(1),$(2))/final/$(1).odb $(call c0_results,$(1),$(2))/final/$(1).spef eco/profile.tcl flow/sdc/$(1).sdc $(STAGE_COMMON) $(C0_DEPS_$(1)))
	$$(call run_c0_stage,$(1),c0_$(2)_profile,eco/profile.tcl,$(call c0_tree_env,$(1)) FLOW_INPUT=$(call c0_results,$(1),$(2))/final/$(1).odb \
	  FLOW_SPEF=$(call c0_results,$(1),$(2))/final/$(1).spef PROFILE_OUT=$(call c0_results,$(1),$(2))/profile)

# Changed cells of the round against its start
.PHONY: c0-round-changes-$(1)-$(2)
c0-round-changes-$(1)-$(2): $(call c0_input,$(1),$(2))/$(1).def $(call c0_results,$(1),$(2))/final/$(1).def
	@echo "== $(1) C0 round $(2) changed cells"
	@mkdir -p $(BUILD)/$(1)_c0/logs $(BUILD)/$(1)_c0/reports
	@CHECK_LEVEL=$(1) TECH_LEF=$(TECH_LEF) LEF_FILES="$(C0_LEFS_$(1))" ECO_START_DEF=$(call c0_input,$(1),$(2))/$(1).def \
	  ECO_FINAL_DEF=$(call c0_results,$(1),$(2))/final/$(1).def ECO_REPORT=$(BUILD)/$(1)_c0/reports/eco_changes_round$(2).txt \
	  $(pnr_run) eco/count_changes.tcl > $(BUILD)/$(1)_c0/logs/eco_changes_round$(2).log 2>&1; status=$$$$?; \
	  grep "^changes:\|^FAIL" $(BUILD)/$(1)_c0/logs/eco_changes_round$(2).log; exit $$$$status
C0_ROUND_TARGETS_$(1) += c0-round-changes-$(1)-$(2) $(call c0_results,$(1),$(2))/profile/classes.txt
endef

# Rules of one level
define c0_level_rules
$(1)_B0_FINAL := $(BUILD)/$(1)_b0/final
$(1)_C0_DIR := $(BUILD)/$(1)_c0

# Profile of the routed B0 database against the C0 constraints
$$($(1)_C0_DIR)/profile_b0/classes.txt: $(call stamp,$$($(1)_B0_FINAL)/$(1).odb $$($(1)_B0_FINAL)/$(1).spef eco/profile.tcl flow/sdc/$(1).sdc $(STAGE_COMMON) $(B0_DEPS_$(1)))
	$(call run_c0_stage,$(1),c0_0_profile,eco/profile.tcl,$(call c0_tree_env,$(1)) FLOW_INPUT=$$($(1)_B0_FINAL)/$(1).odb FLOW_SPEF=$$($(1)_B0_FINAL)/$(1).spef \
	  LEF_FILES="$(B0_LEFS_$(1))" LIB_FILES="$(B0_LIBS_$(1))" FAST_LIB_FILES="$(B0_FAST_LIBS_$(1))" PROFILE_OUT=$$($(1)_C0_DIR)/profile_b0)

# Rounds
# Each round reads the final database of the round before it (round 1: B0's), with its extracted wires. The
# last round writes the level's final/ folder, an earlier one round<N>/final/.
$(foreach round,$(C0_ROUNDS_$(1)),$(eval $(call c0_round_rules,$(1),$(round))))

# Layout stream, with the SLVT cells' layouts
$$($(1)_C0_DIR)/final/$(1).gds: $(call stamp,$$($(1)_C0_DIR)/final/$(1).def flow/scripts/stream.py $(C0_GDS_$(1)))
	@echo "== $(1) C0 stream"
	@$(stream_run) -rd design=$(1) -rd def_file=$$($(1)_C0_DIR)/final/$(1).def \
	  -rd lefs="$(TECH_LEF) $(C0_LEFS_$(1))" -rd gds="$(C0_GDS_$(1))" -rd tech=$(KIT_LYT) -rd out=$$@ \
	  > $$($(1)_C0_DIR)/logs/c0_4_stream.log 2>&1 || { tail -20 $$($(1)_C0_DIR)/logs/c0_4_stream.log; exit 1; }
	@grep -h "^stream" $$($(1)_C0_DIR)/logs/c0_4_stream.log || true

# Changed cells against B0, and the SLVT share
.PHONY: c0-changes-$(1)
c0-changes-$(1): $$($(1)_B0_FINAL)/$(1).def $$($(1)_C0_DIR)/final/$(1).def
	@echo "== $(1) C0 changed cells"
	@mkdir -p $$($(1)_C0_DIR)/logs $$($(1)_C0_DIR)/reports
	@CHECK_LEVEL=$(1) TECH_LEF=$(TECH_LEF) LEF_FILES="$(C0_LEFS_$(1))" ECO_START_DEF=$$($(1)_B0_FINAL)/$(1).def \
	  ECO_FINAL_DEF=$$($(1)_C0_DIR)/final/$(1).def ECO_REPORT=$$($(1)_C0_DIR)/reports/eco_changes.txt \
	  $(pnr_run) eco/count_changes.tcl > $$($(1)_C0_DIR)/logs/eco_changes.log 2>&1; status=$$$$?; \
	  grep "^changes:\|^FAIL" $$($(1)_C0_DIR)/logs/eco_changes.log; exit $$$$status

.PHONY: c0-$(1) profile-c0-$(1)
c0-$(1): $$($(1)_C0_DIR)/final/$(1).gds c0-changes-$(1) $$(C0_ROUND_TARGETS_$(1))
profile-c0-$(1): $$($(1)_C0_DIR)/profile_b0/classes.txt
	@cat $$<
endef

$(eval $(call c0_level_rules,l2re_part))
$(eval $(call c0_level_rules,l2re_top))

# Partition views of C0, one corner a session, from the constraints without input drivers
PART_C0_VIEW_DEPS := $(call stamp,$(PART_C0_DIR)/final/l2re_part.odb $(PART_C0_DIR)/final/l2re_part.spef flow/scripts/views.tcl flow/sdc/l2re_part.view.sdc flow/sdc/l2re_part.sdc $(STAGE_COMMON))
c0_view_env = FLOW_INPUT=$(PART_C0_DIR)/final/l2re_part.odb FLOW_SPEF=$(PART_C0_DIR)/final/l2re_part.spef \
  FLOW_VIEWS=$(PART_C0_VIEWS) FLOW_SDC=flow/sdc/l2re_part.view.sdc FLOW_CORNER=$(1) LIB_FILES="$(2)"
$(PART_C0_LEF) $(PART_C0_SLOW_LIB) &: $(PART_C0_VIEW_DEPS)
	$(call run_c0_stage,l2re_part,c0_5_views_slow,flow/scripts/views.tcl,$(call c0_view_env,slow,$(C0_SLOW_LIBS)))
$(PART_C0_FAST_LIB): $(PART_C0_VIEW_DEPS)
	$(call run_c0_stage,l2re_part,c0_5_views_fast,flow/scripts/views.tcl,$(call c0_view_env,fast,$(C0_FAST_LIBS)))
$(PART_C0_TYPICAL_LIB): $(PART_C0_VIEW_DEPS)
	$(call run_c0_stage,l2re_part,c0_5_views_typical,flow/scripts/views.tcl,$(call c0_view_env,typical,$(C0_TYP_LIBS)))

.PHONY: views-c0
views-c0: $(PART_C0_LEF) $(PART_C0_SLOW_LIB) $(PART_C0_FAST_LIB) $(PART_C0_TYPICAL_LIB)
c0-l2re_part: views-c0

# Whole revision
.PHONY: c0 clean-c0 profile-c0
c0: c0-l2re_part c0-l2re_top
profile-c0: profile-c0-l2re_part profile-c0-l2re_top

clean-c0:
	rm -rf $(PART_C0_DIR) $(TOP_C0_DIR)

# Flat timing of C0, in each mode at the slow and fast corners
FLAT_C0_DIR := $(BUILD)/flat_c0
FLAT_C0_INPUTS := $(PART_C0_DIR)/final/l2re_part.v $(PART_C0_DIR)/final/l2re_part.spef \
  $(TOP_C0_DIR)/final/l2re_top.v $(TOP_C0_DIR)/final/l2re_top.spef
flat_c0_env = L2RE_REVISION=C0 FLAT_TOP=l2re_top FLAT_TOP_NETLIST=$(TOP_C0_DIR)/final/l2re_top.v \
  FLAT_TOP_SPEF=$(TOP_C0_DIR)/final/l2re_top.spef FLAT_PART=l2re_part FLAT_PART_NETLIST=$(PART_C0_DIR)/final/l2re_part.v \
  FLAT_PART_SPEF=$(PART_C0_DIR)/final/l2re_part.spef FLAT_SDC=flow/sdc/l2re_top.sdc FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_REPORTS=$(FLAT_C0_DIR)/$(1)_$(2) TECH_LEF=$(TECH_LEF) LEF_FILES="$(C0_CELL_LEFS) $(MACRO_LEFS)" \
  LIB_FILES="$(if $(filter slow,$(2)),$(C0_SLOW_LIBS),$(C0_FAST_LIBS))"
.PHONY: flat-timing-c0 $(addprefix flat-c0-,$(FLAT_RUNS))
flat-timing-c0: $(addprefix flat-c0-,$(FLAT_RUNS))
$(addprefix flat-c0-,$(FLAT_RUNS)): flat-c0-%: $(FLAT_C0_INPUTS)
	@mkdir -p $(FLAT_C0_DIR)
	@$(call flat_c0_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) $(pnr_run) scripts/flat_timing.tcl \
	  > $(FLAT_C0_DIR)/$*.log 2>&1; status=$$?; grep "^flat:" $(FLAT_C0_DIR)/$*.log; \
	  if [ $$status -ne 0 ]; then grep -v "^flat:" $(FLAT_C0_DIR)/$*.log | tail -3; exit 1; fi

# Own checks of C0
# The scan shift and the four-state reset run by the A0 targets on the C0 netlists; the cell models already
# hold the SLVT cells. The layout figures of each C0 database go to the C0 logs.
c0_check_env = TECH_LEF=$(TECH_LEF) LEF_FILES="$(C0_LEFS_$(1))" LIB_FILES="$(C0_LIBS_$(1))" CHECK_LEVEL=$(1) \
  CHECK_DB=$(2) CHECK_SDC=flow/sdc/$(1).sdc
.PHONY: own-checks-c0 figures-c0-l2re_part figures-c0-l2re_top
define c0_figures_rule
figures-c0-$(1): $(BUILD)/$(1)_c0/final/$(1).odb
	@echo "== $(1) C0 layout_figures"
	@mkdir -p $(BUILD)/$(1)_c0/logs
	@$$(call c0_check_env,$(1),$$<) $$(pnr_run) scripts/layout_figures.tcl > $(BUILD)/$(1)_c0/logs/layout_figures.log 2>&1; \
	  status=$$$$?; grep "^figures:\|^FAIL" $(BUILD)/$(1)_c0/logs/layout_figures.log; exit $$$$status
endef
$(eval $(call c0_figures_rule,l2re_part))
$(eval $(call c0_figures_rule,l2re_top))

$(eval $(call spare_check,l2re_part,c0,$(PART_C0_DIR)/final/l2re_part.odb,base,c0_check_env))
$(eval $(call spare_check,l2re_top,c0,$(TOP_C0_DIR)/final/l2re_top.odb,base,c0_check_env))

own-checks-c0: c0
	@status=0; \
	  $(MAKE) --no-print-directory -k scan-shift-l2re_part scan-shift-l2re_top reset-sim SIM_DIR=$(BUILD)/sim_c0 \
	    PART_NETLIST=$(PART_C0_DIR)/final/l2re_part.v TOP_NETLIST=$(TOP_C0_DIR)/final/l2re_top.v || status=1; \
	  $(MAKE) --no-print-directory -k flat-timing-c0 figures-c0-l2re_part figures-c0-l2re_top \
	    c0-changes-l2re_part c0-changes-l2re_top spares-check-l2re_part-c0 spares-check-l2re_top-c0 || status=1; \
	  exit $$status

# Sign-off of C0, partition first, as for B0
SIGNOFF_C0_FLAGS ?=
C0_SIGNOFF_ARGS = -D build=$(SIGNOFF_B0_BUILD)
C0_TOP_SIGNOFF_ARGS = -D part_report=$(SIGNOFF_B0_BUILD)/signoff/l2re_part_c0/report.json
.PHONY: signoff-c0
signoff-c0: c0
	@status=0; \
	  $(SIGNOFF) run signoff/l2re_part_c0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_C0_FLAGS) $(C0_SIGNOFF_ARGS) \
	    --out $(BUILD)/signoff/l2re_part_c0 || status=1; \
	  $(SIGNOFF) run signoff/l2re_top_c0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_C0_FLAGS) $(C0_SIGNOFF_ARGS) \
	    $(C0_TOP_SIGNOFF_ARGS) --out $(BUILD)/signoff/l2re_top_c0 || status=1; \
	  $(MAKE) --no-print-directory -k own-checks-c0 || status=1; \
	  exit $$status
