# Change 3 of release 1.3: PEDESTAL_HOLD, a CONTROL bit that stops pedestal tracking. It is made on a
# patched copy of change 1's sources, and in metal alone from the spare cells of the routed 1.2 layout,
# whose own sources and scripts stay as they are.
CHANGE3 := $(BUILD)/change3
CHANGE3_CONFIG := signoff/pxc_change3.toml
CHANGE3_PATCHES := $(sort $(wildcard eco/change3/*.patch))
CHANGE3_RTL := $(patsubst rtl/%,$(CHANGE3)/src/rtl/%,$(RTL))

.PHONY: change3-src change3-synth change3-lock-bench

# change 1's patches, then those of change 3, on a copy that holds the documents as well
change3-src: $(CHANGE3)/design.json
$(CHANGE3)/design.json $(CHANGE3_RTL) &: $(CHANGE1_SOURCES) $(CHANGE1_PATCHES) $(CHANGE3_PATCHES) \
		doc/specification.rst doc/interface.rst eco/change1/design.py
	set -e
	rm -rf $(CHANGE3)/src
	mkdir -p $(CHANGE3)/src/doc
	cp -r rtl model tb design.json $(CHANGE3)/src/
	cp doc/specification.rst doc/interface.rst $(CHANGE3)/src/doc/
	for patch in $(CHANGE1_PATCHES) $(CHANGE3_PATCHES); do
	  patch --quiet --forward -p1 -d $(CHANGE3)/src < $$patch || { echo "change3: $$patch does not apply"; exit 1; }
	done
	python3 eco/change1/design.py $(CHANGE3)/src/design.json $(CHANGE3)/src $@

# synthesis of the 1.3 RTL, the reference of the equivalence checks
change3-synth: $(CHANGE3)/synth/pxc.v
$(CHANGE3)/synth/pxc.v: $(CHANGE3_RTL) tools/synth.tcl constraints/pxc_func.sdc
	set -e
	mkdir -p $(CHANGE3)/synth
	rm -rf $(CHANGE3)/synth/stages
	$(SYNTHESIS) $(CHANGE3)/synth $(CHANGE3_RTL) > $(CHANGE3)/synth/synth.log 2>&1 \
	  || { tail -20 $(CHANGE3)/synth/synth.log; exit 1; }
	$(LOG_CHECK) $(CHANGE3)/synth/synth.log
	cat $(CHANGE3)/synth/counts.txt

# the landing checks of the 1.3 RTL and bench
change3-lock-bench: $(CHANGE3)/design.json
	signoff run $(CHANGE3_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHANGE3)/signoff-ci -j $(THREADS)
