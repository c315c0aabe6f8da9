include flow/settings.mk
include tools/tools.mk

BUILD ?= build
ENGINE = $(BUILD)/zdec_engine
TOP = $(BUILD)/zdec_top
ENGINE_VIEW = $(ENGINE)/abstract/zdec_engine
TOP_VIEW = $(TOP)/abstract/zdec_top

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
ENGINE_RTL ?= $(call design_files,zdec_engine)
TOP_RTL ?= $(call design_files,zdec_top)

.PHONY: all synth floorplan scan place cts route eco final views abstract pictures check-floorplan early equiv equiv-engine equiv-top ci-flow signoff clean FORCE
all: views pictures check-floorplan

synth: $(ENGINE)/1_synth.v $(TOP)/1_synth.v
floorplan: $(ENGINE)/2_floorplan.odb $(TOP)/2_floorplan.odb
scan: $(ENGINE)/3_scan.odb $(TOP)/3_scan.odb
place: $(ENGINE)/4_place.odb $(TOP)/4_place.odb
cts: $(ENGINE)/5_cts.odb $(TOP)/5_cts.odb
route: $(ENGINE)/6_route.odb $(TOP)/6_route.odb
eco: $(ENGINE)/6_eco.odb $(TOP)/6_eco.odb
final: $(ENGINE)/6_final.odb $(TOP)/6_final.odb
abstract: $(ENGINE_VIEW).lef $(TOP_VIEW).lef
pictures: $(ENGINE)/6_final.png $(TOP)/6_final.png

# Hand-off views of each level: GDS, netlist, parasitics and constraints, and each
# level's abstract and timing views.
views: $(ENGINE)/6_final.gds $(TOP)/6_final.gds $(ENGINE_VIEW).lef $(TOP_VIEW).lef

