# Own checks, equivalence proofs and hand-off views of release 1.4. The checks of checks/checks.mk run in the
# release's own make, as for 2.0, whose settings 1.4 keeps.
CHANGE4_VIEWS := $(CHANGE4)/views
CHANGE4_BAD := $(CHANGE4)/bad
CHANGE4_SIGNOFF_OUT ?= $(CHANGE4)/signoff/pxc_change4
CHANGE4_CHECK_VARIABLES = SIGNOFF_OUT=$(CHANGE4_SIGNOFF_OUT) RESET_X_RTL="$(CHANGE4_RTL)"

.PHONY: change4-own-checks change4-own-checks-placed change4-own-checks-bad change4-reach change4-reach-bad change4-spare-plan \
	change4-synth-equivalence change4-final-equivalence change4-final-equivalence-bad change4-views \
	change4-views-check change4-views-check-bad change4-reset-clear-bad

# every own check on the routed layout, and the spare reach
change4-own-checks: change4-final
	+$(call grade_own_checks,$(CHANGE4_MAKE),$(CHANGE4_CHECK_VARIABLES),change4-reach)

change4-own-checks-placed: change4-detail
	$(CHANGE4_MAKE) own-checks-placed $(CHANGE4_CHECK_VARIABLES)

change4-own-checks-bad: change4-detail
	$(CHANGE4_MAKE) own-checks-bad $(CHANGE4_CHECK_VARIABLES)

# the reset clear step must refuse the routed layout with clk_core at 2 ns
change4-reset-clear-bad: change4-final
	$(CHANGE4_MAKE) reset-clear-bad $(CHANGE4_CHECK_VARIABLES)

# Spares keep 1.2's mix per cluster. The reach follows from 1.4's worst setup slack (floorplan document,
# section Spare cells of the releases of change 4), and the cluster table of eco/change4/settings.tcl comes from
# the release's own global placement and an earlier final layout, with 4.0's spread.
CHANGE4_REACH_UM := 250
CHANGE4_SPARE_SPREAD_UM := 30
CHANGE4_REACH_BAD_CLUSTER := lane1combiner0

CHANGE4_SPARE_FINAL ?=
change4-spare-plan: change4-place
	python3 grade133/spare_clusters.py $(if $(CHANGE4_SPARE_FINAL),--final $(CHANGE4_SPARE_FINAL)) \
	  $(CHANGE4)/place/pxc.def $(CHANGE4_REACH_UM) $(CHANGE4_SPARE_SPREAD_UM) \
	  $(CELL_LEF) $(GRADE133_SRAM_LEF)

# the spare reach on the release's layout, and its refusal of the layout without one cluster
CHANGE4_REACH_DEF ?= $(firstword $(wildcard $(CHANGE4)/final/pxc.def) $(CHANGE4)/detail/pxc.def)
change4-reach:
	$(call need,$(CHANGE4_REACH_DEF))
	echo "reach: $(CHANGE4_REACH_DEF)"
	python3 eco/change2/reach.py $(CHANGE4_REACH_DEF) $(CELL_LEF) $(CHANGE4_REACH_UM) $(SPARE_MIX)

change4-reach-bad:
	$(call reach_refusal,$(CHANGE4_REACH_DEF),$(CHANGE4_REACH_BAD_CLUSTER),$(CHANGE4_REACH_UM),$(CHANGE4_BAD))

# synthesized and routed netlists against the release's RTL
change4-synth-equivalence: change4-synth
	$(call netlist_proof,$(CHANGE4)/synth/pxc.v,$(CHANGE4)/synth/stages,$(CHANGE4)/synth-equivalence,$(CHANGE4_RTL))

change4-final-equivalence: change4-final
	$(call netlist_proof,$(CHANGE4)/final/pxc.v,$(CHANGE4)/synth/stages,$(CHANGE4)/final-equivalence,$(CHANGE4_RTL))

change4-final-equivalence-bad: change4-final $(CHANGE1)/design.json
	$(call netlist_proof_refusal,$(CHANGE4)/final/pxc.v,$(CHANGE4)/synth/stages,$(CHANGE4_BAD)/final-equivalence,change4)

# hand-off views of release 1.4, whose top module stays pxc, so that they replace those of 1.3 file for file
$(eval $(call grade_views,$(CHANGE4),$(CHANGE4_SETTINGS)))

change4-views: change4-final
	$(MAKE) --no-print-directory $(CHANGE4_VIEWS)/pxc.lef

# each timing model against the layout, by the views check of the latest release
CHANGE4_VIEWS_CHECK_VARIABLES = VIEWS_ROOT=$(CHANGE4_VIEWS) VIEWS_LAYOUT=$(CHANGE4)/final/pxc.odb \
	VIEWS_SETTINGS='$(CHANGE4_SETTINGS)'

change4-views-check change4-views-check-bad: change4-%: $(CHANGE4)/design.json
	$(CHANGE4_MAKE) $* $(CHANGE4_VIEWS_CHECK_VARIABLES)
