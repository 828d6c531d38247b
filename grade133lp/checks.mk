# Own checks, equivalence proofs, hand-off views and their comparison with those of 2.0, for release 2.1. The
# checks of checks/checks.mk run in the release's own make, as for 2.0, with the clock slew at three corners and
# the inferred clock gates held to scan_en in shift.
GRADE133LP_VIEWS := $(GRADE133LP)/views
GRADE133LP_BAD := $(GRADE133LP)/bad
GRADE133LP_SIGNOFF_OUT ?= $(GRADE133LP)/signoff/pxc133lp
# the clock gates that synthesis infers
GRADE133LP_GATES := clockgate*
# The constraints set no clock path slew limit, so the slew check records the slew at every clock pin at slow,
# typical and fast and judges none. Sign-off holds the tree to its bar at typical.
GRADE133LP_CHECK_VARIABLES = SIGNOFF_OUT=$(GRADE133LP_SIGNOFF_OUT) RESET_X_RTL="$(CHANGE4_GRADE_RTL)" \
	OWN_CHECKS="$(OWN_CHECKS) clock-slew" SCAN_GATES='$(GRADE133LP_GATES)'

.PHONY: grade133lp-own-checks grade133lp-own-checks-placed grade133lp-own-checks-bad grade133lp-reach \
	grade133lp-reach-bad grade133lp-synth-equivalence grade133lp-final-equivalence grade133lp-final-equivalence-bad \
	grade133lp-views grade133lp-views-check grade133lp-views-check-bad grade133lp-views-compare \
	grade133lp-views-compare-bad

# every own check on the routed layout, and the spare reach
grade133lp-own-checks: grade133lp-final
	+$(call grade_own_checks,$(GRADE133LP_MAKE),$(GRADE133LP_CHECK_VARIABLES),grade133lp-reach)

grade133lp-own-checks-placed: grade133lp-detail
	$(GRADE133LP_MAKE) own-checks-placed $(GRADE133LP_CHECK_VARIABLES)

# Every check's bad input, a clock path limit of 0.05 ns on the routed layout (from the placement estimate, so that
# it runs before sign-off has extracted it), and the placed netlist with one inferred gate's SCE tied low, which
# the chain trace and the shift simulation must each refuse.
GRADE133LP_BAD_GATE := clockgate$$_1
grade133lp-own-checks-bad: grade133lp-detail grade133lp-final
	status=0
	$(GRADE133LP_MAKE) own-checks-bad $(GRADE133LP_CHECK_VARIABLES) || status=1
	$(GRADE133LP_MAKE) clock-slew-bad $(GRADE133LP_CHECK_VARIABLES) CHECK_DEF=$(GRADE133LP)/final/pxc.def \
	  CLOCK_PARASITICS=estimate || status=1
	bad=$(GRADE133LP_BAD)/checks
	rm -rf $$bad
	mkdir -p $$bad
	$(call tie_scan_enable,sg13g2_slgcp_1,$(GRADE133LP)/place/pxc.v,$$bad/gate_enable_low.v,$(GRADE133LP_BAD_GATE)) \
	  || { echo "own checks: the tied gate enable was not made"; exit 1; }
	for check in trace simulation; do
	  gates='$(GRADE133LP_GATES)'
	  # the simulation runs without the gate trace, to show that it finds the closed gate by itself
	  if [ $$check = simulation ]; then gates=; fi
	  if $(GRADE133LP_MAKE) scan-shift $(GRADE133LP_CHECK_VARIABLES) CHECKS_BUILD=$$bad/$$check SCAN_GATES="$$gates" \
	    SCAN_NETLIST=$$bad/gate_enable_low.v > $$bad/$$check.log 2>&1; then
	    echo 'scan shift: the '$$check' passed $(GRADE133LP_BAD_GATE) with SCE tied low'
	    status=1
	  else
	    grep -m 3 'FAIL' $$bad/$$check.log
	  fi
	done
	if grep -qF 'scan chains: FAIL clock gate $(GRADE133LP_BAD_GATE) takes' $$bad/trace.log \
	  && grep -q '^scan chains: pass' $$bad/simulation.log && grep -q 'scan shift: FAIL' $$bad/simulation.log; then
	  echo 'scan shift: the chain trace and the simulation each refused $(GRADE133LP_BAD_GATE) with SCE tied low'
	else
	  status=1
	fi
	exit $$status

# the spare reach of 2.0 on the release's layout, and its refusal of the layout without one cluster
GRADE133LP_REACH_DEF ?= $(firstword $(wildcard $(GRADE133LP)/final/pxc.def) $(GRADE133LP)/detail/pxc.def)
grade133lp-reach:
	$(MAKE) --no-print-directory grade133-reach GRADE133_REACH_DEF=$(GRADE133LP_REACH_DEF)

