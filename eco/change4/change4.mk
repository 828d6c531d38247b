# Change 4: the core reset clears the registers that reach the bank inputs, the memory gates and the
# stream outputs at a clock edge, and the synchronized reset cancels the bank requests and holds the
# stream outputs low from the edge at which it takes effect, so that only timed paths reach those at
# the next edge. It is made on a copy of change 3's sources, from which releases 1.4, 2.2, 3.1 and 4.1
# are laid out anew. Release 1.4 is the function of 1.3 with change 4, laid out by the flow in 1.3's
# outline and pin places with the grade's settings at 8.333 ns, in a make of its own.
CHANGE4 := $(BUILD)/change4
CHANGE4_PERIOD := 8.333
CHANGE4_CONFIG := signoff/pxc_change4.toml
CHANGE4_PATCHES := $(sort $(wildcard eco/change4/*.patch))
CHANGE4_RTL := $(patsubst rtl/%,$(CHANGE4)/src/rtl/%,$(RTL))
# the copy with the grade's documents, which releases 2.2 and 4.1 build from
CHANGE4_GRADE := $(CHANGE4)/grade
CHANGE4_GRADE_RTL := $(patsubst rtl/%,$(CHANGE4_GRADE)/rtl/%,$(RTL))
CHANGE4_SETTINGS := grade133/settings.tcl eco/change4/settings.tcl
CHANGE4_MAKE := $(MAKE) --no-print-directory BUILD=$(CHANGE4) DESIGN_FILE=$(CHANGE4)/design.json \
	FLOW_SETTINGS='$(CHANGE4_SETTINGS)' SLICE_REGISTERS=grade133/slice/registers.txt CORE_PERIOD=$(CHANGE4_PERIOD) \
	CONFIG=$(CHANGE4_CONFIG) FLOORPLAN_FILES=grade133/pin_places.txt
CHANGE4_STAGES := synth floorplan place detail equivalence place-report floorplan-check cts groute route eco final early
CHANGE4_TARGETS := change4-src change4-lock-bench change4-signoff-run $(addprefix change4-,$(CHANGE4_STAGES))

.PHONY: $(CHANGE4_TARGETS)

# Change 3's copy with change 4's patches, and a second copy with the grade's patches as well. The design
# files are named in full, since any of the copies' sources may be the target that runs the rule.
change4-src: $(CHANGE4)/design.json
$(CHANGE4)/design.json $(CHANGE4)/grade.json $(CHANGE4)/grade.copy.json $(CHANGE4_RTL) $(CHANGE4_GRADE_RTL) &: $(CHANGE3)/design.json \
		$(CHANGE4_PATCHES) $(GRADE133_PATCHES) eco/change1/design.py grade133/design.py
	set -e
	rm -rf $(CHANGE4)/src $(CHANGE4_GRADE)
	mkdir -p $(CHANGE4)/src $(CHANGE4_GRADE)
	cp -r $(CHANGE3)/src/. $(CHANGE4)/src/
	for patch in $(CHANGE4_PATCHES); do
	  patch --quiet --forward -p1 -d $(CHANGE4)/src < $$patch || { echo "change4: $$patch does not apply"; exit 1; }
	done
	python3 eco/change1/design.py $(CHANGE4)/src/design.json $(CHANGE4)/src $(CHANGE4)/design.json
	cp -r $(CHANGE4)/src/. $(CHANGE4_GRADE)/
	for patch in $(GRADE133_PATCHES); do
	  patch --quiet --forward -p1 -d $(CHANGE4_GRADE) < $$patch || { echo "change4: $$patch does not apply"; exit 1; }
	done
	python3 eco/change1/design.py $(CHANGE4_GRADE)/design.json $(CHANGE4_GRADE) $(CHANGE4)/grade.copy.json
	python3 grade133/design.py $(CHANGE4)/grade.copy.json $(CHANGE4)/grade.json $(GRADE133_PERIOD)

# the flow's stages on release 1.4
$(addprefix change4-,$(CHANGE4_STAGES)): change4-%: $(CHANGE4)/design.json
	$(CHANGE4_MAKE) $*

change4-lock-bench: $(CHANGE4)/design.json
	signoff run $(CHANGE4_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHANGE4)/signoff-ci -j $(THREADS)

change4-signoff-run: $(CHANGE4)/design.json change4-final
	signoff run $(CHANGE4_CONFIG) $(SIGNOFF_FLAGS) --out $(CHANGE4)/signoff/pxc_change4 -j $(THREADS)
