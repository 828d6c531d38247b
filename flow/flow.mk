RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LAYOUT_SETTINGS := flow/settings.tcl constraints/pxc_func.sdc
SLICE_TOLERANCE := 5.0

.PHONY: synth floorplan place detail flow-ci equivalence floorplan-check place-report slice-list

# each layout stage starts from the database that the one before it saved
define layout_stage
set -e
mkdir -p $(BUILD)/$(1)
$(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
$(LOG_CHECK) $(BUILD)/$(1)/$(1).log
endef

synth: $(BUILD)/synth/pxc.v
$(BUILD)/synth/pxc.v $(BUILD)/synth/counts.txt &: $(RTL) tools/synth.tcl constraints/pxc_func.sdc
	set -e
	mkdir -p $(BUILD)/synth
	rm -rf $(BUILD)/synth/stages
	$(SYNTHESIS) $(BUILD)/synth $(RTL) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	$(LOG_CHECK) $(BUILD)/synth/synth.log
	cat $(BUILD)/synth/counts.txt

floorplan: $(BUILD)/floorplan/pxc.odb
$(BUILD)/floorplan/pxc.odb $(BUILD)/floorplan/pxc.def &: $(BUILD)/synth/pxc.v flow/floorplan.tcl flow/scan_swap.tcl \
		flow/grid.tcl $(LAYOUT_SETTINGS)
	$(call layout_stage,floorplan)
	grep '^floorplan:' $(BUILD)/floorplan/floorplan.log

place: $(BUILD)/place/pxc.odb
$(BUILD)/place/pxc.odb $(BUILD)/place/pxc.def $(BUILD)/place/pxc.v $(BUILD)/place/slice_sites.txt &: \
		$(BUILD)/floorplan/pxc.odb flow/place.tcl flow/slice/place_registers.tcl flow/slice/registers.txt \
		flow/regions.tcl flow/lane_bands.tcl flow/scan_stitch.tcl flow/place_checks.tcl $(LAYOUT_SETTINGS)
	$(call layout_stage,place)
	grep '^scan:\|^slice:\|^regions:\|^bands:\|^checks:' $(BUILD)/place/place.log

detail: $(BUILD)/detail/pxc.odb
$(BUILD)/detail/pxc.odb $(BUILD)/detail/pxc.def &: $(BUILD)/place/pxc.odb flow/detail.tcl checks/slice_check.py \
		$(LAYOUT_SETTINGS)
	$(call layout_stage,detail)
	python3 checks/slice_check.py $(BUILD)/place/slice_sites.txt $(BUILD)/detail/pxc.def $(SLICE_TOLERANCE)

# the CI subset: through global placement, with the checks of flow/place_checks.tcl and of the log
flow-ci: place

equivalence: $(BUILD)/place/pxc.v $(BUILD)/synth/pxc.v
	set -e
	$(EQUIVALENCE) $(BUILD)/place/pxc.v $(BUILD)/synth/stages $(BUILD)/equivalence $(RTL) \
		> $(BUILD)/equivalence.log 2>&1 || { tail -20 $(BUILD)/equivalence.log; exit 1; }
	tail -1 $(BUILD)/equivalence.log

floorplan-check: $(BUILD)/detail/pxc.def
	python3 checks/floorplan_check.py flow/settings.tcl $(BUILD)/detail/pxc.def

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
	tclsh flow/slice/generate_list.tcl $(BUILD)/synth/pxc.v flow/slice/registers.txt
