# Change 3 of release 1.3: PEDESTAL_HOLD, a CONTROL bit that stops pedestal tracking. It is made on a
# patched copy of change 1's sources, and in metal alone from the spare cells of the routed 1.2 layout,
# whose own sources and scripts stay as they are.
CHANGE3 := $(BUILD)/change3
CHANGE3_CONFIG := signoff/pxc_change3.toml
CHANGE3_PATCHES := $(sort $(wildcard eco/change3/*.patch))
CHANGE3_RTL := $(patsubst rtl/%,$(CHANGE3)/src/rtl/%,$(RTL))

.PHONY: change3-src change3-synth change3-lock-bench

# Change 1's patches, then those of change 3, on a copy that holds the documents as well. The design file is
# named in full, since any of the copy's sources may be the target that runs the rule.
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
	python3 eco/change1/design.py $(CHANGE3)/src/design.json $(CHANGE3)/src $(CHANGE3)/design.json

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

# The mapping onto the spares of 1.2, and the edited netlist with its fanout, capacitance and slew,
# before any wire changes. The netlist must equal the 1.3 RTL before the edit routes.
CHANGE3_PLAN_INPUTS := $(CHANGE2)/final/pxc.v $(CHANGE2)/final/pxc.def $(CHANGE2)/final/pxc.odb \
	$(CHANGE3)/synth/pxc.v eco/change3/plan.py eco/change3/change3.tcl $(STAGE_COMMON)
$(CHANGE3)/plan/inputs.sha256: $(CHANGE3_PLAN_INPUTS)

.PHONY: change3-plan change3-plan-equivalence
change3-plan: $(CHANGE3)/plan/pxc.v
$(CHANGE3)/plan/pxc.v $(CHANGE3)/plan/used_spares.txt $(CHANGE3)/plan/edits.txt $(CHANGE3)/plan/mapping.txt &: \
		$(CHANGE3)/plan/inputs.sha256
	set -e
	python3 eco/change3/plan.py $(CHANGE2)/final/pxc.v $(CHANGE2)/final/pxc.def $(CHANGE3)/synth/pxc.v \
	  $(CHANGE3)/plan $(KIT_LEFS)
	CHANGE3_PLAN=1 $(LAYOUT) eco/change3/change3.tcl > $(CHANGE3)/plan/plan.log 2>&1 \
	  || { grep '^change3' $(CHANGE3)/plan/plan.log; tail -20 $(CHANGE3)/plan/plan.log; exit 1; }
	$(LOG_CHECK) $(CHANGE3)/plan/plan.log
	grep '^change3' $(CHANGE3)/plan/plan.log

change3-plan-equivalence: $(CHANGE3)/plan/pxc.v $(BUILD)/synth/pxc.v $(CHANGE3_RTL)
	set -e
	$(EQUIVALENCE) $(CHANGE3)/plan/pxc.v $(BUILD)/synth/stages $(CHANGE3)/plan/equivalence $(CHANGE3_RTL) \
		> $(CHANGE3)/plan/equivalence.log 2>&1 || { tail -20 $(CHANGE3)/plan/equivalence.log; exit 1; }
	tail -1 $(CHANGE3)/plan/equivalence.log

# the edit of the routed 1.2 database, rerun when its inputs' content changes
CHANGE3_INPUTS := $(CHANGE2)/final/pxc.odb $(CHANGE3)/plan/edits.txt $(CHANGE3)/plan/used_spares.txt \
	eco/change3/change3.tcl $(STAGE_COMMON)
$(CHANGE3)/layout/inputs.sha256: $(CHANGE3_INPUTS)

.PHONY: change3 change3-final change3-equivalence change3-equivalence-bad change3-signoff-run
change3: $(CHANGE3)/layout/pxc.odb
$(CHANGE3)/layout/pxc.odb $(CHANGE3)/layout/pxc.def $(CHANGE3)/layout/pxc.v &: $(CHANGE3)/layout/inputs.sha256
	set -e
	rm -f $(CHANGE3)/layout/clock.rpt
	$(LAYOUT) eco/change3/change3.tcl > $(CHANGE3)/layout/change3.log 2>&1 \
	  || { grep '^change3:' $(CHANGE3)/layout/change3.log | tail -5; tail -20 $(CHANGE3)/layout/change3.log; exit 1; }
	$(LOG_CHECK) $(CHANGE3)/layout/change3.log
	grep '^change3: [0-9]\|^change3: round\|^timing:' $(CHANGE3)/layout/change3.log
	python3 checks/slice_check.py $(BUILD)/place/slice_sites.txt $(CHANGE3)/layout/pxc.def $(SLICE_TOLERANCE)

# sign-off files of release 1.3: DEF, database, netlist, GDS, and a picture with the used spares and new
# nets highlighted
CHANGE3_FINAL_INPUTS := $(CHANGE3)/layout/pxc.odb $(CHANGE3)/layout/pxc.def $(CHANGE3)/layout/pxc.v flow/gds.py \
	eco/change3/picture.tcl $(CHANGE3)/plan/used_spares.txt
$(CHANGE3)/final/inputs.sha256: $(CHANGE3_FINAL_INPUTS)

change3-final: $(CHANGE3)/final/pxc.gds
$(CHANGE3)/final/pxc.odb $(CHANGE3)/final/pxc.def $(CHANGE3)/final/pxc.v $(CHANGE3)/final/pxc.gds \
		$(CHANGE3)/final/pxc.png &: $(CHANGE3)/final/inputs.sha256
	set -e
	final=$(CHANGE3)/final
	cp $(CHANGE3)/layout/pxc.odb $(CHANGE3)/layout/pxc.def $(CHANGE3)/layout/pxc.v $$final/
	$(KLAYOUT) -r flow/gds.py -rd def_file=$$final/pxc.def -rd gds_file=$$final/pxc.gds \
		-rd lefs="$(KIT_LEFS)" -rd layouts="$(KIT_LAYOUTS)" -rd layer_map=$(LAYER_MAP) -rd top=pxc \
		> $$final/gds.log 2>&1 || { tail -20 $$final/gds.log; exit 1; }
	tail -1 $$final/gds.log
	PICTURE_DEF=$$final/pxc.def PICTURE_PNG=$$final/pxc.png PICTURE_USED=$(CHANGE3)/plan/used_spares.txt \
		$(PICTURE) -gui -exit eco/change3/picture.tcl > $$final/picture.log 2>&1 \
		|| { tail -20 $$final/picture.log; exit 1; }
	test -s $$final/pxc.png || { grep -i 'image' $$final/picture.log; exit 1; }

# the 1.3 netlist against the 1.3 RTL, with the 1.0 synthesis as hints
change3-equivalence: $(CHANGE3)/final/pxc.v $(BUILD)/synth/pxc.v $(CHANGE3_RTL)
	set -e
	$(EQUIVALENCE) $(CHANGE3)/final/pxc.v $(BUILD)/synth/stages $(CHANGE3)/equivalence $(CHANGE3_RTL) \
		> $(CHANGE3)/equivalence.log 2>&1 || { tail -20 $(CHANGE3)/equivalence.log; exit 1; }
	tail -1 $(CHANGE3)/equivalence.log

# the same check must refuse the 1.3 netlist against the RTL of release 1.1
change3-equivalence-bad: $(CHANGE3)/final/pxc.v $(BUILD)/synth/pxc.v $(CHANGE1_RTL)
	if $(EQUIVALENCE) $(CHANGE3)/final/pxc.v $(BUILD)/synth/stages $(CHANGE3)/equivalence-bad $(CHANGE1_RTL) \
		> $(CHANGE3)/equivalence-bad.log 2>&1; then
	  echo "change3: the 1.3 netlist passed against the 1.1 RTL"
	  exit 1
	fi
	tail -1 $(CHANGE3)/equivalence-bad.log

change3-signoff-run: $(CHANGE3)/design.json $(CHANGE3)/synth/pxc.v $(CHANGE3)/final/pxc.gds
	signoff run $(CHANGE3_CONFIG) $(SIGNOFF_FLAGS) --out $(CHANGE3)/signoff/pxc_change3 -j $(THREADS)

# hand-off views of release 1.3, made by the view script of 1.0 with the 1.3 layout and folder
CHANGE3_VIEWS := $(CHANGE3)/views
$(CHANGE3)/views.tcl: flow/views.tcl
	mkdir -p $(CHANGE3)
	sed -e 's|build/final/|$(CHANGE3)/final/|g' -e 's|build/views|$(CHANGE3_VIEWS)|g' $< > $@

CHANGE3_VIEWS_INPUTS := $(CHANGE3)/final/pxc.odb $(CHANGE3)/final/pxc.gds $(CHANGE3)/final/pxc.v $(CHANGE3)/views.tcl \
	$(filter-out $(BUILD)/final/% flow/views.tcl,$(VIEWS_INPUTS))
$(CHANGE3_VIEWS)/inputs.sha256: $(CHANGE3_VIEWS_INPUTS)

.PHONY: views-1.3 views-check-1.3 change3-views-compare
views-1.3: $(CHANGE3_VIEWS)/pxc.lef
$(CHANGE3_VIEWS)/pxc.lef &: $(CHANGE3_VIEWS)/inputs.sha256
	$(call hand_off_views,$(CHANGE3)/final,$(CHANGE3_VIEWS),$(CHANGE3)/views.tcl)

# the timing models of release 1.3 against its layout
views-check-1.3:
	$(CHECK_MAKE) views-check VIEWS_ROOT=$(CHANGE3_VIEWS) VIEWS_LAYOUT=$(CHANGE3)/final/pxc.odb \
	  VIEWS_SETTINGS= VIEWS_CHECK_OUT=$(CHECKS_BUILD)/views-1.3

# what the 1.3 abstract and timing models change against those of 1.2
change3-views-compare: $(CHANGE2_VIEWS)/pxc.lef $(CHANGE3_VIEWS)/pxc.lef
	python3 eco/change1/compare_views.py $(CHANGE2_VIEWS) $(CHANGE3_VIEWS)

# routed length, wire capacitance and stage delay of each new net against the plan's estimate
.PHONY: change3-nets
change3-nets: $(CHANGE3)/final/pxc.odb
	$(LAYOUT) eco/change3/new_nets.tcl > $(CHANGE3)/final/new_nets.log 2>&1 \
	  || { grep '^new nets' $(CHANGE3)/final/new_nets.log; tail -20 $(CHANGE3)/final/new_nets.log; exit 1; }
	$(LOG_CHECK) $(CHANGE3)/final/new_nets.log
	grep '^new nets' $(CHANGE3)/final/new_nets.log
include eco/change3/bench.mk
include eco/change3/checks3.mk

# the project's own checks on the 1.3 layout, with the used spares read from the plan
.PHONY: change3-own-checks
change3-own-checks: $(CHANGE3)/final/pxc.gds $(CHANGE3)/design.json $(CHANGE3)/plan/used_spares.txt
	$(CHECK_MAKE) own-checks $(CHANGE3_OWN_CHECKS)
