# Own checks, equivalence proofs, hand-off views and their comparison with those of 1.3, for release 2.0.
# The checks of checks/checks.mk run in the grade's own make, which points them at its build folder.
GRADE133_VIEWS := $(GRADE133)/views
GRADE133_BAD := $(GRADE133)/bad
GRADE133_CHECK_VARIABLES = SIGNOFF_OUT=$(GRADE133)/signoff/pxc133 RESET_X_RTL="$(GRADE133_RTL)"

.PHONY: grade133-own-checks grade133-own-checks-placed grade133-own-checks-bad grade133-floorplan-bad \
	grade133-final-equivalence grade133-final-equivalence-bad grade133-rtl-equivalence grade133-rtl-equivalence-bad \
	views grade133-views-compare grade133-views-compare-bad

# $(call grade_own_checks,MAKE,VARIABLES,REACH): every own check in a release's make, and its spare reach target
define grade_own_checks
status=0
$(1) own-checks $(2) || status=1
$(MAKE) --no-print-directory $(3) || { echo "own checks: reach FAILS"; status=1; }
exit $$status
endef

# every own check on the routed layout, and the spare reach
grade133-own-checks: grade133-final
	+$(call grade_own_checks,$(GRADE133_MAKE),$(GRADE133_CHECK_VARIABLES),grade133-reach)

grade133-own-checks-placed: grade133-detail
	$(GRADE133_MAKE) own-checks-placed $(GRADE133_CHECK_VARIABLES)

grade133-own-checks-bad: grade133-detail
	$(GRADE133_MAKE) own-checks-bad $(GRADE133_CHECK_VARIABLES)

# the floorplan check must read the grade's settings after the flow's
grade133-floorplan-bad: grade133-detail
	set -e
	mkdir -p $(GRADE133_BAD)
	sed 's/^set utilization .*/set utilization 0.60/' grade133/settings.tcl > $(GRADE133_BAD)/settings.tcl
	grep -q '^set utilization 0.60' $(GRADE133_BAD)/settings.tcl || echo 'set utilization 0.60' >> $(GRADE133_BAD)/settings.tcl
	if python3 checks/floorplan_check.py flow/settings.tcl $(GRADE133)/detail/pxc.def \
	  --override $(GRADE133_BAD)/settings.tcl > $(GRADE133_BAD)/floorplan.log 2>&1; then
	  echo "floorplan check: passed settings with utilization 0.60"
	  exit 1
	fi
	grep FAIL $(GRADE133_BAD)/floorplan.log
	grep -q 'FAIL setting utilization is 0.60' $(GRADE133_BAD)/floorplan.log
	echo "floorplan check: refused the grade's settings with utilization 0.60"

# $(call netlist_proof,NETLIST,STAGES,FOLDER,RTL): a netlist against an RTL with a synthesis as hints, logged
# beside the proof's folder
define netlist_proof
set -e
$(EQUIVALENCE) $(1) $(2) $(3) $(4) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
tail -n 1 $(3).log
endef

# $(call netlist_proof_refusal,NETLIST,STAGES,FOLDER,RELEASE): the same proof must refuse the netlist against the RTL
# of release 1.1
define netlist_proof_refusal
mkdir -p $(patsubst %/,%,$(dir $(3)))
if $(EQUIVALENCE) $(1) $(2) $(3) $(CHANGE1_RTL) > $(3).log 2>&1; then
  echo "$(4): the routed netlist passed against the 1.1 RTL"
  exit 1
fi
tail -n 1 $(3).log
grep -q '^equivalence: the netlist differs from the RTL' $(3).log
endef

# the routed netlist against the grade's RTL, with the grade's synthesis as hints
grade133-final-equivalence: grade133-final
	$(call netlist_proof,$(GRADE133)/final/pxc.v,$(GRADE133)/synth/stages,$(GRADE133)/final-equivalence,$(GRADE133_RTL))

# the same proof must refuse the routed netlist against the RTL of release 1.1
grade133-final-equivalence-bad: grade133-final $(CHANGE1)/design.json
	$(call netlist_proof_refusal,$(GRADE133)/final/pxc.v,$(GRADE133)/synth/stages,$(GRADE133_BAD)/final-equivalence,grade133)

# The grade's RTL may differ from 1.3's only for timing, so the grade's synthesis must equal both.
grade133-rtl-equivalence: grade133-synth $(CHANGE3)/design.json
	set -e
	$(RTL_EQUIVALENCE) $(GRADE133)/rtl-equivalence $(GRADE133)/synth/pxc.v $(GRADE133)/synth/stages \
	  "$(GRADE133_RTL)" "$(CHANGE3_RTL)" > $(GRADE133)/rtl-equivalence.log 2>&1 \
	  || { tail -5 $(GRADE133)/rtl-equivalence.log; exit 1; }
	tail -n 1 $(GRADE133)/rtl-equivalence.log

# and must refuse the RTL of release 1.1, which lacks PEDESTAL_HOLD
grade133-rtl-equivalence-bad: grade133-synth $(CHANGE1)/design.json
	mkdir -p $(GRADE133_BAD)
	if $(RTL_EQUIVALENCE) $(GRADE133_BAD)/rtl-equivalence $(GRADE133)/synth/pxc.v $(GRADE133)/synth/stages \
	  "$(GRADE133_RTL)" "$(CHANGE1_RTL)" > $(GRADE133_BAD)/rtl-equivalence.log 2>&1; then
	  echo "grade133: the 1.1 RTL passed as equal to the grade's"
	  exit 1
	fi
	tail -n 2 $(GRADE133_BAD)/rtl-equivalence.log
	grep -q '^rtl equivalence: the netlist differs from the second RTL' $(GRADE133_BAD)/rtl-equivalence.log

