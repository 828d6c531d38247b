# A speed grade runs these rules in a make of its own, with its design file, build folder and settings.
DESIGN_FILE ?= design.json
FLOW_SETTINGS ?=
SLICE_REGISTERS ?= flow/slice/registers.txt
FLOORPLAN_FILES ?=
# a release's own floorplan targets for checks/floorplan_check.py, such as another utilization and pin halo
FLOORPLAN_CHECK_FLAGS ?=
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
# top module of the build, pxc for the releases and pxc_x2 for the derivative
export FLOW_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["top"])')
LAYOUT_SETTINGS := flow/settings.tcl constraints/pxc_func.sdc $(FLOW_SETTINGS)
ifneq ($(FLOW_SETTINGS),)
export FLOW_BUILD := $(BUILD)
export FLOW_SETTINGS
endif
ifneq ($(CORE_PERIOD),)
export CORE_PERIOD
endif
SLICE_TOLERANCE := 5.0

.PHONY: synth floorplan place detail flow-ci equivalence floorplan-check place-report slice-list

# each layout stage starts from the database that the one before it saved
define layout_stage
set -e
mkdir -p $(BUILD)/$(1)
$(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
$(LOG_CHECK) $(BUILD)/$(1)/$(1).log
endef

# The synthesis command line, with a grade's period and speed settings, rewritten only when it changes, so
# that a new setting synthesizes anew.
$(BUILD)/synth/command.txt: FORCE
	$(shell mkdir -p $(@D))$(file >$@.new,$(SYNTHESIS) CORE_PERIOD=$(CORE_PERIOD))
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

synth: $(BUILD)/synth/pxc.v
$(BUILD)/synth/pxc.v $(BUILD)/synth/counts.txt &: $(FLOW_RTL) tools/synth.tcl constraints/pxc_func.sdc $(FLOW_SETTINGS) \
		$(BUILD)/synth/command.txt
	set -e
	mkdir -p $(BUILD)/synth
	rm -rf $(BUILD)/synth/stages
	$(SYNTHESIS) $(BUILD)/synth $(FLOW_RTL) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	$(LOG_CHECK) $(BUILD)/synth/synth.log
	cat $(BUILD)/synth/counts.txt

floorplan: $(BUILD)/floorplan/pxc.odb
$(BUILD)/floorplan/pxc.odb $(BUILD)/floorplan/pxc.def &: $(BUILD)/synth/pxc.v flow/floorplan.tcl flow/scan_swap.tcl \
		flow/grid.tcl $(LAYOUT_SETTINGS) $(FLOORPLAN_FILES)
	$(call layout_stage,floorplan)
	grep '^floorplan:' $(BUILD)/floorplan/floorplan.log

place: $(BUILD)/place/pxc.odb
$(BUILD)/place/pxc.odb $(BUILD)/place/pxc.def $(BUILD)/place/pxc.v $(BUILD)/place/slice_sites.txt &: \
		$(BUILD)/floorplan/pxc.odb flow/place.tcl flow/slice/place_registers.tcl $(SLICE_REGISTERS) \
		flow/regions.tcl flow/lane_bands.tcl flow/scan_stitch.tcl flow/fanout_tree.tcl flow/spares.tcl flow/place_checks.tcl \
		$(LAYOUT_SETTINGS)
	$(call layout_stage,place)
	grep '^scan:\|^slice:\|^regions:\|^bands:\|^spares:\|^checks:' $(BUILD)/place/place.log

detail: $(BUILD)/detail/pxc.odb
$(BUILD)/detail/pxc.odb $(BUILD)/detail/pxc.def &: $(BUILD)/place/pxc.odb flow/detail.tcl checks/slice_check.py \
		$(LAYOUT_SETTINGS)
	$(call layout_stage,detail)
	python3 checks/slice_check.py $(BUILD)/place/slice_sites.txt $(BUILD)/detail/pxc.def $(SLICE_TOLERANCE)

# the CI subset: through global placement, with the checks of flow/place_checks.tcl and of the log
flow-ci: place

equivalence: $(BUILD)/place/pxc.v $(BUILD)/synth/pxc.v
	set -e
	$(EQUIVALENCE) $(BUILD)/place/pxc.v $(BUILD)/synth/stages $(BUILD)/equivalence $(FLOW_RTL) \
		> $(BUILD)/equivalence.log 2>&1 || { tail -20 $(BUILD)/equivalence.log; exit 1; }
	tail -1 $(BUILD)/equivalence.log

floorplan-check: $(BUILD)/detail/pxc.def
	python3 checks/floorplan_check.py flow/settings.tcl $(BUILD)/detail/pxc.def $(addprefix --override ,$(FLOW_SETTINGS)) $(FLOORPLAN_CHECK_FLAGS)

# timing, a quick global route and pictures of the placed block
place-report: $(BUILD)/detail/pxc.odb
	set -e
	REPORT_STAGE=detail $(LAYOUT) flow/report.tcl > $(BUILD)/detail/report.log 2>&1 \
		|| { tail -20 $(BUILD)/detail/report.log; exit 1; }
	PICTURE_DEF=$(BUILD)/detail/pxc.def PICTURE_PNG=$(BUILD)/detail/placed.png \
		$(PICTURE) -exit flow/picture.tcl > $(BUILD)/detail/picture.log 2>&1
	PICTURE_DEF=$(BUILD)/detail/pxc.def DENSITY_CSV=$(abspath $(BUILD))/detail/density.csv \
		$(PICTURE) -gui flow/density.tcl > $(BUILD)/detail/density.log 2>&1
	grep -A8 'Final congestion' $(BUILD)/detail/report.log
	grep '^worst slack\|^tns' $(BUILD)/detail/report.log

# the committed register list, made anew from the synthesized netlist
slice-list: $(BUILD)/synth/pxc.v
	tclsh flow/slice/generate_list.tcl $(BUILD)/synth/pxc.v $(SLICE_REGISTERS)

# Stages from the clock tree on rerun when the content of their inputs changes, not their dates:
# each has a checksum stamp that flow/stamp.sh rewrites only when the inputs differ.
.PHONY: cts groute route eco final views-1.0 FORCE
STAMP := flow/stamp.sh
STAGE_COMMON := flow/settings.tcl constraints/pxc_func.sdc constraints/pxc_shift.sdc /opt/signoff/sdc.tcl \
	flow/clock_report.tcl flow/timing_report.tcl $(FLOW_SETTINGS)
CTS_INPUTS := $(BUILD)/detail/pxc.odb $(BUILD)/place/slice_sites.txt flow/cts.tcl flow/clock_sizing.tcl flow/sram_clock.tcl \
	checks/slice_check.py $(STAGE_COMMON)
GROUTE_INPUTS := $(BUILD)/cts/pxc.odb $(BUILD)/place/slice_sites.txt flow/groute.tcl checks/slice_check.py \
	$(STAGE_COMMON)
ROUTE_INPUTS := $(BUILD)/groute/pxc.odb flow/route.tcl $(STAGE_COMMON)
ECO_INPUTS := $(BUILD)/route/pxc.odb $(BUILD)/place/slice_sites.txt flow/eco.tcl tools/routed_repair.tcl checks/slice_check.py \
	$(STAGE_COMMON)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
KIT_LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
FINAL_INPUTS := $(BUILD)/eco/pxc.odb flow/final.tcl flow/gds.py flow/final_picture.tcl flow/settings.tcl
VIEWS_INPUTS := $(BUILD)/final/pxc.odb $(BUILD)/final/pxc.gds $(BUILD)/final/pxc.v flow/views.tcl tools/view_timing.tcl \
	flow/pin_antenna.tcl flow/settings.tcl constraints/pxc_func.sdc constraints/pxc_shift.sdc /opt/signoff/sdc.tcl \
	flow/slice/slice_placement.tcl flow/slice/registers.txt $(BUILD)/place/slice_sites.txt

$(BUILD)/%/inputs.sha256: FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/cts/inputs.sha256: $(CTS_INPUTS)
$(BUILD)/groute/inputs.sha256: $(GROUTE_INPUTS)
$(BUILD)/route/inputs.sha256: $(ROUTE_INPUTS)
$(BUILD)/eco/inputs.sha256: $(ECO_INPUTS)
$(BUILD)/final/inputs.sha256: $(FINAL_INPUTS)
$(BUILD)/views/inputs.sha256: $(VIEWS_INPUTS)

# clock tree, then setup and hold repair at the slow and fast corners
cts: $(BUILD)/cts/pxc.odb
$(BUILD)/cts/pxc.odb $(BUILD)/cts/pxc.def &: $(BUILD)/cts/inputs.sha256
	rm -f $(BUILD)/cts/clock.rpt
	$(call layout_stage,cts)
	grep '^clock: clk_[a-z]* [a-z]* sinks\|^timing:' $(BUILD)/cts/cts.log
	python3 checks/slice_check.py $(BUILD)/place/slice_sites.txt $(BUILD)/cts/pxc.def $(SLICE_TOLERANCE)

# global route, repair on its wires, antennas and fill
groute: $(BUILD)/groute/pxc.odb
$(BUILD)/groute/pxc.odb $(BUILD)/groute/pxc.def &: $(BUILD)/groute/inputs.sha256
	rm -f $(BUILD)/groute/clock.rpt
	$(call layout_stage,groute)
	# the routes after repair must not overflow
	awk '/^groute: repaired/ { final = 1 } final && /GRT-9010/ { print; found = 1 } END { exit found }' \
		$(BUILD)/groute/groute.log
	grep '^timing:\|Total  \|ANT-0002' $(BUILD)/groute/groute.log
	python3 checks/slice_check.py $(BUILD)/place/slice_sites.txt $(BUILD)/groute/pxc.def $(SLICE_TOLERANCE)

route: $(BUILD)/route/pxc.odb
$(BUILD)/route/pxc.odb $(BUILD)/route/pxc.def &: $(BUILD)/route/inputs.sha256
	rm -f $(BUILD)/route/clock.rpt
	$(call layout_stage,route)
	grep '^route:\|^timing:\|ANT-0002' $(BUILD)/route/route.log

# routed repair of the last setup, hold and limit misses
eco: $(BUILD)/eco/pxc.odb
$(BUILD)/eco/pxc.odb $(BUILD)/eco/pxc.def &: $(BUILD)/eco/inputs.sha256
	rm -f $(BUILD)/eco/clock.rpt
	$(call layout_stage,eco)
	grep '^eco:\|^timing:\|ANT-0002' $(BUILD)/eco/eco.log
	python3 checks/slice_check.py $(BUILD)/place/slice_sites.txt $(BUILD)/eco/pxc.def $(SLICE_TOLERANCE)

# sign-off files: DEF, netlist, GDS with the kit's layouts, picture
final: $(BUILD)/final/pxc.gds
$(BUILD)/final/pxc.odb $(BUILD)/final/pxc.def $(BUILD)/final/pxc.v $(BUILD)/final/pxc.gds $(BUILD)/final/pxc.png &: \
		$(BUILD)/final/inputs.sha256
	$(call layout_stage,final)
	$(KLAYOUT) -r flow/gds.py -rd def_file=$(BUILD)/final/pxc.def -rd gds_file=$(BUILD)/final/pxc.gds \
		-rd lefs="$(KIT_LEFS)" -rd layouts="$(KIT_LAYOUTS)" -rd layer_map=$(LAYER_MAP) -rd top=$(FLOW_TOP) \
		> $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	tail -1 $(BUILD)/final/gds.log
	PICTURE_DEF=$(BUILD)/final/pxc.def PICTURE_PNG=$(BUILD)/final/pxc.png \
		$(PICTURE) -exit flow/final_picture.tcl > $(BUILD)/final/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/final/picture.log; exit 1; }

