# Hand-off of the three revisions

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := l2re_part l2re_top

# Databases of each revision
HANDOFF_A0_l2re_part := $(BUILD)/l2re_part
HANDOFF_A0_l2re_top := $(BUILD)/l2re_top
HANDOFF_B0_l2re_part := $(PART_B0_DIR)
HANDOFF_B0_l2re_top := $(TOP_B0_DIR)
HANDOFF_C0_l2re_part := $(PART_C0_DIR)
HANDOFF_C0_l2re_top := $(TOP_C0_DIR)
HANDOFF_A0_PART_VIEWS := $(PART_VIEWS)
HANDOFF_B0_PART_VIEWS := $(PART_B0_VIEWS)
HANDOFF_C0_PART_VIEWS := $(PART_C0_VIEWS)
HANDOFF_A0_REPORT_SUFFIX :=
HANDOFF_B0_REPORT_SUFFIX := _b0
HANDOFF_C0_REPORT_SUFFIX := _c0

# Liberty of each corner, the partition's view included for the top; C0 adds the SLVT cells
HANDOFF_KIT_A0_slow := $(SLOW_LIBS)
HANDOFF_KIT_A0_typical := $(TYP_LIBS)
HANDOFF_KIT_A0_fast := $(FAST_LIBS)
HANDOFF_KIT_B0_slow := $(SLOW_LIBS)
HANDOFF_KIT_B0_typical := $(TYP_LIBS)
HANDOFF_KIT_B0_fast := $(FAST_LIBS)
HANDOFF_KIT_C0_slow := $(C0_SLOW_LIBS)
HANDOFF_KIT_C0_typical := $(C0_TYP_LIBS)
HANDOFF_KIT_C0_fast := $(C0_FAST_LIBS)
handoff_libs = $(HANDOFF_KIT_$(1)_$(3)) $(if $(filter l2re_top,$(2)),$(HANDOFF_$(1)_PART_VIEWS)/l2re_part_$(3).lib)

# Top views
# As for the partition, each corner's view is written in a session of its own, from the extracted wires and from
# the constraints without input drivers. The slow session writes the abstract too.
TOP_VIEWS := $(BUILD)/l2re_top/views
TOP_B0_VIEWS := $(TOP_B0_DIR)/views
TOP_C0_VIEWS := $(TOP_C0_DIR)/views
TOP_VIEW_DEPS := $(call stamp,$(BUILD)/l2re_top/final/l2re_top.odb $(BUILD)/l2re_top/final/l2re_top.spef \
  flow/scripts/views.tcl flow/sdc/l2re_top.view.sdc flow/sdc/l2re_top.sdc $(STAGE_COMMON) $(PART_SLOW_LIB) $(PART_TYPICAL_LIB) $(PART_FAST_LIB))
TOP_B0_VIEW_DEPS := $(call stamp,$(TOP_B0_DIR)/final/l2re_top.odb $(TOP_B0_DIR)/final/l2re_top.spef \
  flow/scripts/views.tcl flow/sdc/l2re_top.view.sdc flow/sdc/l2re_top.sdc $(STAGE_COMMON) $(PART_B0_SLOW_LIB) $(PART_B0_TYPICAL_LIB) $(PART_B0_FAST_LIB))
TOP_C0_VIEW_DEPS := $(call stamp,$(TOP_C0_DIR)/final/l2re_top.odb $(TOP_C0_DIR)/final/l2re_top.spef \
  flow/scripts/views.tcl flow/sdc/l2re_top.view.sdc flow/sdc/l2re_top.sdc $(STAGE_COMMON) $(PART_C0_SLOW_LIB) $(PART_C0_TYPICAL_LIB) $(PART_C0_FAST_LIB))
top_view_env = FLOW_INPUT=$(2)/final/l2re_top.odb FLOW_SPEF=$(2)/final/l2re_top.spef FLOW_VIEWS=$(2)/views \
  FLOW_SDC=flow/sdc/l2re_top.view.sdc FLOW_TREE_BUILT=1 FLOW_CORNER=$(3) LIB_FILES="$(call handoff_libs,$(1),l2re_top,$(3))"

$(TOP_VIEWS)/l2re_top.lef $(TOP_VIEWS)/l2re_top_slow.lib &: $(TOP_VIEW_DEPS)
	$(call run_stage,l2re_top,15_views_slow,flow/scripts/views.tcl,$(call top_view_env,A0,$(BUILD)/l2re_top,slow))
$(TOP_VIEWS)/l2re_top_typical.lib: $(TOP_VIEW_DEPS)
	$(call run_stage,l2re_top,15_views_typical,flow/scripts/views.tcl,$(call top_view_env,A0,$(BUILD)/l2re_top,typical))
