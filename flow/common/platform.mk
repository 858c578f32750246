# ASAP7 views used by every level

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_BUILD := build/lib

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# slow corner: SS, 0.63 V, 100 C
slow_libs = $(foreach group,AO_$(1)_SS_nldm_211120 INVBUF_$(1)_SS_nldm_220122 \
  OA_$(1)_SS_nldm_211120 SIMPLE_$(1)_SS_nldm_211120,$(LIB_BUILD)/asap7sc7p5t_$(group).lib)
SLOW_LVT_LIBS := $(call slow_libs,LVT)
SLOW_SLVT_LIBS := $(call slow_libs,SLVT)
SLOW_LVT_SEQ := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SLOW_SLVT_SEQ := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

# every corner's LVT and SLVT cells: SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.7 V 25 C
corner_libs = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
  OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(LIB_BUILD)/asap7sc7p5t_$(group).lib) \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_CELL_LIBS := $(call corner_libs,SS)
FAST_CELL_LIBS := $(call corner_libs,FF)
TYPICAL_CELL_LIBS := $(call corner_libs,TT)

# The flow's own dont-use list adds every flop but DFFHQNx1, which is the one
# that the scan swap to SDFHx1 expects.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* \
  DFFLQ* DFFASRHQNx1* DHL* DLL*

TIEHI := TIEHIx1_ASAP7_75t_L H
TIELO := TIELOx1_ASAP7_75t_L L
MIN_BUF := BUFx2_ASAP7_75t_L A Y
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD := 3.898
TAP_CELL := TAPCELL_ASAP7_75t_R
FILL_CELLS := $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# layout of the cells of every flavour that the flow places, and the layer map
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

$(LIB_BUILD)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@
