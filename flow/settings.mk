# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# Flavours for logic and repair. SLVT stays out until a path needs it, to keep well
# under the limit of a quarter of the cells.
FLAVOURS = R L

std_libs = $(foreach flavour,$(FLAVOURS),\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_$(1)_nldm_2*.lib.gz) \
    $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_$(1)_nldm_2*.lib.gz) \
    $(wildcard $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_$(1)_nldm_2*.lib.gz) \
    $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_$(1)_nldm_2*.lib.gz) \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_$(1)_nldm_220123.lib)

STD_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach flavour,$(FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# Plain flops only, each with a scan twin (SDFH) for the swap after the floorplan.
# Latches, asynchronous flops and inferred clock gates are barred. Synthesis also bars
# the scan cells, which layout may resize once they are in.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Port buffer for the scan ports that the chains join after placement.
PORT_BUFFER = BUFx4_ASAP7_75t_R

# LEVELS
ENGINE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x34
TOP_MACROS = fakeram7_256x256

# CLOCK TREE AND REPAIR
# Hold margin in ps at both corners, for the routed wires and for flat timing across the
# levels, which reads a block's hold a few picoseconds worse than the block alone.
HOLD_MARGIN = 10

# GDS
# $(call run_gds,def,lefs,cell layouts,gds,log)
define run_gds
	klayout -zz -r flow/gds.py -rd design_def=$(1) -rd lef_files="$(abspath $(2))" -rd cell_layouts="$(3)" \
	    -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd output=$(4) > $(5) 2>&1 || (tail -20 $(5); false)
endef
