# Release 4.0: the function of release 1.3 at 120 MHz, laid out anew in an outline of 65% utilization. The RTL
# is 1.3's in the copy that 2.0 builds from, with the design file of that copy at 8.333 ns. Synthesis adds the
# clock gates of release 2.1, and the flow runs with the settings of 2.0 and 2.1 and the release's own, in a
# make of its own.
COMPACT := $(BUILD)/compact
COMPACT_PERIOD := 8.333
COMPACT_CONFIG := signoff/pxc_compact.toml
COMPACT_SETTINGS := grade133/settings.tcl grade133lp/settings.tcl compact/settings.tcl
COMPACT_FLOORPLAN_CHECK := --utilization 0.65 --pin-halo 20
COMPACT_MAKE := $(MAKE) --no-print-directory BUILD=$(COMPACT) DESIGN_FILE=$(COMPACT)/design.json \
	FLOW_SETTINGS='$(COMPACT_SETTINGS)' SLICE_REGISTERS=grade133/slice/registers.txt CORE_PERIOD=$(COMPACT_PERIOD) \
	CONFIG=$(COMPACT_CONFIG) FLOORPLAN_FILES='$(wildcard compact/pin_places.txt)' \
	FLOORPLAN_CHECK_FLAGS='$(COMPACT_FLOORPLAN_CHECK)' \
	SYNTH_GATED_INSTANCES='$(GRADE133LP_GATED_INSTANCES)' SYNTH_GATE_BITS=$(GRADE133LP_GATE_BITS)
COMPACT_STAGES := synth floorplan place detail equivalence place-report floorplan-check cts groute route eco final early
COMPACT_TARGETS := compact-src compact-lock compact-lock-bench compact-signoff-run $(addprefix compact-,$(COMPACT_STAGES))

.PHONY: $(COMPACT_TARGETS)

# the design file of 2.0's copy of the sources, with clk_core at 8.333 ns
compact-src: $(COMPACT)/design.json
$(COMPACT)/design.json: $(GRADE133)/design.json grade133/design.py
	mkdir -p $(@D)
	python3 grade133/design.py $(GRADE133)/design.copy.json $@ $(COMPACT_PERIOD)

$(addprefix compact-,$(COMPACT_STAGES)): compact-%: $(COMPACT)/design.json
	$(COMPACT_MAKE) $*

compact-lock: $(COMPACT)/design.json
	signoff run $(COMPACT_CONFIG) --only lock,design --out $(COMPACT)/signoff-lock -j $(THREADS)

compact-lock-bench: $(COMPACT)/design.json
	signoff run $(COMPACT_CONFIG) --only lock,design,bench,coverage,mutants --out $(COMPACT)/signoff-ci -j $(THREADS)

compact-signoff-run: $(COMPACT)/design.json compact-final
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) --out $(COMPACT)/signoff/pxc_compact -j $(THREADS)
