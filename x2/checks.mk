# Own checks and hand-off views of the derivative pxc_x2. The checks of checks/checks.mk run in the derivative's
# own make, with its top module, lanes, RTL and sign-off output, and the clock slew check besides the default ones.
X2_TOP := pxc_x2
X2_BAD := $(X2)/bad
X2_CHECK_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(X2)/design.json)
# Each macro's clock pin must lead the mean of its capture row and its lane's write registers.
X2_CHECK_VARIABLES = SIGNOFF_OUT=$(X2_SIGNOFF_OUT) RESET_X_RTL="$(X2_CHECK_RTL)" CHECK_TOP=$(X2_TOP) CHECK_LANES=2 \
	CLOCK_LEAD_MIN_NS=0 OWN_CHECKS="$(OWN_CHECKS) clock-slew"

.PHONY: x2-own-checks x2-own-checks-placed x2-own-checks-bad x2-floorplan-bad

# every own check on the routed layout
x2-own-checks: x2-final
	$(X2_MAKE) own-checks $(X2_CHECK_VARIABLES)

x2-own-checks-placed: x2-detail
	$(X2_MAKE) own-checks-placed $(X2_CHECK_VARIABLES)

# Every check's bad input, and a clock path limit of 0.05 ns on the routed layout. The slew check's bad input
# takes the placement estimate, so that it runs before sign-off has extracted the layout.
x2-own-checks-bad: x2-detail x2-final
	status=0
	$(X2_MAKE) own-checks-bad $(X2_CHECK_VARIABLES) || status=1
	$(X2_MAKE) clock-slew-bad $(X2_CHECK_VARIABLES) CHECK_DEF=$(X2)/final/pxc.def CLOCK_PARASITICS=estimate || status=1
	exit $$status

# The floorplan check must refuse the placed layout with lane 0's two bank 0 macros exchanged, as if the
# macro select picked the wrong row, and with the register port's reg_we moved to the middle of the north edge.
x2-floorplan-bad: x2-detail
	set -e
	mkdir -p $(X2_BAD)
	sed -e 's/^\(    - \)g_lane\\\[0\\\]\.u_lane\.u_bank0\.u_macro RM_/\1exchanged RM_/' \
	  -e 's/^\(    - \)g_lane\\\[0\\\]\.u_lane\.g_upper\.u_bank0_upper\.u_macro RM_/\1g_lane\\[0\\].u_lane.u_bank0.u_macro RM_/' \
	  -e 's/^\(    - \)exchanged RM_/\1g_lane\\[0\\].u_lane.g_upper.u_bank0_upper.u_macro RM_/' \
	  $(X2)/detail/pxc.def > $(X2_BAD)/exchanged.def
	awk '/^DIEAREA / { middle = int($$7 / 2) } /^    - reg_we / { pin = 1 } \
	  pin && /\+ PLACED \( / { $$4 = middle; pin = 0; moved = 1 } { print } END { exit !moved }' \
	  $(X2)/detail/pxc.def > $(X2_BAD)/register_pin.def
	if [ $$(diff $(X2)/detail/pxc.def $(X2_BAD)/exchanged.def | grep -c '^[<>] .* RM_IHPSG13') -ne 4 ]; then
	  echo "floorplan check: the exchanged macros were not made"
	  exit 1
	fi
	for case in exchanged register_pin; do
	  if python3 checks/floorplan_check.py flow/settings.tcl $(X2_BAD)/$$case.def --override $(X2_SETTINGS) \
	    > $(X2_BAD)/floorplan_$$case.log 2>&1; then
	    echo "floorplan check: passed the $$case case"
	    exit 1
	  fi
	  grep FAIL $(X2_BAD)/floorplan_$$case.log
	done
	grep -q 'FAIL row 0 bank 0 faces south' $(X2_BAD)/floorplan_exchanged.log
	grep -q 'FAIL row 1 bank 0 faces north' $(X2_BAD)/floorplan_exchanged.log
	grep -q 'FAIL pin reg_we at x .* is east of the west end column' $(X2_BAD)/floorplan_register_pin.log
	echo "floorplan check: refused lane 0 with its bank 0 macros exchanged and reg_we east of the west end column"

# Hand-off views of the derivative, made by the view script of 1.0 with the derivative's layout, folder, slice
# sites, register list and settings. The files are named after the top module, as the chip instantiates the
# block and as the LEF macro and the Liberty cell are named. The build's own files keep the name pxc.
X2_VIEWS := $(X2)/views
$(X2)/views.tcl: flow/views.tcl
	mkdir -p $(X2)
	sed -e 's|build/final/|$(X2)/final/|g' -e 's|build/views|$(X2_VIEWS)|g' $< > $@

X2_VIEWS_INPUTS := $(X2)/final/pxc.odb $(X2)/final/pxc.gds $(X2)/final/pxc.v $(X2)/views.tcl \
	$(X2)/place/slice_sites.txt $(X2_SETTINGS) $(X2_SLICE_REGISTERS) \
	$(filter-out $(BUILD)/final/% $(BUILD)/place/% flow/views.tcl flow/slice/registers.txt,$(VIEWS_INPUTS))