# hand-off views: GDS, LEF abstract with pin antenna areas, netlist, Liberty and SPEF at each corner, an
# SDC for each mode and the slice placement, with logs and intermediate files in work/
# $(call hand_off_views,FINAL,VIEWS,SCRIPT[,PLACE,REGISTERS,TOP]): from the layout in FINAL into VIEWS, by SCRIPT,
# with the slice sites of PLACE and the register list REGISTERS (by default those of 1.0), in files named
# after the top module TOP (pxc by default), which also names the LEF macro and the Liberty cell
define hand_off_views
set -e
views=$(2)
export FLOW_TOP=$(or $(6),pxc)
find $$views -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -exec rm -rf {} +
mkdir -p $$views/work $$views/slice
grep -v '^set_driving_cell' constraints/pxc_func.sdc > $$views/work/pxc_model.sdc
for step in common shift slow fast; do
  VIEW_STEP=$$step $(LAYOUT) $(3) > $$views/work/$$step.log 2>&1 \
    || { tail -20 $$views/work/$$step.log; exit 1; }
  $(LOG_CHECK) $$views/work/$$step.log
done
ANTENNA_DESIGN=$(1)/pxc.odb ANTENNA_LEF_IN=$$views/work/pxc_abstract.lef \
  ANTENNA_LEF_OUT=$$views/$$FLOW_TOP.lef ANTENNA_REPORT=$$views/work/pin_antenna.txt \
  $(LAYOUT) flow/pin_antenna.tcl > $$views/work/antenna.log 2>&1 \
  || { grep '^pin antenna' $$views/work/antenna.log || tail -20 $$views/work/antenna.log; exit 1; }