$(TOP_VIEWS)/l2re_top_fast.lib: $(TOP_VIEW_DEPS)
	$(call run_stage,l2re_top,15_views_fast,flow/scripts/views.tcl,$(call top_view_env,A0,$(BUILD)/l2re_top,fast))

$(TOP_B0_VIEWS)/l2re_top.lef $(TOP_B0_VIEWS)/l2re_top_slow.lib &: $(TOP_B0_VIEW_DEPS)
	$(call run_b0_stage,l2re_top,eco_6_views_slow,flow/scripts/views.tcl,$(call top_view_env,B0,$(TOP_B0_DIR),slow))
$(TOP_B0_VIEWS)/l2re_top_typical.lib: $(TOP_B0_VIEW_DEPS)
	$(call run_b0_stage,l2re_top,eco_6_views_typical,flow/scripts/views.tcl,$(call top_view_env,B0,$(TOP_B0_DIR),typical))
$(TOP_B0_VIEWS)/l2re_top_fast.lib: $(TOP_B0_VIEW_DEPS)
	$(call run_b0_stage,l2re_top,eco_6_views_fast,flow/scripts/views.tcl,$(call top_view_env,B0,$(TOP_B0_DIR),fast))

$(TOP_C0_VIEWS)/l2re_top.lef $(TOP_C0_VIEWS)/l2re_top_slow.lib &: $(TOP_C0_VIEW_DEPS)
	$(call run_c0_stage,l2re_top,c0_6_views_slow,flow/scripts/views.tcl,$(call top_view_env,C0,$(TOP_C0_DIR),slow))
$(TOP_C0_VIEWS)/l2re_top_typical.lib: $(TOP_C0_VIEW_DEPS)
	$(call run_c0_stage,l2re_top,c0_6_views_typical,flow/scripts/views.tcl,$(call top_view_env,C0,$(TOP_C0_DIR),typical))
$(TOP_C0_VIEWS)/l2re_top_fast.lib: $(TOP_C0_VIEW_DEPS)
	$(call run_c0_stage,l2re_top,c0_6_views_fast,flow/scripts/views.tcl,$(call top_view_env,C0,$(TOP_C0_DIR),fast))

# Files of one level of a revision: revision, level
define handoff_level_rules
$(HANDOFF_DIR)/$(1)/gds/$(2).gds: $(HANDOFF_$(1)_$(2))/final/$(2).gds
	@mkdir -p $$(@D)
	@cp $$< $$@
$(HANDOFF_DIR)/$(1)/netlist/$(2).v: $(HANDOFF_$(1)_$(2))/final/$(2).v
	@mkdir -p $$(@D)
	@cp $$< $$@
$(HANDOFF_DIR)/$(1)/lef/$(2).lef: $(HANDOFF_$(1)_$(2))/views/$(2).lef
	@mkdir -p $$(@D)
	@cp $$< $$@
HANDOFF_FILES_$(1) += $(addprefix $(HANDOFF_DIR)/$(1)/,gds/$(2).gds netlist/$(2).v lef/$(2).lef)
endef

# Files of one corner: revision, level, corner
# Each corner's parasitics are extracted in a session of their own.
define handoff_corner_rules
$(HANDOFF_DIR)/$(1)/lib/$(2)_$(3).lib: $(HANDOFF_$(1)_$(2))/views/$(2)_$(3).lib
	@mkdir -p $$(@D)
	@cp $$< $$@
$(HANDOFF_DIR)/$(1)/spef/$(2)_$(3).spef: $(call stamp,$(HANDOFF_$(1)_$(2))/final/$(2).odb handoff/extract.tcl)
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	@echo "== $(1) $(2) parasitics at $(3)"
	@HANDOFF_DB=$(HANDOFF_$(1)_$(2))/final/$(2).odb HANDOFF_CORNER=$(3) HANDOFF_SPEF=$$@ KIT_RC=$(KIT_RC) \
	  KIT_RCX=$(KIT_RCX) $(pnr_run) handoff/extract.tcl > $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).spef.log 2>&1 || \
	  { tail -5 $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).spef.log; rm -f $$@; exit 1; }
HANDOFF_FILES_$(1) += $(addprefix $(HANDOFF_DIR)/$(1)/,lib/$(2)_$(3).lib spef/$(2)_$(3).spef)
endef

