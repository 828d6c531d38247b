# Release 4.0: the function of release 1.3 at 120 MHz, laid out anew in an outline of 65% utilization. The RTL
# is 1.3's in the copy that 2.0 builds from, with the design file of that copy at 8.333 ns. Synthesis adds the
# clock gates of release 2.1, and the flow runs with the settings of 2.0 and 2.1 and the release's own, in a
# make of its own.
COMPACT := $(BUILD)/compact
COMPACT_PERIOD := 8.333
COMPACT_CONFIG := signoff/pxc_compact.toml
COMPACT_SETTINGS := grade133/settings.tcl grade133lp/settings.tcl compact/settings.tcl
COMPACT_FLOORPLAN_CHECK := --utilization 0.65 --pin-halo 20
COMPACT_MAKE := $(MAKE) --no-print-directory BUILD=$(COMPACT) DESIGN_FILE=$(COMPACT)/design.json \
	FLOW_SETTINGS='$(COMPACT_SETTINGS)' SLICE_REGISTERS=grade133/slice/registers.txt CORE_PERIOD=$(COMPACT_PERIOD) \
	CONFIG=$(COMPACT_CONFIG) FLOORPLAN_FILES='$(wildcard compact/pin_places.txt)' \
	FLOORPLAN_CHECK_FLAGS='$(COMPACT_FLOORPLAN_CHECK)' \
	SYNTH_GATED_INSTANCES='$(GRADE133LP_GATED_INSTANCES)' SYNTH_GATE_BITS=$(GRADE133LP_GATE_BITS)
COMPACT_STAGES := synth floorplan place detail equivalence place-report floorplan-check cts groute route eco final early
COMPACT_TARGETS := compact-src compact-lock compact-lock-bench compact-signoff-run $(addprefix compact-,$(COMPACT_STAGES))

.PHONY: $(COMPACT_TARGETS)

# the design file of 2.0's copy of the sources, with clk_core at 8.333 ns
compact-src: $(COMPACT)/design.json
$(COMPACT)/design.json: $(CHANGE4)/grade.json grade133/design.py
	mkdir -p $(@D)
	python3 grade133/design.py $(CHANGE4)/grade.copy.json $@ $(COMPACT_PERIOD)

$(addprefix compact-,$(COMPACT_STAGES)): compact-%: $(COMPACT)/design.json
	$(COMPACT_MAKE) $*

compact-lock: $(COMPACT)/design.json
	signoff run $(COMPACT_CONFIG) --only lock,design --out $(COMPACT)/signoff-lock -j $(THREADS)

compact-lock-bench: $(COMPACT)/design.json
	signoff run $(COMPACT_CONFIG) --only lock,design,bench,coverage,mutants --out $(COMPACT)/signoff-ci -j $(THREADS)

compact-signoff-run: $(COMPACT)/design.json compact-final
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) --out $(COMPACT)/signoff/pxc_compact -j $(THREADS)

# the grid's feed points for the IR-drop check, made anew from the release's final layout
.PHONY: compact-power-sources
compact-power-sources: compact-final
	python3 signoff/power_sources.py $(COMPACT)/final/pxc.def signoff/pxc_compact.power.toml

# Own checks on the routed layout of 4.0, as for 2.1: the clock tree with the SRAM pins and the clock slew at
# three corners, electromigration, TopMetal2, utilization against 65%, the slice rule and names, scan shift with
# the inferred gates held open by scan_en, the four-state reset, and the spare reach.
COMPACT_BAD := $(COMPACT)/bad
COMPACT_SIGNOFF_OUT ?= $(COMPACT)/signoff/pxc_compact
COMPACT_CHECK_VARIABLES = SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) RESET_X_RTL="$(CHANGE4_GRADE_RTL)" \
	OWN_CHECKS="$(OWN_CHECKS) clock-slew" SCAN_GATES='$(GRADE133LP_GATES)'

.PHONY: compact-own-checks compact-own-checks-placed compact-own-checks-bad compact-reach compact-reach-bad \
	compact-spare-plan compact-synth-equivalence compact-final-equivalence compact-final-equivalence-bad

compact-own-checks: compact-final
	+$(call grade_own_checks,$(COMPACT_MAKE),$(COMPACT_CHECK_VARIABLES),compact-reach)

compact-own-checks-placed: compact-detail
	$(COMPACT_MAKE) own-checks-placed $(COMPACT_CHECK_VARIABLES)

compact-own-checks-bad: compact-detail compact-final
	$(COMPACT_MAKE) own-checks-bad $(COMPACT_CHECK_VARIABLES)

# Spares keep 1.2's mix per cluster. The reach follows from 4.0's worst setup slack (floorplan document,
# section Area recovery), and the cluster table of compact/settings.tcl comes from the release's global
# placement and an earlier final layout.
COMPACT_REACH_UM := 280
COMPACT_REACH_DEF ?= $(firstword $(wildcard $(COMPACT)/final/pxc.def) $(COMPACT)/detail/pxc.def)
COMPACT_REACH_BAD_CLUSTER := lane1combiner0
# With 2.0's 18 um, an input register stood 281.2 um from the a21oi of its cluster on the routed layout (run R15),
# since registers move further from their global placement in the narrower end column.
COMPACT_SPARE_SPREAD_UM := 30

COMPACT_SPARE_FINAL ?=
compact-spare-plan: compact-place
	python3 grade133/spare_clusters.py $(if $(COMPACT_SPARE_FINAL),--final $(COMPACT_SPARE_FINAL)) \
	  $(COMPACT)/place/pxc.def $(COMPACT_REACH_UM) $(COMPACT_SPARE_SPREAD_UM) \
	  $(CELL_LEF) $(GRADE133_SRAM_LEF)

