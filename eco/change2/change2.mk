# Change 2 of release 1.2: clusters of spare cells added to the routed layout of release 1.1, so that
# a later fix can be made in metal alone. The function, the sources and the scripts of 1.0 and 1.1
# stay as they are; the sign-off reference is the 1.1 synthesis.
CHANGE2 := $(BUILD)/change2
CHANGE2_CONFIG := signoff/pxc_change2.toml
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# the reach that a fix may need, in um (doc/floorplan.rst, section Spare cells), and the mix by cell
SPARE_REACH_UM := 300
SPARE_MIX := inv=sg13g2_inv_* buf=sg13g2_buf_* nand2=sg13g2_nand2_* nor2=sg13g2_nor2_* aoi=sg13g2_a21oi_* \
	oai=sg13g2_o21ai_* mux2=sg13g2_mux2_* xor2=sg13g2_xor2_* xnor2=sg13g2_xnor2_* \
	flop=sg13g2_sdfrbp_*

.PHONY: change2-plan change2-clusters change2 change2-final change2-reach change2-reach-bad change2-equivalence \
	change2-equivalence-bad change2-signoff-run change2-own-checks change2-chains-bad change2-clock-bad views-1.2 \
	views-check-1.1 views-check-1.2 change2-views-compare

# where other nets' Metal1 and Via1 keep a new cell off a row, from the routed 1.1 DEF
$(CHANGE2)/layout/clear_sites.txt: $(CHANGE1)/final/pxc.def eco/change1/clear_sites.py
	mkdir -p $(CHANGE2)/layout
	python3 eco/change1/clear_sites.py $(CHANGE1)/final/pxc.def $@

# the search that gave the cluster centres of eco/change2/change2.tcl, for a new layout of 1.1
change2-clusters: $(CHANGE1)/final/pxc.def $(CHANGE2)/layout/clear_sites.txt
	python3 eco/change2/place_clusters.py $(CHANGE1)/final/pxc.def $(CHANGE2)/layout/clear_sites.txt \
	  eco/change2/change2.tcl 400

# each cluster's places, cells and tie nets, and their reach, before any wire changes
change2-plan: $(CHANGE1)/final/pxc.odb $(CHANGE2)/layout/clear_sites.txt
	CHANGE2_PLAN=1 $(LAYOUT) eco/change2/change2.tcl > $(CHANGE2)/layout/plan.log 2>&1 \
	  || { grep '^change2' $(CHANGE2)/layout/plan.log; tail -20 $(CHANGE2)/layout/plan.log; exit 1; }
	grep '^change2' $(CHANGE2)/layout/plan.log
	python3 eco/change2/reach.py $(CHANGE2)/layout/plan.def $(CELL_LEF) $(SPARE_REACH_UM) $(SPARE_MIX)

# the edit of the routed 1.1 database, rerun when its inputs' content changes
CHANGE2_INPUTS := $(CHANGE1)/final/pxc.odb $(CHANGE2)/layout/clear_sites.txt eco/change2/change2.tcl $(STAGE_COMMON)
$(CHANGE2)/layout/inputs.sha256: $(CHANGE2_INPUTS)

change2: $(CHANGE2)/layout/pxc.odb
$(CHANGE2)/layout/pxc.odb $(CHANGE2)/layout/pxc.def $(CHANGE2)/layout/pxc.v &: $(CHANGE2)/layout/inputs.sha256
	set -e
	rm -f $(CHANGE2)/layout/clock.rpt
	$(LAYOUT) eco/change2/change2.tcl > $(CHANGE2)/layout/change2.log 2>&1 \
	  || { grep '^change2:' $(CHANGE2)/layout/change2.log | tail -5; tail -20 $(CHANGE2)/layout/change2.log; exit 1; }
	$(LOG_CHECK) $(CHANGE2)/layout/change2.log
	grep '^change2: [0-9]\|^timing:\|ANT-0002' $(CHANGE2)/layout/change2.log
	python3 checks/slice_check.py $(BUILD)/place/slice_sites.txt $(CHANGE2)/layout/pxc.def $(SLICE_TOLERANCE)

# sign-off files of release 1.2: DEF, database, netlist, GDS, and a picture with the clusters marked
CHANGE2_FINAL_INPUTS := $(CHANGE2)/layout/pxc.odb $(CHANGE2)/layout/pxc.def $(CHANGE2)/layout/pxc.v flow/gds.py \
	eco/change2/picture.tcl
$(CHANGE2)/final/inputs.sha256: $(CHANGE2_FINAL_INPUTS)

