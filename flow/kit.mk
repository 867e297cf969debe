# ASAP7 kit files

FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT_DIR)/lib/NLDM
KIT_LEF := $(KIT_DIR)/lef

# Slow corner Liberty, RVT first, then LVT
SLOW_LIBS_RVT := $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                 $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                 $(KIT_LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
                 $(KIT_LIB)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
                 $(KIT_LIB)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
SLOW_LIBS_LVT := $(subst _RVT_,_LVT_,$(SLOW_LIBS_RVT))
FAST_LIBS_RVT := $(subst _SS_,_FF_,$(SLOW_LIBS_RVT))
FAST_LIBS_LVT := $(subst _SS_,_FF_,$(SLOW_LIBS_LVT))

# SRAM macros, typical view only
MACRO_LIBS := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram_256x128.lib
MACRO_LEFS := $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram_256x128.lef

SLOW_LIBS := $(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT) $(MACRO_LIBS)
FAST_LIBS := $(FAST_LIBS_RVT) $(FAST_LIBS_LVT) $(MACRO_LIBS)

# Technology and cell LEF
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef
KIT_RC := $(KIT_DIR)/setRC.tcl
KIT_TRACKS := $(KIT_DIR)/openRoad/make_tracks.tcl

# Typical corner Liberty, for the partition's typical view
TYP_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT)) $(MACRO_LIBS)

# Extraction rules
KIT_RCX := $(KIT_DIR)/rcx_patterns.rules

# Layout streams
KIT_LYT := $(KIT_DIR)/KLayout/asap7.lyt
KIT_LYP := $(KIT_DIR)/KLayout/asap7.lyp
CELL_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

# Typical Liberty of every flavour, for netlist simulation models
TYP_CELL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS_RVT) $(SLOW_LIBS_LVT) $(subst _RVT_,_SLVT_,$(SLOW_LIBS_RVT)))