compact-reach:
	$(call need,$(COMPACT_REACH_DEF))
	echo "reach: $(COMPACT_REACH_DEF)"
	python3 eco/change2/reach.py $(COMPACT_REACH_DEF) $(CELL_LEF) $(COMPACT_REACH_UM) $(SPARE_MIX)

compact-reach-bad:
	$(call reach_refusal,$(COMPACT_REACH_DEF),$(COMPACT_REACH_BAD_CLUSTER),$(COMPACT_REACH_UM),$(COMPACT_BAD))

# synthesized and routed netlists against 1.3's RTL, with the release's synthesis as hints for the gates
compact-synth-equivalence: compact-synth $(CHANGE4)/design.json
	$(call netlist_proof,$(COMPACT)/synth/pxc.v,$(COMPACT)/synth/stages,$(COMPACT)/synth-equivalence,$(CHANGE4_RTL))

compact-final-equivalence: compact-final $(CHANGE4)/design.json
	$(call netlist_proof,$(COMPACT)/final/pxc.v,$(COMPACT)/synth/stages,$(COMPACT)/final-equivalence,$(CHANGE4_RTL))

compact-final-equivalence-bad: compact-final $(CHANGE1)/design.json
	$(call netlist_proof_refusal,$(COMPACT)/final/pxc.v,$(COMPACT)/synth/stages,$(COMPACT_BAD)/final-equivalence,compact)

# The signal pins stand on 1.3's sides, placed anew by the floorplan's plan with the pixel stream at the
# south-west corner (compact/pin_plan.tcl). The list is written from that floorplan and committed.
.PHONY: compact-pin-places
compact-pin-places: $(COMPACT)/design.json
	set -e
	$(MAKE) --no-print-directory BUILD=$(COMPACT)/pin-plan DESIGN_FILE=$(COMPACT)/design.json \
	  FLOW_SETTINGS='$(COMPACT_SETTINGS) compact/pin_plan.tcl' CORE_PERIOD=$(COMPACT_PERIOD) \
	  SYNTH_GATED_INSTANCES='$(GRADE133LP_GATED_INSTANCES)' SYNTH_GATE_BITS=$(GRADE133LP_GATE_BITS) floorplan
	python3 grade133/pin_places.py $(COMPACT)/pin-plan/floorplan/pxc.def compact/pin_places.txt compact-pin-places

# The floorplan check must hold 4.0 to its own targets: with those of 1.3 (54% and 40 um halos) it must refuse
# the placed layout, and with its own it must pass it.
.PHONY: compact-floorplan-bad
compact-floorplan-bad: compact-detail
	set -e
	mkdir -p $(COMPACT_BAD)
	check="python3 checks/floorplan_check.py flow/settings.tcl $(COMPACT)/detail/pxc.def $(addprefix --override ,$(COMPACT_SETTINGS))"
	$$check $(COMPACT_FLOORPLAN_CHECK) > $(COMPACT_BAD)/floorplan_own.log || { cat $(COMPACT_BAD)/floorplan_own.log; exit 1; }
	if $$check > $(COMPACT_BAD)/floorplan.log 2>&1; then
	  echo "floorplan check: passed 4.0 against the targets of 1.3"
	  exit 1
	fi
	grep FAIL $(COMPACT_BAD)/floorplan.log
	grep -q 'FAIL setting pin_halo is 20.0, not 40.0' $(COMPACT_BAD)/floorplan.log
	grep -q 'FAIL utilization .* is not 54% within 2 points' $(COMPACT_BAD)/floorplan.log
	echo "floorplan check: refused 4.0 against the targets of 1.3 and passed it against its own"

# The slice sites of 4.0 are made anew by the slice script from the macros' places on the new outline. Their list
# is committed, and the placement must set every register on the committed site.
COMPACT_SITES := compact/slice_sites.txt
.PHONY: compact-slice-sites compact-slice-sites-check compact-slice-sites-check-bad
compact-slice-sites: compact-place
	{ echo "# slice sites of release 4.1 (register, x and y in um), written by make compact-slice-sites from its placement"
	  cat $(COMPACT)/place/slice_sites.txt; } > $(COMPACT_SITES)

compact_sites_compare = grep -v '^\#' $(1) | cmp -s - $(2)
compact-slice-sites-check: compact-place
	$(call compact_sites_compare,$(COMPACT_SITES),$(COMPACT)/place/slice_sites.txt) \
	  || { echo "slice sites: the placement differs from $(COMPACT_SITES)"; exit 1; }
	echo "slice sites: $$(grep -vc '^#' $(COMPACT_SITES)) registers on the sites of $(COMPACT_SITES)"

# the comparison must refuse a list with one register's site moved by a row
compact-slice-sites-check-bad: compact-place
	set -e
	mkdir -p $(COMPACT_BAD)
	awk '!/^#/ && !moved { $$3 = sprintf("%.3f", $$3 + 3.78); moved = 1 } { print }' $(COMPACT_SITES) > $(COMPACT_BAD)/slice_sites.txt
	if $(call compact_sites_compare,$(COMPACT_BAD)/slice_sites.txt,$(COMPACT)/place/slice_sites.txt); then
	  echo "slice sites: passed a list with a moved site"
	  exit 1
	fi
	echo "slice sites: refused a list with $$(grep -v '^#' $(COMPACT_BAD)/slice_sites.txt | head -n 1 | cut -d' ' -f1) a row away"