change2-final: $(CHANGE2)/final/pxc.gds
$(CHANGE2)/final/pxc.odb $(CHANGE2)/final/pxc.def $(CHANGE2)/final/pxc.v $(CHANGE2)/final/pxc.gds \
		$(CHANGE2)/final/pxc.png &: $(CHANGE2)/final/inputs.sha256
	set -e
	final=$(CHANGE2)/final
	cp $(CHANGE2)/layout/pxc.odb $(CHANGE2)/layout/pxc.def $(CHANGE2)/layout/pxc.v $$final/
	$(KLAYOUT) -r flow/gds.py -rd def_file=$$final/pxc.def -rd gds_file=$$final/pxc.gds \
		-rd lefs="$(KIT_LEFS)" -rd layouts="$(KIT_LAYOUTS)" -rd layer_map=$(LAYER_MAP) -rd top=pxc \
		> $$final/gds.log 2>&1 || { tail -20 $$final/gds.log; exit 1; }
	tail -1 $$final/gds.log
	PICTURE_DEF=$$final/pxc.def PICTURE_PNG=$$final/pxc.png \
		$(PICTURE) -gui -exit eco/change2/picture.tcl > $$final/picture.log 2>&1 \
		|| { tail -20 $$final/picture.log; exit 1; }
	test -s $$final/pxc.png || { grep -i 'image' $$final/picture.log; exit 1; }

# every register within reach of each cell type of the mix
change2-reach: $(CHANGE2)/final/pxc.def
	python3 eco/change2/reach.py $(CHANGE2)/final/pxc.def $(CELL_LEF) $(SPARE_REACH_UM) $(SPARE_MIX)

# the same check must refuse the layout with the lane 2 pedestal cluster taken out
change2-reach-bad: $(CHANGE2)/final/pxc.def
	set -e
	mkdir -p $(CHANGE2)/bad
	grep -v '^ *- spare_lane2pedestal_' $(CHANGE2)/final/pxc.def > $(CHANGE2)/bad/no_cluster.def
	if python3 eco/change2/reach.py $(CHANGE2)/bad/no_cluster.def $(CELL_LEF) $(SPARE_REACH_UM) $(SPARE_MIX) \
		> $(CHANGE2)/bad/reach.log 2>&1; then
	  cat $(CHANGE2)/bad/reach.log
	  echo "reach: passed a layout without the lane 2 pedestal cluster"
	  exit 1
	fi
	grep FAIL $(CHANGE2)/bad/reach.log | head -3
	echo "reach: refused the layout without the lane 2 pedestal cluster"

# the 1.2 netlist against the 1.1 RTL, with the 1.0 synthesis as hints
change2-equivalence: $(CHANGE2)/final/pxc.v $(BUILD)/synth/pxc.v $(CHANGE1_RTL)
	set -e
	$(EQUIVALENCE) $(CHANGE2)/final/pxc.v $(BUILD)/synth/stages $(CHANGE2)/equivalence $(CHANGE1_RTL) \
		> $(CHANGE2)/equivalence.log 2>&1 || { tail -20 $(CHANGE2)/equivalence.log; exit 1; }
	tail -1 $(CHANGE2)/equivalence.log

# the same check must refuse the 1.2 netlist against the RTL of release 1.0
change2-equivalence-bad: $(CHANGE2)/final/pxc.v $(BUILD)/synth/pxc.v
	if $(EQUIVALENCE) $(CHANGE2)/final/pxc.v $(BUILD)/synth/stages $(CHANGE2)/equivalence-bad $(RTL) \
		> $(CHANGE2)/equivalence-bad.log 2>&1; then
	  echo "change2: the 1.2 netlist passed against the 1.0 RTL"
	  exit 1
	fi
	tail -1 $(CHANGE2)/equivalence-bad.log

change2-signoff-run: $(CHANGE1)/design.json $(CHANGE1)/synth/pxc.v $(CHANGE2)/final/pxc.gds
	signoff run $(CHANGE2_CONFIG) $(SIGNOFF_FLAGS) --out $(CHANGE2)/signoff/pxc_change2 -j $(THREADS)