# CONTENT KEYS
# A stage reruns when the content of its inputs changes, not their dates. Each key is a
# digest of the stage's own files and of the key before it, rewritten only when it differs.
define content_key
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_FILES = tools/synth.tcl flow/settings.mk tools/tools.mk
# A level's own scripts: its clock-tree and routing settings belong to those stages, the rest to
# the floorplan.
level_files = $(if $(filter cts route eco,$(2)),$(wildcard flow/$(1)/$(2).tcl),$(filter-out %/cts.tcl %/route.tcl %/eco.tcl,$(wildcard flow/$(1)/*.tcl)))
# The ECO stage's hook and settings belong to that stage alone.
LAYOUT_FILES = flow/setup.tcl $(filter-out %/eco.tcl,$(wildcard tools/hooks/*.tcl))
ECO_FILES = flow/eco.tcl $(wildcard tools/hooks/eco.tcl)
CELL_LAYOUTS = $(foreach flavour,$(FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# VIEWS
SLOW_LIBS = $(call std_libs,SS)
FAST_LIBS = $(call std_libs,FF)
ENGINE_MACRO_LIBS = $(foreach macro,$(ENGINE_MACROS),$(LIB_DIR)/$(macro).lib)
TOP_MACRO_LIBS = $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_DONT_USE = SDF* $(DONT_USE)

ENGINE_LEFS = $(STD_LEFS) $(foreach macro,$(ENGINE_MACROS),$(LEF_DIR)/$(macro).lef)
ENGINE_ENV = DESIGN=zdec_engine LEVEL=engine RESULTS_DIR=$(ENGINE) PLATFORM_DIR=$(PLATFORM_DIR) \
    NETLIST=$(ENGINE)/1_synth.v FLOW_SDC=constraints/zdec_engine.func.sdc LEF_FILES="$(ENGINE_LEFS)" \
    LIB_FILES="$(SLOW_LIBS) $(ENGINE_MACRO_LIBS)" DONT_USE="$(DONT_USE)" \
    SCAN_CHAINS="clk {0 1 2 3}" PORT_BUFFER=$(PORT_BUFFER) PLACE_DENSITY=0.70
ENGINE_CLOCKED_ENV = $(ENGINE_ENV) FAST_LIB_FILES="$(FAST_LIBS) $(ENGINE_MACRO_LIBS)" HOLD_MARGIN=$(HOLD_MARGIN)

TOP_LEFS = $(STD_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(ENGINE_VIEW).lef
TOP_ENV = DESIGN=zdec_top LEVEL=top RESULTS_DIR=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
    NETLIST=$(TOP)/1_synth.v FLOW_SDC=constraints/zdec_top.func.sdc LEF_FILES="$(TOP_LEFS)" \
    LIB_FILES="$(SLOW_LIBS) $(ENGINE_VIEW)_SS.lib $(TOP_MACRO_LIBS)" DONT_USE="$(DONT_USE)" \
    SCAN_CHAINS="clk {16} reg_clk {17}" PORT_BUFFER=$(PORT_BUFFER) PLACE_DENSITY=0.60
TOP_CLOCKED_ENV = $(TOP_ENV) FAST_LIB_FILES="$(FAST_LIBS) $(ENGINE_VIEW)_FF.lib $(TOP_MACRO_LIBS)" HOLD_MARGIN=$(HOLD_MARGIN)

# ENGINE
$(ENGINE)/1_synth.key: FORCE $(ENGINE_RTL) constraints/zdec_engine.func.sdc $(SYNTH_FILES)
	$(content_key)

$(ENGINE)/1_synth.v: $(ENGINE)/1_synth.key
	$(call run_synthesis,zdec_engine,$(ENGINE_RTL),constraints/zdec_engine.func.sdc,$(SLOW_LIBS) $(ENGINE_MACRO_LIBS),,$(ENGINE))

$(ENGINE)/2_floorplan.key: FORCE $(ENGINE)/1_synth.key flow/floorplan.tcl $(call level_files,engine,floorplan) $(LAYOUT_FILES)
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

$(ENGINE)/5_cts.key: FORCE $(ENGINE)/4_place.key flow/cts.tcl $(call level_files,engine,cts)
	$(content_key)

$(ENGINE)/5_cts.odb: $(ENGINE)/5_cts.key | $(ENGINE)/4_place.odb
	$(call run_layout,$(ENGINE_CLOCKED_ENV),flow/cts.tcl,$(ENGINE)/5_cts.log)

$(ENGINE)/6_route.key: FORCE $(ENGINE)/5_cts.key flow/route.tcl $(call level_files,engine,route)
	$(content_key)

$(ENGINE)/6_route.odb: $(ENGINE)/6_route.key | $(ENGINE)/5_cts.odb
	$(call run_layout,$(ENGINE_CLOCKED_ENV),flow/route.tcl,$(ENGINE)/6_route.log)

# The last misses are repaired on the routed database.
$(ENGINE)/6_eco.key: FORCE $(ENGINE)/6_route.key $(ECO_FILES) $(call level_files,engine,eco)
	$(content_key)

$(ENGINE)/6_eco.odb: $(ENGINE)/6_eco.key | $(ENGINE)/6_route.odb
	$(call run_layout,$(ENGINE_CLOCKED_ENV),flow/eco.tcl,$(ENGINE)/6_eco.log)

$(ENGINE)/6_final.key: FORCE $(ENGINE)/6_eco.key flow/final.tcl constraints/zdec_engine.shift.sdc
	$(content_key)

$(ENGINE)/6_final.odb: $(ENGINE)/6_final.key | $(ENGINE)/6_eco.odb
	$(call run_layout,$(ENGINE_CLOCKED_ENV),flow/final.tcl,$(ENGINE)/6_final.log)

# The GDS merge writes the time of writing into the file, so it runs only on new content.
$(ENGINE)/gds.key: FORCE $(ENGINE)/6_final.key flow/gds.py
	$(content_key)

$(ENGINE)/6_final.gds: $(ENGINE)/gds.key | $(ENGINE)/6_final.odb
	GDS_BLACK_BOXES="$(ENGINE_MACROS)" $(call run_gds,$(ENGINE)/6_final.def,$(ENGINE_LEFS),$(CELL_LAYOUTS),$@,$(ENGINE)/gds.log)

# Each corner's view is written in a session of its own, from the routed design.
$(ENGINE)/abstract.key: FORCE $(ENGINE)/6_final.key flow/abstract.tcl
	$(content_key)

$(ENGINE_VIEW).lef: $(ENGINE)/abstract.key | $(ENGINE)/6_final.odb
	$(call run_layout,$(ENGINE_ENV) LIB_FILES="$(FAST_LIBS) $(ENGINE_MACRO_LIBS)" CORNER=FF,flow/abstract.tcl,$(ENGINE)/abstract_FF.log)
	$(call run_layout,$(ENGINE_ENV) LIB_FILES="$(call std_libs,TT) $(ENGINE_MACRO_LIBS)" CORNER=TT,flow/abstract.tcl,$(ENGINE)/abstract_TT.log)
	$(call run_layout,$(ENGINE_ENV) CORNER=SS,flow/abstract.tcl,$(ENGINE)/abstract_SS.log)

# TOP
# The engines are black boxes here, timed by the placed engine's slow view.
$(TOP)/1_synth.key: FORCE $(TOP_RTL) $(ENGINE)/abstract.key constraints/zdec_top.func.sdc $(SYNTH_FILES)
	$(content_key)

$(TOP)/1_synth.v: $(TOP)/1_synth.key | $(ENGINE_VIEW).lef
	$(call run_synthesis,zdec_top,$(TOP_RTL),constraints/zdec_top.func.sdc,$(SLOW_LIBS) $(ENGINE_VIEW)_SS.lib $(TOP_MACRO_LIBS),zdec_engine,$(TOP))

$(TOP)/2_floorplan.key: FORCE $(TOP)/1_synth.key flow/floorplan.tcl $(call level_files,top,floorplan) $(LAYOUT_FILES)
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

$(TOP)/5_cts.key: FORCE $(TOP)/4_place.key flow/cts.tcl $(call level_files,top,cts)
	$(content_key)

$(TOP)/5_cts.odb: $(TOP)/5_cts.key | $(TOP)/4_place.odb
	$(call run_layout,$(TOP_CLOCKED_ENV),flow/cts.tcl,$(TOP)/5_cts.log)

$(TOP)/6_route.key: FORCE $(TOP)/5_cts.key flow/route.tcl $(call level_files,top,route)
	$(content_key)

$(TOP)/6_route.odb: $(TOP)/6_route.key | $(TOP)/5_cts.odb
	$(call run_layout,$(TOP_CLOCKED_ENV),flow/route.tcl,$(TOP)/6_route.log)

# The last misses are repaired on the routed database.
$(TOP)/6_eco.key: FORCE $(TOP)/6_route.key $(ECO_FILES) $(call level_files,top,eco)
	$(content_key)

$(TOP)/6_eco.odb: $(TOP)/6_eco.key | $(TOP)/6_route.odb
	$(call run_layout,$(TOP_CLOCKED_ENV),flow/eco.tcl,$(TOP)/6_eco.log)

$(TOP)/6_final.key: FORCE $(TOP)/6_eco.key flow/final.tcl constraints/zdec_top.shift.sdc
	$(content_key)

$(TOP)/6_final.odb: $(TOP)/6_final.key | $(TOP)/6_eco.odb
	$(call run_layout,$(TOP_CLOCKED_ENV),flow/final.tcl,$(TOP)/6_final.log)

# The engine's routed GDS goes into the top's.
$(TOP)/gds.key: FORCE $(TOP)/6_final.key $(ENGINE)/gds.key flow/gds.py
	$(content_key)

$(TOP)/6_final.gds: $(TOP)/gds.key | $(TOP)/6_final.odb $(ENGINE)/6_final.gds
	GDS_BLACK_BOXES="$(ENGINE_MACROS) $(TOP_MACROS)" $(call run_gds,$(TOP)/6_final.def,$(TOP_LEFS),$(CELL_LAYOUTS) $(ENGINE)/6_final.gds,$@,$(TOP)/gds.log)

$(TOP)/abstract.key: FORCE $(TOP)/6_final.key flow/abstract.tcl
	$(content_key)

$(TOP_VIEW).lef: $(TOP)/abstract.key | $(TOP)/6_final.odb
	$(call run_layout,$(TOP_ENV) LIB_FILES="$(FAST_LIBS) $(ENGINE_VIEW)_FF.lib $(TOP_MACRO_LIBS)" CORNER=FF,flow/abstract.tcl,$(TOP)/abstract_FF.log)
	$(call run_layout,$(TOP_ENV) LIB_FILES="$(call std_libs,TT) $(ENGINE_VIEW)_TT.lib $(TOP_MACRO_LIBS)" CORNER=TT,flow/abstract.tcl,$(TOP)/abstract_TT.log)
	$(call run_layout,$(TOP_ENV) CORNER=SS,flow/abstract.tcl,$(TOP)/abstract_SS.log)

# PICTURES
$(ENGINE)/%.png: $(ENGINE)/%.odb flow/picture.tcl
	$(call run_picture,LEF_FILES="$(ENGINE_LEFS)" DEF=$(ENGINE)/$*.def PICTURE=$@,flow/picture.tcl,$(ENGINE)/picture.log)

$(TOP)/%.png: $(TOP)/%.odb flow/picture.tcl
	$(call run_picture,LEF_FILES="$(TOP_LEFS)" DEF=$(TOP)/$*.def PICTURE=$@,flow/picture.tcl,$(TOP)/picture.log)

# CHECKS
check-floorplan: $(ENGINE)/4_place.odb $(TOP)/4_place.odb
	python3 flow/check_floorplan.py --level engine --floorplan $(ENGINE)/2_floorplan.def --placed $(ENGINE)/4_place.def \
	    --lef $(STD_LEFS) $(foreach macro,$(ENGINE_MACROS),$(LEF_DIR)/$(macro).lef) --settings flow/engine/power.tcl
	python3 flow/check_floorplan.py --level top --floorplan $(TOP)/2_floorplan.def --placed $(TOP)/4_place.def \
	    --lef $(STD_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(ENGINE_VIEW).lef --settings flow/top/power.tcl

early: $(ENGINE)/4_place.odb $(TOP)/4_place.odb
	signoff run signoff/zdec_engine.toml -D build=$(BUILD) --early $(ENGINE)/4_place.def
	signoff run signoff/zdec_top.toml -D build=$(BUILD) --early $(TOP)/4_place.def

# The last netlist of each level against its RTL, with scan held off. The engine is a
# black box at the top.
TOP_LAST ?= 6_final

equiv: equiv-engine equiv-top

equiv-engine: $(ENGINE)/6_final.odb
	$(call run_equivalence,zdec_engine,$(ENGINE)/equiv,$(ENGINE)/6_final.v,$(ENGINE)/synth/stages,clk,rst_n,$(SLOW_LIBS) $(ENGINE_MACRO_LIBS),,$(ENGINE_RTL))

equiv-top: $(TOP)/$(TOP_LAST).odb
	$(call run_equivalence,zdec_top,$(TOP)/equiv,$(TOP)/$(TOP_LAST).v,$(TOP)/synth/stages,clk reg_clk,rst_n reg_rst_n,$(SLOW_LIBS) $(TOP_MACRO_LIBS),zdec_engine,$(TOP_RTL))

# CI: both levels at full size through routing, then the gates. Each step runs even when
# one before it fails, and the target fails if any did.
ci-flow:
	@start=$$(date +%s); failed=0; \
	$(MAKE) --no-print-directory $(ENGINE)/6_final.gds $(ENGINE_VIEW).lef $(TOP)/$(TOP_LAST).odb || failed=1; \
	python3 flow/check_flow.py --build $(BUILD) zdec_engine zdec_top=$(TOP_LAST) || failed=1; \
	$(MAKE) --no-print-directory check-floorplan || failed=1; \
	for level in engine top; do \
	    $(MAKE) --no-print-directory equiv-$$level \
	    || { grep -q "^flow.zdec_$$level.equiv " signoff/pending && echo "ci-flow: equivalence of zdec_$$level failed, listed as pending"; } \
	    || failed=1; \
	done; \
	$(MAKE) --no-print-directory early || failed=1; \
	echo "ci-flow: $$(( ($$(date +%s) - start) / 60 )) min, $$([ $$failed = 0 ] && echo pass || echo FAIL)"; \
	exit $$failed

clean:
	rm -rf $(ENGINE) $(TOP)

FORCE:

# SCAN SHIFT
# A pattern through every chain of each level's last netlist, and a run with one chain
# cut, which passes only if the shift fails.
.PHONY: scan-shift scan-shift-engine scan-shift-top scan-shift-negative
scan-shift: scan-shift-engine scan-shift-top

scan-shift-engine: $(ENGINE)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) tools/scan_shift.sh zdec_engine $(BUILD)/scan_shift $(ENGINE)/6_final.v

scan-shift-top: $(TOP)/$(TOP_LAST).odb $(ENGINE)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) tools/scan_shift.sh zdec_top $(BUILD)/scan_shift $(TOP)/$(TOP_LAST).v $(ENGINE)/6_final.v

scan-shift-negative: $(ENGINE)/6_final.odb
	CUT_CHAIN=1 PLATFORM_DIR=$(PLATFORM_DIR) tools/scan_shift.sh zdec_engine $(BUILD)/scan_shift_negative $(ENGINE)/6_final.v

# IR SPLIT
# Each level's own static drop against its share of the limit, and the two added up. The
# top is analysed on its last stage, with the engines drawing their own run's power.
.PHONY: ir-split
ir-split: $(ENGINE)/6_final.odb $(TOP)/$(TOP_LAST).odb
	$(call run_layout,$(ENGINE_ENV) IR_STAGE=6_final,flow/ir_split.tcl,$(ENGINE)/ir_split.log)
	$(call run_layout,$(TOP_ENV) IR_STAGE=$(TOP_LAST) ENGINE_IR_REPORT=$(ENGINE)/ir_split.rpt IR_SOURCES=signoff/zdec_top.toml,flow/ir_split.tcl,$(TOP)/ir_split.log)
	python3 flow/check_ir.py --engine $(ENGINE)/ir_split.rpt --top $(TOP)/ir_split.rpt --out $(BUILD)/ir_split.txt

# The top's drop at sign-off's conditions but for the engines' load: the typical corner's
# 0.7 V, each bump a single point, and each engine at the power that the top's sign-off
# configuration gives it, spread by the analysis over the engine's own supply pins.
.PHONY: ir-points
ENGINE_SIGNOFF_MW = $(shell sed -n 's/^macro_mw\.zdec_engine *= *//p' signoff/zdec_top.toml)
ir-points: $(TOP)/$(TOP_LAST).odb
	$(call run_layout,$(TOP_ENV) IR_STAGE=$(TOP_LAST) IR_STEM=ir_points IR_SUPPLY=0.7 IR_PAD=0 \
	    ENGINE_MW=$(ENGINE_SIGNOFF_MW) IR_SOURCES=signoff/zdec_top.toml,flow/ir_split.tcl,$(TOP)/ir_points.log)
	python3 flow/check_ir.py --top $(TOP)/ir_points.rpt --name ir-points --out $(BUILD)/ir_points.txt

# Each level's unconstrained endpoints on its final database, counted under the committed
# constraints and after each step of the flow's free_scan_enable.
.PHONY: unconstrained-probe
unconstrained-probe: $(ENGINE)/6_final.odb $(TOP)/6_final.odb
	$(call run_layout,$(ENGINE_ENV),flow/unconstrained_probe.tcl,$(ENGINE)/unconstrained_probe.log)
	$(call run_layout,$(TOP_ENV),flow/unconstrained_probe.tcl,$(TOP)/unconstrained_probe.log)
	for level in $(ENGINE) $(TOP); do echo "$$level:"; cat $$level/unconstrained_probe.rpt; done

# FLAT TIMING
# Both levels' routed netlists and parasitics are timed as one design under the top's
# constraints, in one session for each corner and mode. FLAT_TOP=5_cts times the top's
# clock-tree netlist without parasitics while the top is not routed. Such a run is for
# development only, and its figures are no verdict.
.PHONY: flat-timing
FLAT = $(BUILD)/flat
FLAT_TOP ?= 6_final
FLAT_ENV = RESULTS_DIR=$(FLAT) ENGINES="u_engine0 u_engine1 u_engine2 u_engine3" ENGINE_MACROS="$(ENGINE_MACROS)" \
    ENGINE_NETLIST=$(ENGINE)/6_final.v ENGINE_SPEF=$(ENGINE)/6_final.spef TOP_NETLIST=$(TOP)/$(FLAT_TOP).v \
    TOP_SPEF=$(if $(filter 6_final,$(FLAT_TOP)),$(TOP)/6_final.spef,none)

# $(call flat_session,corner,mode,libraries)
define flat_session
	$(call run_layout,$(FLAT_ENV) CORNER=$(1) MODE=$(2) SDC=constraints/zdec_top.$(2).sdc \
	    LIB_FILES="$(3) $(ENGINE_MACRO_LIBS) $(TOP_MACRO_LIBS)",flow/flat_timing.tcl,$(FLAT)/$(1)_$(2).log)
endef

flat-timing: $(ENGINE)/6_final.odb $(TOP)/$(FLAT_TOP).odb
	mkdir -p $(FLAT)
	rm -f $(FLAT)/*.summary
	$(call flat_session,SS,func,$(SLOW_LIBS))
	$(call flat_session,SS,shift,$(SLOW_LIBS))
	$(call flat_session,FF,func,$(FAST_LIBS))
	$(call flat_session,FF,shift,$(FAST_LIBS))
	python3 flow/check_flat.py --results $(FLAT) $(if $(filter 6_final,$(FLAT_TOP)),,--development)

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each level, engine
# first, then our own checks. Each step runs even when one before it fails, and the target
# fails if any did. It runs outside CI; a whole sign-off run takes hours.
.PHONY: signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = $(BUILD)/signoff

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory views pictures || failed=1; \
	for level in zdec_engine zdec_top; do \
	    signoff run signoff/$$level.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/$$level \
	        > $(SIGNOFF_OUT).$$level.log 2>&1; \
	    tail -1 $(SIGNOFF_OUT).$$level.log; \
	    tail -1 $(SIGNOFF_OUT).$$level.log | grep -q "^SIGNOFF PASS" || failed=1; \
	done; \
	for check in check-floorplan scan-shift scan-shift-negative flat-timing ir-split ir-points; do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; failed=1; }; \
	done; \
	python3 scripts/vt_share.py $(ENGINE)/6_final.v $(TOP)/6_final.v || failed=1; \
	tests/reset_xcheck/run.sh || failed=1; \
	echo "signoff: $$([ $$failed = 0 ] && echo pass || echo FAIL)"; \
	exit $$failed