grade133lp-reach-bad:
	$(call reach_refusal,$(GRADE133LP_REACH_DEF),$(GRADE133_REACH_BAD_CLUSTER),$(GRADE133_REACH_UM),$(GRADE133LP_BAD))

# The RTL is that of 2.0 with change 4, and every proof takes the release's synthesis as hints, which the clock
# gates need.
grade133lp-synth-equivalence: grade133lp-synth
	$(call netlist_proof,$(GRADE133LP)/synth/pxc.v,$(GRADE133LP)/synth/stages,$(GRADE133LP)/synth-equivalence,$(CHANGE4_GRADE_RTL))

grade133lp-final-equivalence: grade133lp-final
	$(call netlist_proof,$(GRADE133LP)/final/pxc.v,$(GRADE133LP)/synth/stages,$(GRADE133LP)/final-equivalence,$(CHANGE4_GRADE_RTL))

grade133lp-final-equivalence-bad: grade133lp-final $(CHANGE1)/design.json
	$(call netlist_proof_refusal,$(GRADE133LP)/final/pxc.v,$(GRADE133LP)/synth/stages,$(GRADE133LP_BAD)/final-equivalence,grade133lp)

# hand-off views of release 2.1, whose top module stays pxc, so that they replace those of 2.0 file for file
$(eval $(call grade_views,$(GRADE133LP),$(GRADE133LP_SETTINGS)))

grade133lp-views: grade133lp-final
	$(MAKE) --no-print-directory $(GRADE133LP_VIEWS)/pxc.lef

# each timing model against the layout, by the views check of the latest release
GRADE133LP_VIEWS_CHECK_VARIABLES = VIEWS_ROOT=$(GRADE133LP_VIEWS) VIEWS_LAYOUT=$(GRADE133LP)/final/pxc.odb \
	VIEWS_SETTINGS='$(GRADE133LP_SETTINGS)'

grade133lp-views-check: $(CHANGE4)/grade.json
	$(GRADE133LP_MAKE) views-check $(GRADE133LP_VIEWS_CHECK_VARIABLES)

grade133lp-views-check-bad: $(CHANGE4)/grade.json
	$(GRADE133LP_MAKE) views-check-bad $(GRADE133LP_VIEWS_CHECK_VARIABLES)

# the 2.1 views against those of 2.0: LEF pins, outline and supply pins and both SDC files equal, the same Liberty
# arcs, and every arc that moves by more than 2% listed
grade133lp-views-compare: $(GRADE133_VIEWS)/pxc.lef $(GRADE133LP_VIEWS)/pxc.lef
	python3 grade133lp/compare_views.py $(GRADE133_VIEWS) $(GRADE133LP_VIEWS) $(GRADE133LP)/views-compare

# $(call edit_liberty_arc,PATTERN,ACTION,LIBERTY,COPY): a copy of a Liberty view whose first timing group that
# matches the pattern is dropped (drop) or has the first entry of each table 5% larger (slower)
define edit_liberty_arc
awk -v pattern='$(1)' -v action=$(2) '/^ *timing\(\) \{/ && !held { held = 1; depth = 0; group = "" } \
	  held { group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth > 0) next; held = 0; \
	    if (!done && group ~ pattern) { done = 1; if (action == "drop") next; group = slower(group) } \
	    printf "%s", group; next } { print } \
	  function slower(text, lines, count, i, out) { count = split(text, lines, "\n"); out = ""; \
	    for (i = 1; i < count; i++) { if (lines[i] ~ /values\("/ && match(lines[i], /[0-9.]+/)) \
	      lines[i] = substr(lines[i], 1, RSTART - 1) sprintf("%.5f", substr(lines[i], RSTART, RLENGTH) * 1.05) \
	        substr(lines[i], RSTART + RLENGTH); out = out lines[i] "\n" } return out } END { exit !done }' $(3) > $(4)
endef

