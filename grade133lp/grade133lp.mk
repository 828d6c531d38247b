# Release 2.1: the 133 MHz grade with its power recovered. The design file, RTL, pins, spare plan and register
# list are those of 2.0; synthesis turns the enables of the line buffers and the register file into clock
# gates, and the clock tree is built for them. Laid out by the flow in a make of its own.
GRADE133LP := $(BUILD)/grade133lp
GRADE133LP_CONFIG := signoff/pxc133lp.toml
GRADE133LP_SETTINGS := grade133/settings.tcl grade133lp/settings.tcl
GRADE133LP_GATED_INSTANCES := g_lane*.u_lane.u_line_buffer u_regs
GRADE133LP_GATE_BITS := 8
GRADE133LP_MAKE := $(MAKE) --no-print-directory BUILD=$(GRADE133LP) DESIGN_FILE=$(GRADE133)/design.json \
	FLOW_SETTINGS='$(GRADE133LP_SETTINGS)' SLICE_REGISTERS=grade133/slice/registers.txt CORE_PERIOD=$(GRADE133_PERIOD) \
	CONFIG=$(GRADE133LP_CONFIG) FLOORPLAN_FILES=grade133/pin_places.txt \
	SYNTH_SPEED_INSTANCES='$(GRADE133_SPEED_INSTANCES)' SYNTH_SPEED_MARGIN=$(GRADE133_SPEED_MARGIN) \
	SYNTH_GATED_INSTANCES='$(GRADE133LP_GATED_INSTANCES)' SYNTH_GATE_BITS=$(GRADE133LP_GATE_BITS)
GRADE133LP_STAGES := synth floorplan place detail equivalence place-report floorplan-check cts groute route eco final early
GRADE133LP_TARGETS := grade133lp-lock-bench grade133lp-signoff-run $(addprefix grade133lp-,$(GRADE133LP_STAGES))

.PHONY: $(GRADE133LP_TARGETS)

# the flow's stages on the release, from 2.0's copy of the sources
$(addprefix grade133lp-,$(GRADE133LP_STAGES)): grade133lp-%: $(GRADE133)/design.json
	$(GRADE133LP_MAKE) $*

grade133lp-lock-bench: $(GRADE133)/design.json
	signoff run $(GRADE133LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(GRADE133LP)/signoff-ci -j $(THREADS)

grade133lp-signoff-run: $(GRADE133)/design.json grade133lp-final
	signoff run $(GRADE133LP_CONFIG) $(SIGNOFF_FLAGS) --out $(GRADE133LP)/signoff/pxc133lp -j $(THREADS)