# the project's own checks on the 1.2 layout, utilization counted with the spares, and the reach
change2-own-checks: $(CHANGE2)/final/pxc.gds $(CHANGE1)/design.json
	status=0
	$(CHECK_MAKE) own-checks CHECK_DEF=$(CHANGE2)/final/pxc.def CHECK_GDS=$(CHANGE2)/final/pxc.gds \
	  SCAN_NETLIST=$(CHANGE2)/final/pxc.v SIGNOFF_OUT=$(CHANGE2)/signoff/pxc_change2 \
	  RESET_X_RTL="$(CHANGE1_RTL)" CHECKS_BUILD=$(CHANGE2)/checks \
	  SLICE_DESIGNS="$(CHANGE1)/synth/pxc.v $(CHANGE2)/final/pxc.v $(CHANGE2)/final/pxc.def" || status=1
	$(CHECK_MAKE) change2-reach || { echo "own checks: reach FAILS"; status=1; }
	exit $$status

# hand-off views of release 1.2, made by the view script of 1.0 with the 1.2 layout and folder
CHANGE2_VIEWS := $(CHANGE2)/views
$(CHANGE2)/views.tcl: flow/views.tcl
	mkdir -p $(CHANGE2)
	sed -e 's|build/final/|$(CHANGE2)/final/|g' -e 's|build/views|$(CHANGE2_VIEWS)|g' $< > $@

CHANGE2_VIEWS_INPUTS := $(CHANGE2)/final/pxc.odb $(CHANGE2)/final/pxc.gds $(CHANGE2)/final/pxc.v $(CHANGE2)/views.tcl \
	$(filter-out $(BUILD)/final/% flow/views.tcl,$(VIEWS_INPUTS))
$(CHANGE2_VIEWS)/inputs.sha256: $(CHANGE2_VIEWS_INPUTS)

views-1.2: $(CHANGE2_VIEWS)/pxc.lef
$(CHANGE2_VIEWS)/pxc.lef &: $(CHANGE2_VIEWS)/inputs.sha256
	$(call hand_off_views,$(CHANGE2)/final,$(CHANGE2_VIEWS),$(CHANGE2)/views.tcl)

# the timing models of releases 1.1 and 1.2 against their layouts
views-check-1.2:
	$(CHECK_MAKE) views-check VIEWS_ROOT=$(CHANGE2_VIEWS) VIEWS_LAYOUT=$(CHANGE2)/final/pxc.odb \
	  VIEWS_SETTINGS= VIEWS_CHECK_OUT=$(CHECKS_BUILD)/views-1.2

views-check-1.1:
	$(CHECK_MAKE) views-check VIEWS_ROOT=$(CHANGE1_VIEWS) VIEWS_LAYOUT=$(CHANGE1)/final/pxc.odb \
	  VIEWS_SETTINGS= VIEWS_CHECK_OUT=$(CHECKS_BUILD)/views-1.1

# what the 1.2 abstract and timing models change against those of 1.1
change2-views-compare: $(CHANGE1_VIEWS)/pxc.lef $(CHANGE2_VIEWS)/pxc.lef
	python3 eco/change1/compare_views.py $(CHANGE1_VIEWS) $(CHANGE2_VIEWS)

# the chain check must refuse a flop out of the chains that is not named a spare
change2-chains-bad: $(CHANGE2)/final/pxc.def
	set -e
	mkdir -p $(CHANGE2)/bad
	sed 's/spare_control_flop_0/control_flop_extra/g' $(CHANGE2)/final/pxc.def > $(CHANGE2)/bad/unchained.def
	if python3 checks/floorplan_check.py flow/settings.tcl $(CHANGE2)/bad/unchained.def > $(CHANGE2)/bad/chains.log 2>&1; then
	  echo "floorplan check: passed a flop outside the chains"
	  exit 1
	fi
	grep FAIL $(CHANGE2)/bad/chains.log
	echo "floorplan check: refused a flop outside the chains that is not a spare"

# the clock tree check must refuse a register without a clock that is not named a spare
change2-clock-bad: $(CHANGE2)/final/pxc.def
	set -e
	mkdir -p $(CHANGE2)/bad
	sed 's/spare_control_flop_0/control_flop_extra/g' $(CHANGE2)/final/pxc.def > $(CHANGE2)/bad/unclocked.def
	if $(CHECK_MAKE) clock-tree CHECK_DEF=$(CHANGE2)/bad/unclocked.def CHECKS_BUILD=$(CHANGE2)/bad \
	  SIGNOFF_OUT=$(CHANGE2)/signoff/pxc_change2 CLOCK_CORNERS=slow_1p08V_125C > $(CHANGE2)/bad/clock.log 2>&1; then
	  echo "clock tree: passed a register without a clock"
	  exit 1
	fi
	grep 'FAIL' $(CHANGE2)/bad/clock.log | head -3
	echo "clock tree: refused a register without a clock that is not a spare"
