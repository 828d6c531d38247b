# The derivative's layout: the flow's stages in a make of their own, with the derivative's design file, build
# folder, settings and register list. The sign-off configuration names the derivative for the early run.
X2_SETTINGS := x2/settings.tcl
X2_SLICE_REGISTERS := x2/slice/registers.txt
X2_MAKE := $(MAKE) --no-print-directory BUILD=$(X2) DESIGN_FILE=$(X2)/design.json FLOW_SETTINGS=$(X2_SETTINGS) \
	SLICE_REGISTERS=$(X2_SLICE_REGISTERS) CONFIG=$(X2_CONFIG) FLOORPLAN_FILES=x2/pin_places.txt
X2_STAGES := synth slice-list floorplan place detail equivalence place-report floorplan-check cts groute route eco \
	final early

.PHONY: $(addprefix x2-,$(X2_STAGES))

$(addprefix x2-,$(X2_STAGES)): x2-%: $(X2)/design.json
	$(X2_MAKE) $*

# Spare cells, placed by flow/spares.tcl from the cluster table of x2/settings.tcl. The reach follows from the
# derivative's budget for a fix's wire (floorplan document, section Derivative x2). Each lane has capture rows
# on both sides of its band, so the plan starts each lane's string midway across them.
X2_REACH_UM := 215
X2_SPARE_SPREAD_UM := 18
X2_REACH_DEF ?= $(firstword $(wildcard $(X2)/final/pxc.def) $(X2)/detail/pxc.def)
X2_REACH_BAD_CLUSTER := lane0combiner1

.PHONY: x2-spare-plan x2-reach x2-reach-bad

# the cluster table, made anew from the derivative's global placement and, where one is named, an earlier
# final layout
X2_SPARE_FINAL ?=
x2-spare-plan: $(X2)/place/pxc.def
	python3 grade133/spare_clusters.py --lane-span $(if $(X2_SPARE_FINAL),--final $(X2_SPARE_FINAL)) $< \
	  $(X2_REACH_UM) $(X2_SPARE_SPREAD_UM) $(CELL_LEF) \
	  $(GRADE133_SRAM_LEF)

# every register within reach of each cell type of the mix
x2-reach:
	$(call need,$(X2_REACH_DEF))
	echo "reach: $(X2_REACH_DEF)"
	python3 eco/change2/reach.py $(X2_REACH_DEF) $(CELL_LEF) $(X2_REACH_UM) $(SPARE_MIX)

# the same check must refuse the layout with one cluster taken out
x2-reach-bad:
	$(call reach_refusal,$(X2_REACH_DEF),$(X2_REACH_BAD_CLUSTER),$(X2_REACH_UM),$(X2)/bad)

# The grid's feed points for the IR-drop check, made anew from the derivative's final layout. They follow the
# outline and the TopMetal1 stripes alone, so a new netlist in the same outline keeps them.
.PHONY: x2-power-sources
x2-power-sources: $(X2)/final/pxc.def
	python3 signoff/power_sources.py $< signoff/pxc_x2.power.toml

# The signal pins stand where the first layout on the frozen outline put them. The list is made from that
# layout and committed.
.PHONY: x2-pin-places
x2-pin-places: $(X2)/final/pxc.def
	python3 grade133/pin_places.py $< x2/pin_places.txt x2-pin-places
