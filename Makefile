include flow/settings.mk
include tools/tools.mk

BUILD ?= build
ENGINE = $(BUILD)/zdec_engine
TOP = $(BUILD)/zdec_top

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
ENGINE_RTL ?= $(call design_files,zdec_engine)
TOP_RTL ?= $(call design_files,zdec_top)

.PHONY: all synth floorplan scan place abstract pictures check-floorplan early clean FORCE
all: place abstract pictures check-floorplan

synth: $(ENGINE)/1_synth.v $(TOP)/1_synth.v
floorplan: $(ENGINE)/2_floorplan.odb $(TOP)/2_floorplan.odb
scan: $(ENGINE)/3_scan.odb $(TOP)/3_scan.odb
place: $(ENGINE)/4_place.odb $(TOP)/4_place.odb
abstract: $(ENGINE)/abstract/zdec_engine.lef
pictures: $(ENGINE)/4_place.png $(TOP)/4_place.png

# CONTENT KEYS
# A stage reruns when the content of its inputs changes, not their dates. Each key is a
# digest of the stage's own files and of the key before it, rewritten only when it differs.
define content_key
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_FILES = tools/synth.tcl flow/settings.mk tools/tools.mk
LAYOUT_FILES = flow/setup.tcl $(wildcard tools/hooks/*.tcl)

# VIEWS
SLOW_LIBS = $(call std_libs,SS)
ENGINE_MACRO_LIBS = $(foreach macro,$(ENGINE_MACROS),$(LIB_DIR)/$(macro).lib)
TOP_MACRO_LIBS = $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib)
ENGINE_VIEW = $(ENGINE)/abstract/zdec_engine
SYNTH_DONT_USE = SDF* $(DONT_USE)

ENGINE_ENV = DESIGN=zdec_engine LEVEL=engine RESULTS_DIR=$(ENGINE) PLATFORM_DIR=$(PLATFORM_DIR) \
    NETLIST=$(ENGINE)/1_synth.v FLOW_SDC=constraints/zdec_engine.func.sdc \
    LEF_FILES="$(STD_LEFS) $(foreach macro,$(ENGINE_MACROS),$(LEF_DIR)/$(macro).lef)" \
    LIB_FILES="$(SLOW_LIBS) $(ENGINE_MACRO_LIBS)" DONT_USE="$(DONT_USE)" \
    SCAN_CHAINS="clk {0 1 2 3}" PORT_BUFFER=$(PORT_BUFFER) PLACE_DENSITY=0.70

TOP_ENV = DESIGN=zdec_top LEVEL=top RESULTS_DIR=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
    NETLIST=$(TOP)/1_synth.v FLOW_SDC=constraints/zdec_top.func.sdc \
    LEF_FILES="$(STD_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(ENGINE_VIEW).lef" \
    LIB_FILES="$(SLOW_LIBS) $(ENGINE_VIEW)_SS.lib $(TOP_MACRO_LIBS)" DONT_USE="$(DONT_USE)" \
    SCAN_CHAINS="clk {16} reg_clk {17}" PORT_BUFFER=$(PORT_BUFFER) PLACE_DENSITY=0.60

# ENGINE
$(ENGINE)/1_synth.key: FORCE $(ENGINE_RTL) constraints/zdec_engine.func.sdc $(SYNTH_FILES)
	$(content_key)

$(ENGINE)/1_synth.v: $(ENGINE)/1_synth.key
	$(call run_synthesis,zdec_engine,$(ENGINE_RTL),constraints/zdec_engine.func.sdc,$(SLOW_LIBS) $(ENGINE_MACRO_LIBS),,$(ENGINE))

$(ENGINE)/2_floorplan.key: FORCE $(ENGINE)/1_synth.key flow/floorplan.tcl $(wildcard flow/engine/*.tcl) $(LAYOUT_FILES)
	$(content_key)

$(ENGINE)/2_floorplan.odb: $(ENGINE)/2_floorplan.key | $(ENGINE)/1_synth.v
	$(call run_layout,$(ENGINE_ENV),flow/floorplan.tcl,$(ENGINE)/2_floorplan.log)

$(ENGINE)/3_scan.key: FORCE $(ENGINE)/2_floorplan.key flow/scan.tcl
	$(content_key)

$(ENGINE)/3_scan.odb: $(ENGINE)/3_scan.key | $(ENGINE)/2_floorplan.odb
	$(call run_layout,$(ENGINE_ENV),flow/scan.tcl,$(ENGINE)/3_scan.log)

$(ENGINE)/4_place.key: FORCE $(ENGINE)/3_scan.key flow/place.tcl flow/stitch.tcl
	$(content_key)

$(ENGINE)/4_place.odb: $(ENGINE)/4_place.key | $(ENGINE)/3_scan.odb
	$(call run_layout,$(ENGINE_ENV),flow/place.tcl,$(ENGINE)/4_place.log)

# Each corner's view is written in a session of its own.
$(ENGINE)/abstract.key: FORCE $(ENGINE)/4_place.key flow/abstract.tcl
	$(content_key)

$(ENGINE_VIEW).lef: $(ENGINE)/abstract.key | $(ENGINE)/4_place.odb
	$(call run_layout,$(ENGINE_ENV) LIB_FILES="$(call std_libs,FF) $(ENGINE_MACRO_LIBS)" CORNER=FF,flow/abstract.tcl,$(ENGINE)/abstract_FF.log)
	$(call run_layout,$(ENGINE_ENV) LIB_FILES="$(call std_libs,TT) $(ENGINE_MACRO_LIBS)" CORNER=TT,flow/abstract.tcl,$(ENGINE)/abstract_TT.log)
	$(call run_layout,$(ENGINE_ENV) CORNER=SS,flow/abstract.tcl,$(ENGINE)/abstract_SS.log)

# TOP
# The engines are black boxes here, timed by the placed engine's slow view.
$(TOP)/1_synth.key: FORCE $(TOP_RTL) $(ENGINE)/abstract.key constraints/zdec_top.func.sdc $(SYNTH_FILES)
	$(content_key)

$(TOP)/1_synth.v: $(TOP)/1_synth.key | $(ENGINE_VIEW).lef
	$(call run_synthesis,zdec_top,$(TOP_RTL),constraints/zdec_top.func.sdc,$(SLOW_LIBS) $(ENGINE_VIEW)_SS.lib $(TOP_MACRO_LIBS),zdec_engine,$(TOP))

$(TOP)/2_floorplan.key: FORCE $(TOP)/1_synth.key flow/floorplan.tcl $(wildcard flow/top/*.tcl) $(LAYOUT_FILES)
	$(content_key)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.key | $(TOP)/1_synth.v
	$(call run_layout,$(TOP_ENV),flow/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_scan.key: FORCE $(TOP)/2_floorplan.key flow/scan.tcl
	$(content_key)

$(TOP)/3_scan.odb: $(TOP)/3_scan.key | $(TOP)/2_floorplan.odb
	$(call run_layout,$(TOP_ENV),flow/scan.tcl,$(TOP)/3_scan.log)

$(TOP)/4_place.key: FORCE $(TOP)/3_scan.key flow/place.tcl flow/stitch.tcl
	$(content_key)

$(TOP)/4_place.odb: $(TOP)/4_place.key | $(TOP)/3_scan.odb
	$(call run_layout,$(TOP_ENV),flow/place.tcl,$(TOP)/4_place.log)

# PICTURES
$(ENGINE)/4_place.png: $(ENGINE)/4_place.odb flow/picture.tcl
	$(call run_picture,LEF_FILES="$(STD_LEFS) $(foreach macro,$(ENGINE_MACROS),$(LEF_DIR)/$(macro).lef)" DEF=$(ENGINE)/4_place.def PICTURE=$@,flow/picture.tcl,$(ENGINE)/picture.log)

$(TOP)/4_place.png: $(TOP)/4_place.odb flow/picture.tcl
	$(call run_picture,LEF_FILES="$(STD_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(ENGINE_VIEW).lef" DEF=$(TOP)/4_place.def PICTURE=$@,flow/picture.tcl,$(TOP)/picture.log)

# CHECKS
check-floorplan: $(ENGINE)/4_place.odb $(TOP)/4_place.odb
	python3 flow/check_floorplan.py --level engine --floorplan $(ENGINE)/2_floorplan.def --placed $(ENGINE)/4_place.def \
	    --lef $(STD_LEFS) $(foreach macro,$(ENGINE_MACROS),$(LEF_DIR)/$(macro).lef) --settings flow/engine/power.tcl
	python3 flow/check_floorplan.py --level top --floorplan $(TOP)/2_floorplan.def --placed $(TOP)/4_place.def \
	    --lef $(STD_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(ENGINE_VIEW).lef --settings flow/top/power.tcl

early: $(ENGINE)/4_place.odb $(TOP)/4_place.odb
	signoff run signoff/zdec_engine.toml -D build=$(BUILD) --early $(ENGINE)/4_place.def
	signoff run signoff/zdec_top.toml -D build=$(BUILD) --early $(TOP)/4_place.def

clean:
	rm -rf $(ENGINE) $(TOP)

FORCE:
