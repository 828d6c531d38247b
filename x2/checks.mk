# Own checks of the derivative pxc_x2. The checks of checks/checks.mk run in the derivative's own make, with
# its top module, lanes, RTL and sign-off output, and the clock slew check besides the default ones.
X2_SIGNOFF_OUT := $(X2)/signoff/pxc_x2
X2_BAD := $(X2)/bad
X2_CHECK_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(X2)/design.json)
# Each macro's clock pin must lead the mean of its capture row and its lane's write registers.
X2_CHECK_VARIABLES = SIGNOFF_OUT=$(X2_SIGNOFF_OUT) RESET_X_RTL="$(X2_CHECK_RTL)" CHECK_TOP=pxc_x2 CHECK_LANES=2 \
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
