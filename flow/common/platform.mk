# =============================================================================
# platform.mk : ASAP7 views shared by every level
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# -----------------------------------------------------------------------------
# Standard cells
# -----------------------------------------------------------------------------
# LVT comes first, so it gives the flops, clock buffers and tie cells.
VT_FLAVOURS  := L R SL
cell_libs     = $(foreach vt,$(VT_FLAVOURS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
# The fakeram views have one typical corner only, so every corner reads the same file.
SRAM_MACROS  := fakeram_256x64 fakeram7_64x256 fakeram_256x128
SRAM_LIBS    := $(foreach m,$(SRAM_MACROS),$(LIB_DIR)/$(m).lib)
SRAM_LEFS    := $(foreach m,$(SRAM_MACROS),$(LEF_DIR)/$(m).lef)

LIBS_SLOW    := $(call cell_libs,SS) $(SRAM_LIBS)
LIBS_FAST    := $(call cell_libs,FF) $(SRAM_LIBS)
LIBS_TYP     := $(call cell_libs,TT) $(SRAM_LIBS)
ALL_LEFS     := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

# -----------------------------------------------------------------------------
# Cells kept out of synthesis
# -----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the scan swap needs one for every flop.
# Delay cells (HB*) and the small x1p/xp variants are left for hold repair.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* HB*

# Layout repairs keep to the same cells, but for the scan flops that the
# flow itself puts in. Hold repair frees the delay cells.
PNR_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

export FLOW_HOME PLATFORM_DIR