$(X2_VIEWS)/inputs.sha256: $(X2_VIEWS_INPUTS)

.PHONY: x2-views x2-views-check x2-views-check-bad x2-views-compare x2-views-compare-bad

x2-views: x2-final
	$(MAKE) --no-print-directory $(X2_VIEWS)/$(X2_TOP).lef

$(X2_VIEWS)/$(X2_TOP).lef &: $(X2_VIEWS)/inputs.sha256
	export FLOW_SETTINGS=$(X2_SETTINGS) FLOW_BUILD=$(X2)
	$(call hand_off_views,$(X2)/final,$(X2_VIEWS),$(X2)/views.tcl,$(X2)/place,$(X2_SLICE_REGISTERS),$(X2_TOP))

# each timing model against the layout, in the derivative's make, which gives the top module
X2_VIEWS_CHECK_VARIABLES = VIEWS_ROOT=$(X2_VIEWS) VIEWS_LAYOUT=$(X2)/final/pxc.odb VIEWS_SETTINGS=$(X2_SETTINGS)

x2-views-check: $(X2)/design.json
	$(X2_MAKE) views-check $(X2_VIEWS_CHECK_VARIABLES)

x2-views-check-bad: $(X2)/design.json
	$(X2_MAKE) views-check-bad $(X2_VIEWS_CHECK_VARIABLES)

# the derivative's views against those of 2.0: pins and supply pins equal, and the outline, pin positions
# and SDC values that differ listed
x2-views-compare: $(GRADE133_VIEWS)/pxc.lef $(X2_VIEWS)/$(X2_TOP).lef
	python3 x2/compare_views.py $(GRADE133_VIEWS) pxc $(X2_VIEWS) $(X2_TOP) $(X2)/views-compare

# The comparison must pass the derivative's views against themselves and refuse a copy with a pin renamed,
# a bus one bit narrower, a pin shape wider or the VSS pin on another layer.
x2-views-compare-bad: $(GRADE133_VIEWS)/pxc.lef $(X2_VIEWS)/$(X2_TOP).lef
	set -e
	bad=$(X2_BAD)/views
	rm -rf $$bad
	mkdir -p $$bad
	python3 x2/compare_views.py $(X2_VIEWS) $(X2_TOP) $(X2_VIEWS) $(X2_TOP) $$bad/same > $$bad/same.log 2>&1 \
	  || { grep FAIL $$bad/same.log | head -n 5; echo "compare views: the derivative's views differ from themselves"; exit 1; }
	if grep '^compare lef: listed\|^compare sdc: .*: listed' $$bad/same.log; then
	  echo "compare views: differences listed against themselves"
	  exit 1
	fi
	cases="renamed narrower wider supply"
	for case in $$cases; do
	  mkdir -p $$bad/$$case
	  cp $(X2_VIEWS)/$(X2_TOP)_*.sdc $(X2_VIEWS)/$(X2_TOP)_*.lib $$bad/$$case/
	done
	sed 's/^\(  \(END\|PIN\)\) reg_we$$/\1 reg_write/' $(X2_VIEWS)/$(X2_TOP).lef > $$bad/renamed/$(X2_TOP).lef
	awk '/^  PIN pix_data\[95\]$$/ { skip = 1 } !skip { print } /^  END pix_data\[95\]$$/ { skip = 0 }' \
	  $(X2_VIEWS)/$(X2_TOP).lef > $$bad/narrower/$(X2_TOP).lef
	awk '/^  PIN res_valid$$/ { pin = 1 } pin && /^ *RECT / { $$4 = $$4 + 0.2; pin = 0 } { print }' \
	  $(X2_VIEWS)/$(X2_TOP).lef > $$bad/wider/$(X2_TOP).lef
	awk '/^  PIN VSS$$/ { pin = 1 } /^  END VSS$$/ { pin = 0 } pin { sub(/LAYER TopMetal1 ;/, "LAYER Metal5 ;") } { print }' \
	  $(X2_VIEWS)/$(X2_TOP).lef > $$bad/supply/$(X2_TOP).lef
	for case in $$cases; do
	  cmp -s $$bad/$$case/$(X2_TOP).lef $(X2_VIEWS)/$(X2_TOP).lef \
	    && { echo "compare views: the $$case case was not made"; exit 1; }
	  python3 x2/compare_views.py $(GRADE133_VIEWS) pxc $$bad/$$case $(X2_TOP) $$bad/$$case/out > $$bad/$$case.log 2>&1 \
	    && { echo "compare views: the $$case case passed"; exit 1; }
	  grep -h 'compare views: FAIL' $$bad/$$case.log | cut -c 1-150
	done
	grep -q 'FAIL lef pin reg_write only in the new' $$bad/renamed.log
	grep -q 'FAIL lef port pix_data: 96 bits \[95:0\] against 95 bits \[94:0\]' $$bad/narrower.log
	grep -q 'FAIL lef pin res_valid shapes' $$bad/wider.log
	grep -q 'FAIL lef supply pin VSS' $$bad/supply.log
	echo "compare views: refused a renamed pin, a narrower bus, a wider pin shape and VSS on another layer"
