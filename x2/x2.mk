# Derivative pxc_x2: the function of release 1.3 with two lanes. The generalized sources are 1.3's copy with
# the derivative's patches, at LANES = 4 as released. The derivative's copy takes them with LANES = 2 and the
# top named pxc_x2, and runs the flow in a make of its own with its design file, build folder and settings.
X2 := $(BUILD)/x2
X2_PATCHES := $(sort $(wildcard x2/*.patch))
X2_GENERAL := $(X2)/general
X2_CONFIG := signoff/pxc_x2.toml

.PHONY: x2-src x2-general-bench

x2-src: $(X2)/design.json
$(X2)/design.json $(X2)/general.json &: $(CHANGE3)/design.json $(X2_PATCHES) x2/design.py eco/change1/design.py
	set -e
	rm -rf $(X2_GENERAL) $(X2)/src
	mkdir -p $(X2_GENERAL) $(X2)/src
	cp -r $(CHANGE3)/src/. $(X2_GENERAL)/
	for patch in $(X2_PATCHES); do
	  patch --quiet --forward -p1 -d $(X2_GENERAL) < $$patch || { echo "x2: $$patch does not apply"; exit 1; }
	done
	python3 eco/change1/design.py $(X2_GENERAL)/design.json $(X2_GENERAL) $(X2)/general.json
	cp -r $(X2_GENERAL)/. $(X2)/src/
	python3 x2/design.py $(X2)/general.json $(X2_GENERAL) $(X2)/src $(X2)/design.json

# the generalized bench and model at LANES = 4 on the RTL of release 1.3
$(X2)/general-bench.json: $(X2)/general.json $(CHANGE3)/design.json
	python3 -c 'import json, sys; general = json.load(open(sys.argv[1])); released = json.load(open(sys.argv[2])); \
	released["bench"] = general["bench"]; released["model"] = general["model"]; \
	json.dump(released, open(sys.argv[3], "w"), indent=2)' $^ $@

x2-general-bench: $(X2)/general-bench.json
	$(MAKE) --no-print-directory tb-run TB_DESIGN=$< TB_BUILD=$(X2)/general-bench TB_LOGS=$(X2)/general-bench/logs
