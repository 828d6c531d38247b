# Change 1 of release 1.1: a dark pixel needs a valid previous frame. It is made on a patched copy of
# the RTL, model and bench, and as a scripted edit of the routed layout of release 1.0, whose own
# sources and scripts stay as they are.
CHANGE1 := $(BUILD)/change1
CHANGE1_CONFIG := signoff/pxc_change1.toml
CHANGE1_PATCHES := $(sort $(wildcard eco/change1/*.patch))
CHANGE1_SOURCES := $(RTL) $(wildcard model/*.sv tb/*.sv) design.json
CHANGE1_RTL := $(patsubst rtl/%,$(CHANGE1)/src/rtl/%,$(RTL))

.PHONY: change1-src change1-synth change1-plan change1 change1-final change1-equivalence \
	change1-equivalence-bad change1-lock-bench change1-signoff-run change1-own-checks views-1.1 views-check-1.0 \
	change1-views-compare change1-views-compare-bad

# the patched copy, and a design file that names it
change1-src: $(CHANGE1)/design.json
$(CHANGE1)/design.json $(CHANGE1_RTL) &: $(CHANGE1_SOURCES) $(CHANGE1_PATCHES) eco/change1/design.py
	set -e
	rm -rf $(CHANGE1)/src
	mkdir -p $(CHANGE1)/src
	cp -r rtl model tb design.json $(CHANGE1)/src/
	for patch in $(CHANGE1_PATCHES); do
	  patch --quiet --forward -p1 -d $(CHANGE1)/src < $$patch || { echo "change1: $$patch does not apply"; exit 1; }
	done
	python3 eco/change1/design.py $(CHANGE1)/src/design.json $(CHANGE1)/src $(CHANGE1)/design.json

# synthesis of the patched RTL, the reference of the equivalence checks
change1-synth: $(CHANGE1)/synth/pxc.v
$(CHANGE1)/synth/pxc.v: $(CHANGE1_RTL) tools/synth.tcl constraints/pxc_func.sdc
	set -e
	mkdir -p $(CHANGE1)/synth
	rm -rf $(CHANGE1)/synth/stages
	$(SYNTHESIS) $(CHANGE1)/synth $(CHANGE1_RTL) > $(CHANGE1)/synth/synth.log 2>&1 \
	  || { tail -20 $(CHANGE1)/synth/synth.log; exit 1; }
	$(LOG_CHECK) $(CHANGE1)/synth/synth.log
	cat $(CHANGE1)/synth/counts.txt

# where other nets' Metal1 and Via1 keep a new gate off a row, from the routed 1.0 DEF
$(CHANGE1)/layout/clear_sites.txt: $(BUILD)/final/pxc.def eco/change1/clear_sites.py
	mkdir -p $(CHANGE1)/layout
	python3 eco/change1/clear_sites.py $(BUILD)/final/pxc.def $@

# the gates' sites and nets, chosen before any wire changes
change1-plan: $(BUILD)/final/pxc.odb $(CHANGE1)/layout/clear_sites.txt
	CHANGE1_PLAN=1 $(LAYOUT) eco/change1/change1.tcl > $(CHANGE1)/layout/plan.log 2>&1 \
	  || { grep '^change1' $(CHANGE1)/layout/plan.log; tail -20 $(CHANGE1)/layout/plan.log; exit 1; }
	grep '^change1' $(CHANGE1)/layout/plan.log

# the edit of the routed 1.0 database, rerun when its inputs' content changes
CHANGE1_INPUTS := $(BUILD)/final/pxc.odb $(CHANGE1)/layout/clear_sites.txt eco/change1/change1.tcl $(STAGE_COMMON)
$(CHANGE1)/layout/inputs.sha256: $(CHANGE1_INPUTS)

change1: $(CHANGE1)/layout/pxc.odb
$(CHANGE1)/layout/pxc.odb $(CHANGE1)/layout/pxc.def $(CHANGE1)/layout/pxc.v &: $(CHANGE1)/layout/inputs.sha256
	set -e
	rm -f $(CHANGE1)/layout/clock.rpt
	$(LAYOUT) eco/change1/change1.tcl > $(CHANGE1)/layout/change1.log 2>&1 \
	  || { grep '^change1' $(CHANGE1)/layout/change1.log; tail -20 $(CHANGE1)/layout/change1.log; exit 1; }
	$(LOG_CHECK) $(CHANGE1)/layout/change1.log
	grep '^change1:\|^timing:\|ANT-0002' $(CHANGE1)/layout/change1.log
	python3 checks/slice_check.py $(BUILD)/place/slice_sites.txt $(CHANGE1)/layout/pxc.def $(SLICE_TOLERANCE)

# sign-off files of release 1.1: DEF, database, netlist, GDS, and pictures of the block and of lane 0's gate
CHANGE1_FINAL_INPUTS := $(CHANGE1)/layout/pxc.odb $(CHANGE1)/layout/pxc.def $(CHANGE1)/layout/pxc.v flow/gds.py \
	flow/final_picture.tcl eco/change1/picture.tcl
$(CHANGE1)/final/inputs.sha256: $(CHANGE1_FINAL_INPUTS)

change1-final: $(CHANGE1)/final/pxc.gds
$(CHANGE1)/final/pxc.odb $(CHANGE1)/final/pxc.def $(CHANGE1)/final/pxc.v $(CHANGE1)/final/pxc.gds \
		$(CHANGE1)/final/pxc.png &: \
		$(CHANGE1)/final/inputs.sha256
	set -e
	final=$(CHANGE1)/final
	cp $(CHANGE1)/layout/pxc.odb $(CHANGE1)/layout/pxc.def $(CHANGE1)/layout/pxc.v $$final/
	$(KLAYOUT) -r flow/gds.py -rd def_file=$$final/pxc.def -rd gds_file=$$final/pxc.gds \
		-rd lefs="$(KIT_LEFS)" -rd layouts="$(KIT_LAYOUTS)" -rd layer_map=$(LAYER_MAP) -rd top=pxc \
		> $$final/gds.log 2>&1 || { tail -20 $$final/gds.log; exit 1; }
	tail -1 $$final/gds.log
	PICTURE_DEF=$$final/pxc.def PICTURE_PNG=$$final/pxc.png \
		$(PICTURE) -exit flow/final_picture.tcl > $$final/picture.log 2>&1 \
		|| { tail -20 $$final/picture.log; exit 1; }
	PICTURE_DEF=$$final/pxc.def PICTURE_PNG=$$final/change1_lane0.png \
		$(PICTURE) -gui -exit eco/change1/picture.tcl > $$final/change1_picture.log 2>&1 \
		|| { tail -20 $$final/change1_picture.log; exit 1; }

# the 1.1 netlist against the patched RTL, with the 1.0 synthesis as hints
change1-equivalence: $(CHANGE1)/final/pxc.v $(BUILD)/synth/pxc.v $(CHANGE1_RTL)
	set -e
	$(EQUIVALENCE) $(CHANGE1)/final/pxc.v $(BUILD)/synth/stages $(CHANGE1)/equivalence $(CHANGE1_RTL) \
		> $(CHANGE1)/equivalence.log 2>&1 || { tail -20 $(CHANGE1)/equivalence.log; exit 1; }
	tail -1 $(CHANGE1)/equivalence.log

# the same check must refuse the 1.1 netlist against the RTL of release 1.0
change1-equivalence-bad: $(CHANGE1)/final/pxc.v $(BUILD)/synth/pxc.v
	if $(EQUIVALENCE) $(CHANGE1)/final/pxc.v $(BUILD)/synth/stages $(CHANGE1)/equivalence-bad $(RTL) \
		> $(CHANGE1)/equivalence-bad.log 2>&1; then
	  echo "change1: the 1.1 netlist passed against the 1.0 RTL"
	  exit 1
	fi
	tail -1 $(CHANGE1)/equivalence-bad.log

# the landing checks of the patched RTL and bench
change1-lock-bench: $(CHANGE1)/design.json
	signoff run $(CHANGE1_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHANGE1)/signoff-ci -j $(THREADS)

change1-signoff-run: $(CHANGE1)/design.json $(CHANGE1)/synth/pxc.v $(CHANGE1)/final/pxc.gds
	signoff run $(CHANGE1_CONFIG) $(SIGNOFF_FLAGS) --out $(CHANGE1)/signoff/pxc_change1 -j $(THREADS)

# the project's own checks on the 1.1 layout
change1-own-checks: $(CHANGE1)/final/pxc.gds $(CHANGE1)/design.json
	$(CHECK_MAKE) own-checks CHECK_DEF=$(CHANGE1)/final/pxc.def CHECK_GDS=$(CHANGE1)/final/pxc.gds \
	  SCAN_NETLIST=$(CHANGE1)/final/pxc.v SIGNOFF_OUT=$(CHANGE1)/signoff/pxc_change1 \
	  RESET_X_RTL="$(CHANGE1_RTL)" CHECKS_BUILD=$(CHANGE1)/checks \
	  SLICE_DESIGNS="$(CHANGE1)/synth/pxc.v $(CHANGE1)/final/pxc.v $(CHANGE1)/final/pxc.def"

# hand-off views of release 1.1, made by the view script of 1.0 with the 1.1 layout and folder
CHANGE1_VIEWS := $(CHANGE1)/views
$(CHANGE1)/views.tcl: flow/views.tcl
	mkdir -p $(CHANGE1)
	sed -e 's|build/final/|$(CHANGE1)/final/|g' -e 's|build/views|$(CHANGE1_VIEWS)|g' $< > $@

CHANGE1_VIEWS_INPUTS := $(CHANGE1)/final/pxc.odb $(CHANGE1)/final/pxc.gds $(CHANGE1)/final/pxc.v $(CHANGE1)/views.tcl \
	$(filter-out $(BUILD)/final/% flow/views.tcl,$(VIEWS_INPUTS))
$(CHANGE1_VIEWS)/inputs.sha256: $(CHANGE1_VIEWS_INPUTS)

views-1.1: $(CHANGE1_VIEWS)/pxc.lef
$(CHANGE1_VIEWS)/pxc.lef &: $(CHANGE1_VIEWS)/inputs.sha256
	$(call hand_off_views,$(CHANGE1)/final,$(CHANGE1_VIEWS),$(CHANGE1)/views.tcl)

# the timing models of release 1.0 against its layout
views-check-1.0:
	$(CHECK_MAKE) views-check VIEWS_ROOT=$(BUILD)/views VIEWS_LAYOUT=$(BUILD)/final/pxc.odb \
	  VIEWS_SETTINGS= VIEWS_CHECK_OUT=$(CHECKS_BUILD)/views-1.0

# what the 1.1 abstract and timing models change against those of 1.0
change1-views-compare: $(BUILD)/views/pxc.lef $(CHANGE1_VIEWS)/pxc.lef
	python3 eco/change1/compare_views.py $(BUILD)/views $(CHANGE1_VIEWS)

# the comparison must refuse an abstract with one pin shape moved
change1-views-compare-bad: $(BUILD)/views/pxc.lef $(CHANGE1_VIEWS)/pxc.lef
	bad=$(CHANGE1)/bad/views
	rm -rf $$bad
	mkdir -p $$bad
	cp $(CHANGE1_VIEWS)/pxc_slow.lib $(CHANGE1_VIEWS)/pxc_fast.lib $$bad/
	awk '/^ *RECT / && !moved { $$2 = $$2 + 0.48; $$4 = $$4 + 0.48; moved = 1 } { print }' \
	  $(CHANGE1_VIEWS)/pxc.lef > $$bad/pxc.lef
	if python3 eco/change1/compare_views.py $(BUILD)/views $$bad; then
	  echo "compare views: a moved pin passed"
	  exit 1
	fi
	echo "compare views: refused the moved pin"