# The comparison must pass the 2.1 views against themselves with no arc listed, pass and list a copy with one
# arc 5% slower, and refuse a copy with a pin shape moved, a changed SDC line or a missing arc.
grade133lp-views-compare-bad: $(GRADE133LP_VIEWS)/pxc.lef
	$(call views_against_themselves,grade133lp/compare_views.py,$(GRADE133LP_VIEWS),$(GRADE133LP_BAD)/views,2.1)
	grep -q '^compare liberty: slow: 0 of [0-9]* arcs moved by more than 2%' $$bad/same.log
	cases="slower pin line arc"
	for case in $$cases; do
	  mkdir -p $$bad/$$case
	  cp $(GRADE133LP_VIEWS)/pxc.lef $(GRADE133LP_VIEWS)/pxc_*.sdc $(GRADE133LP_VIEWS)/pxc_*.lib $$bad/$$case/
	done
	$(call edit_liberty_arc,cell_rise,slower,$(GRADE133LP_VIEWS)/pxc_slow.lib,$$bad/slower/pxc_slow.lib)
	awk '/^ *RECT / && !moved { $$2 = $$2 + 0.48; $$4 = $$4 + 0.48; moved = 1 } { print }' \
	  $(GRADE133LP_VIEWS)/pxc.lef > $$bad/pin/pxc.lef
	sed -i '0,/^set_clock_uncertainty -setup 0.2500 clk_core/s//set_clock_uncertainty -setup 0.3000 clk_core/' \
	  $$bad/line/pxc_shift.sdc
	$(call edit_liberty_arc,timing_type : setup_rising;,drop,$(GRADE133LP_VIEWS)/pxc_fast.lib,$$bad/arc/pxc_fast.lib)
	for case in $$cases; do
	  if cmp -s $$bad/$$case/pxc.lef $(GRADE133LP_VIEWS)/pxc.lef && cmp -s $$bad/$$case/pxc_shift.sdc $(GRADE133LP_VIEWS)/pxc_shift.sdc \
	    && cmp -s $$bad/$$case/pxc_slow.lib $(GRADE133LP_VIEWS)/pxc_slow.lib && cmp -s $$bad/$$case/pxc_fast.lib $(GRADE133LP_VIEWS)/pxc_fast.lib; then
	    echo "compare views: the $$case case was not made"
	    exit 1
	  fi
	  status=0
	  python3 grade133lp/compare_views.py $(GRADE133LP_VIEWS) $$bad/$$case $$bad/$$case/out > $$bad/$$case.log 2>&1 || status=1
	  if [ $$case = slower ]; then
	    [ $$status -eq 0 ] || { grep FAIL $$bad/slower.log; echo "compare views: the slower arc failed"; exit 1; }
	    grep '^compare liberty: moved' $$bad/slower.log
	  elif [ $$status -eq 0 ]; then
	    echo "compare views: the $$case case passed"
	    exit 1
	  else
	    grep -h -m 1 'compare views: FAIL' $$bad/$$case.log
	  fi
	done
	grep -q '^compare liberty: slow: 1 of [0-9]* arcs moved by more than 2%' $$bad/slower.log
	grep -q '^compare liberty: moved .* slow .* +5.0%$$' $$bad/slower.log
	grep -q 'FAIL lef pin .* differs' $$bad/pin.log
	grep -q 'FAIL sdc shift: a change that the period does not explain' $$bad/line.log
	grep -q 'FAIL liberty fast: arc .* only in the old view' $$bad/arc.log
	echo "compare views: listed an arc 5% slower, and refused a moved pin, a changed SDC line and a missing arc"

# The abstract of 2.1 gives clk_reg's gate area at Metal4 and at Metal5. The pin antenna step must refuse a
# copy whose Metal5 entry falls short of the cells' area, and one whose Metal4 entry exceeds it.
.PHONY: grade133lp-pin-antenna-bad
grade133lp-pin-antenna-bad: $(GRADE133LP_VIEWS)/pxc.lef
	set -e
	bad=$(GRADE133LP)/bad/antenna
	rm -rf $$bad
	mkdir -p $$bad
	abstract=$(GRADE133LP_VIEWS)/work/pxc_abstract.lef
	awk '/^ *PIN clk_reg$$/ { pin = 1 } /^ *END clk_reg$$/ { pin = 0 } pin && /ANTENNAGATEAREA .* LAYER Metal5/ { $$2 = "2.500000" } { print }' $$abstract > $$bad/short.lef
	awk '/^ *PIN clk_reg$$/ { pin = 1 } /^ *END clk_reg$$/ { pin = 0 } pin && /ANTENNAGATEAREA .* LAYER Metal4/ { $$2 = "3.000000" } { print }' $$abstract > $$bad/over.lef
	for case in short over; do
	  if cmp -s $$bad/$$case.lef $$abstract; then echo "pin antenna: the $$case case was not made"; exit 1; fi
	  if FLOW_SETTINGS='$(GRADE133LP_SETTINGS)' ANTENNA_DESIGN=$(GRADE133LP)/final/pxc.odb ANTENNA_LEF_IN=$$bad/$$case.lef \
	    ANTENNA_LEF_OUT=$$bad/$$case.out.lef ANTENNA_REPORT=$$bad/$$case.txt $(LAYOUT) flow/pin_antenna.tcl > $$bad/$$case.log 2>&1; then
	    echo "pin antenna: passed the $$case case"
	    exit 1
	  fi
	  grep '^pin antenna: clk_reg:' $$bad/$$case.log
	done
	echo "pin antenna: refused clk_reg's Metal5 area short of the cells' and its Metal4 area over them"
