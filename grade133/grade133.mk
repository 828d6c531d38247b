# Speed grade 133 (release 2.0): the function of release 1.3 with clk_core at 7.5 ns, laid out anew by the
# flow in a make of its own, with the grade's design file, build folder and settings.
GRADE133 := $(BUILD)/grade133
GRADE133_PERIOD := 7.5
GRADE133_CONFIG := signoff/pxc133.toml
# The combiner's gain multiply and final adder are built for speed (synthesis run S4), the rest balanced.
GRADE133_SPEED_INSTANCES := g_lane*.u_lane.u_combiner
GRADE133_SPEED_MARGIN := 1.0
GRADE133_PATCHES := $(sort $(wildcard grade133/*.patch))
GRADE133_RTL := $(patsubst rtl/%,$(GRADE133)/src/rtl/%,$(RTL))
GRADE133_MAKE := $(MAKE) --no-print-directory BUILD=$(GRADE133) DESIGN_FILE=$(GRADE133)/design.json \
	FLOW_SETTINGS=grade133/settings.tcl SLICE_REGISTERS=grade133/slice/registers.txt CORE_PERIOD=$(GRADE133_PERIOD) \
	CONFIG=$(GRADE133_CONFIG) FLOORPLAN_FILES=grade133/pin_places.txt SYNTH_SPEED_INSTANCES='$(GRADE133_SPEED_INSTANCES)' SYNTH_SPEED_MARGIN=$(GRADE133_SPEED_MARGIN)
GRADE133_STAGES := synth slice-list floorplan place detail equivalence place-report floorplan-check cts groute \
	route eco final early
GRADE133_TARGETS := grade133-src grade133-lock-bench grade133-signoff-run $(addprefix grade133-,$(GRADE133_STAGES))

.PHONY: $(GRADE133_TARGETS)

# 1.3's copy, then the grade's own patches; the design file names the copy and the grade's period
grade133-src: $(GRADE133)/design.json
$(GRADE133)/design.json $(GRADE133_RTL) &: $(CHANGE3)/design.json $(GRADE133_PATCHES) grade133/design.py \
		eco/change1/design.py
	set -e
	rm -rf $(GRADE133)/src
	mkdir -p $(GRADE133)/src
	cp -r $(CHANGE3)/src/. $(GRADE133)/src/
	for patch in $(GRADE133_PATCHES); do
	  patch --quiet --forward -p1 -d $(GRADE133)/src < $$patch || { echo "grade133: $$patch does not apply"; exit 1; }
	done
	python3 eco/change1/design.py $(GRADE133)/src/design.json $(GRADE133)/src $(GRADE133)/design.copy.json
	python3 grade133/design.py $(GRADE133)/design.copy.json $(GRADE133)/design.json $(GRADE133_PERIOD)

# the flow's stages on the grade
$(addprefix grade133-,$(GRADE133_STAGES)): grade133-%: $(GRADE133)/design.json
	$(GRADE133_MAKE) $*

grade133-lock-bench: $(GRADE133)/design.json
	signoff run $(GRADE133_CONFIG) --only lock,design,bench,coverage,mutants --out $(GRADE133)/signoff-ci -j $(THREADS)

grade133-signoff-run: $(GRADE133)/design.json grade133-final
	signoff run $(GRADE133_CONFIG) $(SIGNOFF_FLAGS) --out $(GRADE133)/signoff/pxc133 -j $(THREADS)

# The grade's signal pins stand where release 1.3 has them. The list is made from 1.3's layout and committed.
.PHONY: grade133-pin-places
grade133-pin-places: $(CHANGE3)/final/pxc.def
	python3 grade133/pin_places.py $< grade133/pin_places.txt
