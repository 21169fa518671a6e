# Albiorix-AFC flow configuration

DESIGN_NAME = afc_top
PLATFORM = ihp-sg13g2
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Kit views
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
SC_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map

# SRAM macros
MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
MACRO_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
MACRO_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
MACRO_GDS = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)

export DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF SLOW_LIB FAST_LIB RCX_RULES MACRO_LEFS MACRO_SLOW_LIBS MACRO_FAST_LIBS