# Constraints of one mode, as the timer writes them after reading the project's: revision, level, mode
define handoff_mode_rules
$(HANDOFF_DIR)/$(1)/sdc/$(2)_$(3).sdc: $(call stamp,$(HANDOFF_$(1)_$(2))/final/$(2).odb $(HANDOFF_$(1)_$(2))/final/$(2).spef handoff/constraints.tcl flow/sdc/$(2).sdc $(if $(filter l2re_top,$(2)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(1)_PART_VIEWS)/l2re_part_$(corner).lib)))
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	@echo "== $(1) $(2) constraints of $(3)"
	@L2RE_REVISION=$(1) HANDOFF_DB=$(HANDOFF_$(1)_$(2))/final/$(2).odb HANDOFF_SPEF=$(HANDOFF_$(1)_$(2))/final/$(2).spef \
	  HANDOFF_SDC=flow/sdc/$(2).sdc HANDOFF_MODE=$(3) HANDOFF_OUT=$$@ SLOW_LIBS="$(call handoff_libs,$(1),$(2),slow)" \
	  TYPICAL_LIBS="$(call handoff_libs,$(1),$(2),typical)" FAST_LIBS="$(call handoff_libs,$(1),$(2),fast)" \
	  $(pnr_run) handoff/constraints.tcl > $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).sdc.log 2>&1 || \
	  { tail -5 $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).sdc.log; exit 1; }
HANDOFF_FILES_$(1) += $(HANDOFF_DIR)/$(1)/sdc/$(2)_$(3).sdc
endef

$(foreach revision,A0 B0 C0,$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_level_rules,$(revision),$(level)))\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(revision),$(level),$(corner))))\
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(revision),$(level),$(mode))))))

# Changed instances of B0's ECO round at each level
# The count runs again on each call, so the report always follows the databases.
$(HANDOFF_DIR)/B0/eco/%_round1.txt: b0-changes-%
	@mkdir -p $(@D)
	@cp $(BUILD)/$*_b0/reports/eco_changes.txt $@
HANDOFF_FILES_B0 += $(HANDOFF_DIR)/B0/eco/l2re_part_round1.txt $(HANDOFF_DIR)/B0/eco/l2re_top_round1.txt

# Changed instances of C0's rounds: all rounds against B0, and each round against its start; and the profile
# of B0 against the C0 constraints that planned them
$(HANDOFF_DIR)/C0/eco/%_all_rounds.txt: c0-changes-%
	@mkdir -p $(@D)
	@cp $(BUILD)/$*_c0/reports/eco_changes.txt $@
$(HANDOFF_DIR)/C0/eco/%_profile.txt: $(BUILD)/%_c0/profile_b0/classes.txt
	@mkdir -p $(@D)
	@cp $< $@
define handoff_c0_round_rules
$(HANDOFF_DIR)/C0/eco/$(1)_round$(2).txt: c0-round-changes-$(1)-$(2)
	@mkdir -p $$(@D)
	@cp $(BUILD)/$(1)_c0/reports/eco_changes_round$(2).txt $$@
HANDOFF_FILES_C0 += $(HANDOFF_DIR)/C0/eco/$(1)_round$(2).txt
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach round,$(C0_ROUNDS_$(level)),$(eval $(call handoff_c0_round_rules,$(level),$(round)))))
HANDOFF_FILES_C0 += $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/C0/eco/$(level)_all_rounds.txt $(HANDOFF_DIR)/C0/eco/$(level)_profile.txt)

# Spare cells of each level, as the spare check lists them: instance, cell, group, place, orientation, pins
define handoff_spare_rules
$(HANDOFF_DIR)/$(1)/spares/$(2)_spares.tsv: spares-check-$(2)-$(3)
	@mkdir -p $$(@D)
	@cp $(call spare_list,$(2),$(3)) $$@
HANDOFF_FILES_$(1) += $(HANDOFF_DIR)/$(1)/spares/$(2)_spares.tsv
endef
$(foreach revision,A0 B0 C0,$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_spare_rules,$(revision),$(level),$(shell echo $(revision) | tr A-Z a-z)))))

# Manifest
# It names the commit and the sign-off report that judged each level's database, and fails where no report
# judged the database handed off.
define handoff_manifest_rules
.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_FILES_$(1))
	@echo "== $(1) hand-off manifest"
	@python3 handoff/manifest.py --revision $(1) --dir $(HANDOFF_DIR)/$(1) \
	  $(foreach level,$(HANDOFF_LEVELS),--judged $(level)=$(BUILD)/signoff/$(level)$(HANDOFF_$(1)_REPORT_SUFFIX)/report.json:$(HANDOFF_$(1)_$(level))/final/$(level).def:$(HANDOFF_$(1)_$(level))/final/$(level).gds) \
	  --judged views=$(BUILD)/signoff/l2re_top$(HANDOFF_$(1)_REPORT_SUFFIX)/report.json:$(subst $(space),:,$(foreach file,l2re_part.lef $(foreach corner,$(HANDOFF_CORNERS),l2re_part_$(corner).lib),$(HANDOFF_$(1)_PART_VIEWS)/$(file)))
endef
$(foreach revision,A0 B0 C0,$(eval $(call handoff_manifest_rules,$(revision))))

.PHONY: handoff
handoff: handoff-A0 handoff-B0 handoff-C0