# $(call grade_views,FOLDER,SETTINGS): rules for the hand-off views of a release that the flow lays out in FOLDER
# with the settings files SETTINGS, made by the view script of 1.0 with the release's layout, folder, slice sites and
# settings and the grade's register list. The settings give core_period, so every session of the script needs them.
define grade_views
$(1)/views.tcl: flow/views.tcl
	mkdir -p $(1)
	sed -e 's|build/final/|$(1)/final/|g' -e 's|build/views|$(1)/views|g' $$< > $$@

$(1)/views/inputs.sha256: $(1)/final/pxc.odb $(1)/final/pxc.gds $(1)/final/pxc.v \
	$(1)/views.tcl $(1)/place/slice_sites.txt $(2) grade133/slice/registers.txt \
	$(filter-out $(BUILD)/final/% $(BUILD)/place/% flow/views.tcl flow/slice/registers.txt,$(VIEWS_INPUTS))

$(1)/views/pxc.lef &: $(1)/views/inputs.sha256
	export FLOW_SETTINGS='$(2)' FLOW_BUILD=$(1)
	$$(call hand_off_views,$(1)/final,$(1)/views,$(1)/views.tcl,$(1)/place,grade133/slice/registers.txt)
endef

# hand-off views of release 2.0
$(eval $(call grade_views,$(GRADE133),grade133/settings.tcl))

views: grade133-final
	$(MAKE) --no-print-directory $(GRADE133_VIEWS)/pxc.lef

# the 2.0 views against those of 1.3: outline, pins and supply pins equal, the SDC changed by the period
# alone, and every Liberty arc listed with its change
grade133-views-compare: $(CHANGE3_VIEWS)/pxc.lef $(GRADE133_VIEWS)/pxc.lef
	python3 grade133/compare_views.py $(CHANGE3_VIEWS) $(GRADE133_VIEWS) $(GRADE133)/views-compare

# $(call views_against_themselves,SCRIPT,VIEWS,FOLDER,RELEASE): a comparison of views must pass them against
# themselves, in a bad folder made anew
define views_against_themselves
set -e
bad=$(3)
rm -rf $$bad
mkdir -p $$bad
python3 $(1) $(2) $(2) $$bad/same > $$bad/same.log 2>&1 \
  || { grep FAIL $$bad/same.log | head -n 5; echo "compare views: the $(4) views differ from themselves"; exit 1; }
endef

# The comparison must pass the 2.0 views against themselves and refuse a copy with a pin shape moved, a setup
# uncertainty changed or an arc on another clock, and the scan port budget of 1.3 kept at the 2.0 period.
grade133-views-compare-bad: $(CHANGE3_VIEWS)/pxc.lef $(GRADE133_VIEWS)/pxc.lef
	$(call views_against_themselves,grade133/compare_views.py,$(GRADE133_VIEWS),$(GRADE133_BAD)/views,2.0)
	for case in pin uncertainty arc budget; do
	  mkdir -p $$bad/$$case
	  cp $(GRADE133_VIEWS)/pxc.lef $(GRADE133_VIEWS)/pxc_*.sdc $(GRADE133_VIEWS)/pxc_*.lib $$bad/$$case/
	done
	awk '/^ *RECT / && !moved { $$2 = $$2 + 0.48; $$4 = $$4 + 0.48; moved = 1 } { print }' \
	  $(GRADE133_VIEWS)/pxc.lef > $$bad/pin/pxc.lef
	sed -i '0,/^set_clock_uncertainty -setup 0.2500 clk_core/s//set_clock_uncertainty -setup 0.3000 clk_core/' \
	  $$bad/uncertainty/pxc_func.sdc
	sed -i '0,/related_pin : "clk_reg";/s//related_pin : "clk_core";/' $$bad/arc/pxc_slow.lib
	sed -i 's/^\(set_input_delay\) 3.0000 \(.* -max .*scan_in\)/\1 3.3332 \2/' $$bad/budget/pxc_func.sdc
	for case in pin uncertainty arc budget; do
	  if cmp -s $$bad/$$case/pxc.lef $(GRADE133_VIEWS)/pxc.lef && cmp -s $$bad/$$case/pxc_func.sdc $(GRADE133_VIEWS)/pxc_func.sdc \
	    && cmp -s $$bad/$$case/pxc_slow.lib $(GRADE133_VIEWS)/pxc_slow.lib; then
	    echo "compare views: the $$case case was not made"
	    exit 1
	  fi
	  old=$(GRADE133_VIEWS)
	  if [ $$case = budget ]; then old=$(CHANGE3_VIEWS); fi
	  if python3 grade133/compare_views.py $$old $$bad/$$case $$bad/$$case/out > $$bad/$$case.log 2>&1; then
	    echo "compare views: the $$case case passed"
	    exit 1
	  fi
	done
	grep -q 'FAIL lef pin .* differs' $$bad/pin.log
	grep -q 'FAIL sdc func: a change that the period does not explain' $$bad/uncertainty.log
	grep -q 'FAIL liberty slow: arc .* only in the' $$bad/arc.log
	grep -A 2 'FAIL sdc func: a scan budget constraint that does not follow' $$bad/budget.log | grep -q '^  new: set_input_delay 3.3332 .*scan_in'
	grep -h 'compare views: FAIL [ls]' $$bad/pin.log $$bad/uncertainty.log $$bad/arc.log | head -n 4
	grep -h -m 1 'FAIL sdc func' $$bad/budget.log
	echo "compare views: refused a moved pin, a changed uncertainty, an arc on another clock and the 1.3 scan budget at 7.5 ns"
