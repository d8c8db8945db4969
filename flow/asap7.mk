# ASAP7 views used by synthesis, layout and the checks

# The kit's folder is set here, not taken from the environment, where an
# ORFS installation often leaves its own FLOW_HOME. A make argument still
# moves it.
FLOW_HOME := /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_VTS := LVT RVT SLVT
KIT_GROUPS := INVBUF SIMPLE AO OA SEQ

# Liberty by corner; the SRAM has one typical view, which comes last because
# the first file sets the units (ps, fF).
kit_libs = $(foreach vt,$(KIT_VTS),$(foreach group,$(KIT_GROUPS),$(firstword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))))
SRAM_LIB := $(KIT_LIB_DIR)/fakeram7_128x64.lib
LIBS_SS := $(call kit_libs,SS) $(SRAM_LIB)
LIBS_TT := $(call kit_libs,TT) $(SRAM_LIB)
LIBS_FF := $(call kit_libs,FF) $(SRAM_LIB)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

# Logic is LVT, with SLVT where timing needs it; RVT is read only for the
# port driver that the constraints name. DFFHQx4 and the negative-edge and
# set/reset flops have no scan twin, and the sub-unit drives crowd the pins.
# Scan flops come in by the layout's scan swap, clock gates only where the RTL
# places them.
DONT_USE := *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export LIBS_SS LIBS_TT LIBS_FF LEFS DONT_USE
