THREADS ?= 6

# SYNTHESIS
SYNTHESIS_EFFORT ?= medium

# $(call run_synthesis,top,files,sdc,libraries,black boxes,results)
define run_synthesis
	mkdir -p $(6)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_LIBS="$(4)" SYNTH_BLACKBOX="$(5)" \
	SYNTH_OUT=$(6)/synth SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTHESIS_EFFORT) THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(6)/1_synth.log 2>&1 || (tail -20 $(6)/1_synth.log; false)
	cp $(6)/synth/synth.v $(6)/1_synth.v
endef

# LAYOUT
# $(call run_layout,environment,script,log)
define run_layout
	$(1) HOOK_DIR=tools/hooks THREADS=$(THREADS) laypnr -exit $(2) > $(3) 2>&1 || (tail -30 $(3); false)
endef

# PICTURES
# $(call run_picture,environment,script,log)
define run_picture
	$(1) QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(2) > $(3) 2>&1 || (tail -20 $(3); false)
endef

# EQUIVALENCE
# $(call run_equivalence,top,folder,netlist,stages,clocks,resets,libraries,black boxes,sources)
define run_equivalence
	THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" "$(8)" $(9) > $(2).log 2>&1 \
	    || (tail -20 $(2).log; false)
	tail -3 $(2).log
endef
