# PARAGONITE-L2RE build

include flow/kit.mk
include tools/tools.mk

BUILD := build
THREADS := 4
PART_RTL_DIR ?= rtl/part
TOP_RTL_DIR ?= rtl/top

# Sources
RTL_COMMON := rtl/common/l2re_pkg.sv $(filter-out rtl/common/l2re_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SOURCES_l2re_part := $(RTL_COMMON) $(sort $(wildcard $(PART_RTL_DIR)/*.sv))
SOURCES_l2re_top := $(RTL_COMMON) $(sort $(wildcard $(TOP_RTL_DIR)/*.sv)) $(PART_RTL_DIR)/l2re_part.sv
BLACKBOX_l2re_part :=
BLACKBOX_l2re_top := l2re_part

# Partition views for the top
PART_DIR := $(BUILD)/l2re_part
PART_LEF := $(PART_DIR)/l2re_part.lef
PART_SLOW_LIB := $(PART_DIR)/l2re_part_slow.lib
PART_FAST_LIB := $(PART_DIR)/l2re_part_fast.lib
LEFS_l2re_part := $(CELL_LEFS) $(MACRO_LEFS)
LEFS_l2re_top := $(CELL_LEFS) $(MACRO_LEFS) $(PART_LEF)
LIBS_l2re_part := $(SLOW_LIBS)
LIBS_l2re_top := $(SLOW_LIBS) $(PART_SLOW_LIB)

.PHONY: all FORCE
all: place-l2re_top

# Content stamps
# A stamp changes only when the content of its file changes, so stages are redone on new content, not on
# new dates.
STAMP := $(BUILD)/stamp
stamp = $(patsubst %,$(STAMP)/%.sha256,$(1))
$(STAMP)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# Stage environment
stage_env = FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_REPORTS=$(BUILD)/$(1)/reports \
  FLOW_SDC=flow/sdc/$(1).sdc FLOW_THREADS=$(THREADS) \
  TECH_LEF=$(TECH_LEF) LEF_FILES="$(LEFS_$(1))" LIB_FILES="$(LIBS_$(1))" KIT_RC=$(KIT_RC) KIT_TRACKS=$(KIT_TRACKS)
STAGE_COMMON := flow/scripts/setup.tcl flow/kit.mk tools/tools.mk

# Run one layout stage: level, stage, script, input
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "== $(1) $(2)"
	@$(call stage_env,$(1)) $(4) $(pnr_run) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }
	@grep -h "^placed:\|^legalised:\|^scan flops\|^chain\|^macro\|^die" $(BUILD)/$(1)/logs/$(2).log || true
endef

# Rules of one level
define level_rules
$(1)_DIR := $(BUILD)/$(1)

# Synthesis
$$($(1)_DIR)/synth.v: $(call stamp,$(SOURCES_$(1)) flow/sdc/$(1).sdc $(synth_script) tools/tools.mk flow/kit.mk)
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	@rm -rf $$($(1)_DIR)/stages
	@echo "== $(1) synthesis"
	@SYNTH_TOP=$(1) SYNTH_SOURCES="$(SOURCES_$(1))" SYNTH_BLACKBOX="$(BLACKBOX_$(1))" \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_SDC=flow/sdc/$(1).sdc SYNTH_NETLIST=$$@ \
	  SYNTH_STAGES=$$($(1)_DIR)/stages SYNTH_REPORTS=$$($(1)_DIR)/reports FLOW_THREADS=$(THREADS) \
	  $(synth_run) > $$($(1)_DIR)/logs/synth.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/synth.log; exit 1; }
	@head -4 $$($(1)_DIR)/reports/synth_results.rpt | tail -3

# Floorplan
$$($(1)_DIR)/1_floorplan.odb: $(call stamp,$$($(1)_DIR)/synth.v flow/scripts/floorplan_$(subst l2re_,,$(1)).tcl flow/$(1).tcl flow/sdc/$(1).sdc $(STAGE_COMMON) $(EXTRA_DEPS_$(1)))
	$(call run_stage,$(1),1_floorplan,flow/scripts/floorplan_$(subst l2re_,,$(1)).tcl,FLOW_NETLIST=$$($(1)_DIR)/synth.v)

# Taps and power grid
$$($(1)_DIR)/2_pdn.odb: $(call stamp,$$($(1)_DIR)/1_floorplan.odb flow/scripts/pdn.tcl flow/$(1).tcl $(STAGE_COMMON))
	$(call run_stage,$(1),2_pdn,flow/scripts/pdn.tcl,FLOW_INPUT=$$($(1)_DIR)/1_floorplan.odb)

# Scan flop swap
$$($(1)_DIR)/3_scan_swap.odb: $(call stamp,$$($(1)_DIR)/2_pdn.odb flow/scripts/scan_swap.tcl flow/$(1).tcl $(STAGE_COMMON))
	$(call run_stage,$(1),3_scan_swap,flow/scripts/scan_swap.tcl,FLOW_INPUT=$$($(1)_DIR)/2_pdn.odb)

# Global placement
$$($(1)_DIR)/4_global_place.odb: $(call stamp,$$($(1)_DIR)/3_scan_swap.odb flow/scripts/global_place.tcl flow/$(1).tcl flow/sdc/$(1).sdc $(STAGE_COMMON))
	$(call run_stage,$(1),4_global_place,flow/scripts/global_place.tcl,FLOW_INPUT=$$($(1)_DIR)/3_scan_swap.odb)

# Scan stitch
$$($(1)_DIR)/5_scan_stitch.odb: $(call stamp,$$($(1)_DIR)/4_global_place.odb flow/scripts/scan_stitch.tcl flow/$(1).tcl $(STAGE_COMMON))
	$(call run_stage,$(1),5_scan_stitch,flow/scripts/scan_stitch.tcl,FLOW_INPUT=$$($(1)_DIR)/4_global_place.odb)

# Detailed placement and placed timing
$$($(1)_DIR)/6_detail_place.odb: $(call stamp,$$($(1)_DIR)/5_scan_stitch.odb flow/scripts/detail_place.tcl flow/$(1).tcl flow/sdc/$(1).sdc $(STAGE_COMMON))
	$(call run_stage,$(1),6_detail_place,flow/scripts/detail_place.tcl,FLOW_INPUT=$$($(1)_DIR)/5_scan_stitch.odb)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) global-$(1)
synth-$(1): $$($(1)_DIR)/synth.v
floorplan-$(1): $$($(1)_DIR)/2_pdn.odb
global-$(1): $$($(1)_DIR)/5_scan_stitch.odb
place-$(1): $$($(1)_DIR)/6_detail_place.odb
endef

EXTRA_DEPS_l2re_top := $(PART_LEF) $(PART_SLOW_LIB)
$(eval $(call level_rules,l2re_part))
$(eval $(call level_rules,l2re_top))

# Partition views
# Each corner's timing view is written in a session of its own, from the constraints without input drivers.
$(PART_LEF) $(PART_SLOW_LIB): $(call stamp,$(PART_DIR)/6_detail_place.odb flow/scripts/views.tcl flow/sdc/l2re_part.view.sdc flow/sdc/l2re_part.sdc $(STAGE_COMMON))
	$(call run_stage,l2re_part,7_views_slow,flow/scripts/views.tcl,FLOW_INPUT=$(PART_DIR)/6_detail_place.odb FLOW_SDC=flow/sdc/l2re_part.view.sdc FLOW_CORNER=slow)
$(PART_FAST_LIB): $(call stamp,$(PART_DIR)/6_detail_place.odb flow/scripts/views.tcl flow/sdc/l2re_part.view.sdc flow/sdc/l2re_part.sdc $(STAGE_COMMON))
	$(call run_stage,l2re_part,7_views_fast,flow/scripts/views.tcl,FLOW_INPUT=$(PART_DIR)/6_detail_place.odb FLOW_SDC=flow/sdc/l2re_part.view.sdc FLOW_CORNER=fast LIB_FILES="$(FAST_LIBS)")

.PHONY: views-l2re_part
views-l2re_part: $(PART_LEF) $(PART_SLOW_LIB) $(PART_FAST_LIB)

# Protocol models
.PHONY: model
model:
	$(MAKE) -C model

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/l2re_part $(BUILD)/l2re_top $(STAMP)

# Equivalence of the flow's last netlist
.PHONY: eqcheck
eqcheck: $(PART_DIR)/5_scan_stitch.odb
	@echo "== l2re_part equivalence"
	$(call equiv_job,l2re_part,$(PART_DIR)/eqcheck,$(PART_DIR)/5_scan_stitch.no_scan_out.v,$(PART_DIR)/stages,$(SLOW_LIBS),$(SOURCES_l2re_part))

# Own checks
check_env = TECH_LEF=$(TECH_LEF) LEF_FILES="$(LEFS_$(1))" LIB_FILES="$(LIBS_$(1))" CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_SDC=flow/sdc/$(1).sdc
define run_check
	@echo "== $(1) $(3)"
	@mkdir -p $(BUILD)/$(1)/logs
	@$(call check_env,$(1),$(2)) $(pnr_run) scripts/$(3).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1; status=$$?; \
	  grep "^check:\|^  \|^FAIL\|gate:\|check:" $(BUILD)/$(1)/logs/$(3).log | grep -v "^  *\[" ; exit $$status
endef

.PHONY: check-placed-l2re_part check-placed-l2re_top check-floorplan-l2re_part check-floorplan-l2re_top
check-placed-l2re_part: $(PART_DIR)/5_scan_stitch.odb
	$(call run_check,l2re_part,$<,check_placed)
check-placed-l2re_top: $(BUILD)/l2re_top/5_scan_stitch.odb
	$(call run_check,l2re_top,$<,check_placed)
check-floorplan-l2re_part: $(PART_DIR)/6_detail_place.odb
	$(call run_check,l2re_part,$<,check_floorplan)
check-floorplan-l2re_top: $(BUILD)/l2re_top/6_detail_place.odb
	$(call run_check,l2re_top,$<,check_floorplan)

# Flow gate for CI
# The partition runs through global placement and scan stitching, and the placed design must keep every
# endpoint constrained, every constraint matched, every macro legal and every supply pin connected.
.PHONY: ci-flow
ci-flow: $(PART_DIR)/5_scan_stitch.odb
	$(call run_check,l2re_part,$<,check_placed)
	$(call run_check,l2re_part,$<,check_floorplan)