$(LOG_CHECK) $$views/work/antenna.log
grep '^pin antenna' $$views/work/antenna.log
cp $(1)/pxc.v $$views/$$FLOW_TOP.v
cp $(1)/pxc.gds $$views/$$FLOW_TOP.gds
cp flow/slice/slice_placement.tcl $(or $(5),flow/slice/registers.txt) $$views/slice/
cp $(or $(4),$(BUILD)/place)/slice_sites.txt $$views/slice/sites.txt
VIEW_STEP=slice $(LAYOUT) $(3) > $$views/work/slice.log 2>&1 \
  || { grep '^slice' $$views/work/slice.log || tail -20 $$views/work/slice.log; exit 1; }
grep '^slice' $$views/work/slice.log
ls -l $$views $$views/slice
endef

# the views of release 1.0; make views builds those of the latest release
views-1.0: $(BUILD)/views/pxc.lef
$(BUILD)/views/pxc.lef &: $(BUILD)/views/inputs.sha256
	$(call hand_off_views,$(BUILD)/final,$(BUILD)/views,flow/views.tcl)

# every clock buffer and gate with its load and slew, at the tree stage on the placement estimate or, with
# TREE_PARASITICS_DIR, on a routed layout with that folder's SPEF of each corner
TREE_STAGE ?= cts
TREE_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TREE_PARASITICS_DIR ?=
.PHONY: tree-report
tree-report: $(BUILD)/$(TREE_STAGE)/pxc.def
	set -e
	for corner in $(TREE_CORNERS); do
	  parasitics=$(if $(TREE_PARASITICS_DIR),$(TREE_PARASITICS_DIR)/$$corner.spef,estimate)
	  TREE_CORNER=$$corner TREE_DEF=$< TREE_PARASITICS=$$parasitics TREE_SDC=constraints/pxc_func.sdc \
	    TREE_OUT=$(BUILD)/$(TREE_STAGE)/tree_$$corner.tsv $(LAYOUT) flow/tree_report.tcl \
	    > $(BUILD)/$(TREE_STAGE)/tree_$$corner.log 2>&1 || { tail -5 $(BUILD)/$(TREE_STAGE)/tree_$$corner.log; exit 1; }
	  grep '^tree report' $(BUILD)/$(TREE_STAGE)/tree_$$corner.log
	done
