# the simulator's command lines come from tools/checks.mk
CHECKS_BUILD := $(BUILD)/checks
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_TIMER := openroad -no_init -threads 3 -exit
CHECK_PYTHON := $(PYTHON_EXE)
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_CELL_MODELS := \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# the final layout and the sign-off run's own output
CHECK_DEF ?= $(BUILD)/final/pxc.def
CHECK_GDS ?= $(BUILD)/final/pxc.gds
SCAN_NETLIST ?= $(BUILD)/final/pxc.v
SCAN_LOG ?= $(BUILD)/place/place.log
SIGNOFF_OUT ?= $(BUILD)/signoff/pxc
RESET_X_RTL ?= $(RTL)
# the spares that a fix in metal uses, as its plan step lists them (none before release 1.3)
USED_SPARES ?=
# the design's top module and lanes, for a derivative (the floorplan check finds the lanes when none is given)
CHECK_TOP ?= pxc
CHECK_LANES ?=

# targets of the specification
CLOCK_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_INSERTION_NS := 2.7
CLOCK_SKEW_NS := 0.6
CLOCK_PARASITICS ?=
CLOCK_SDC ?= constraints/pxc_func.sdc
# a lower bound on each macro's clock lead over its registers, empty for none
CLOCK_LEAD_MIN_NS ?=
# the constraints of each mode, which the clock slew check reads for its limits
CLOCK_SLEW_MODES ?= func:constraints/pxc_func.sdc shift:constraints/pxc_shift.sdc
SCAN_CHAINS := 8
# clock gates, by instance pattern, that shift must open through scan_en with their flops in the chains
SCAN_GATES ?=

OWN_CHECKS := clock-tree reset-clear electromigration top-metal2 utilization slice slice-names scan-shift reset-x
PLACED_CHECKS := utilization slice slice-names scan-shift reset-x

.PHONY: own-checks own-checks-placed own-checks-bad clock-slew clock-slew-bad reset-clear-bad $(OWN_CHECKS)

# a missing input fails its check
define need
for file in $(1); do test -s $$file || { echo "own checks: no $$file"; exit 1; }; done
endef

# The benches instantiate pxc. For another top module each runs from a copy in the checks folder whose
# dut is that module. The copy's function is delimited by braces, since its sed pattern holds an open
# parenthesis.
check_bench = $(if $(filter pxc,$(CHECK_TOP)),$(1),$(CHECKS_BUILD)/$(CHECK_TOP)_$(notdir $(1)))
copy_bench = ${if ${filter pxc,$(CHECK_TOP)},,sed 's/^  pxc dut ($$/  $(CHECK_TOP) dut (/' $(1) > $(call check_bench,$(1)) \
	&& grep -q '^  $(CHECK_TOP) dut ($$' $(call check_bench,$(1)) || { echo "own checks: no dut in $(1)"; exit 1; }}

# every check on the final layout, each run even when one before it fails
own-checks:
	status=0
	for check in $(OWN_CHECKS); do
	  $(CHECK_MAKE) $$check || { echo "own checks: $$check FAILS"; status=1; }
	done
	exit $$status

# the checks that mean something on the placed design
own-checks-placed:
	status=0
	for check in $(PLACED_CHECKS); do
	  $(CHECK_MAKE) $$check CHECK_DEF=$(BUILD)/detail/pxc.def SCAN_NETLIST=$(BUILD)/place/pxc.v \
	    || { echo "own checks: $$check FAILS"; status=1; }
	done
	exit $$status

# insertion and skew of clk_core at every corner, from sign-off's parasitics unless CLOCK_PARASITICS
# names a SPEF or "estimate"
clock-tree:
	$(call need,$(CHECK_DEF) $(USED_SPARES))
	mkdir -p $(CHECKS_BUILD)
	status=0
	for corner in $(CLOCK_CORNERS); do
	  parasitics=$(or $(CLOCK_PARASITICS),$(SIGNOFF_OUT)/parasitics/$$corner.spef)
	  log=$(CHECKS_BUILD)/clock_tree_$$corner.log
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(CHECK_DEF) CLOCK_PARASITICS=$$parasitics CLOCK_SDC=$(CLOCK_SDC) \
	    CLOCK_INSERTION_NS=$(CLOCK_INSERTION_NS) CLOCK_SKEW_NS=$(CLOCK_SKEW_NS) CLOCK_USED_SPARES=$(USED_SPARES) \
	    $(if $(CLOCK_LEAD_MIN_NS),CLOCK_LEAD_MIN_NS=$(CLOCK_LEAD_MIN_NS) )$(CHECK_TIMER) checks/clock_tree.tcl > $$log 2>&1 || status=1
	  grep '^clock tree:' $$log || tail -n 5 $$log
	  grep -qx "clock tree: $$corner pass" $$log || status=1
	done
	exit $$status

# The slew at every clock tree pin, at every corner and in every mode, against the clock path limits
# that the mode's constraints set. A mode without one has its slews reported and nothing judged. Every
# pin's slew is recorded beside the log.
clock-slew:
	$(call need,$(CHECK_DEF) $(foreach mode,$(CLOCK_SLEW_MODES),$(lastword $(subst :, ,$(mode)))))
	mkdir -p $(CHECKS_BUILD)
	status=0
	for corner in $(CLOCK_CORNERS); do
	  parasitics=$(or $(CLOCK_PARASITICS),$(SIGNOFF_OUT)/parasitics/$$corner.spef)
	  for mode in $(CLOCK_SLEW_MODES); do
	    log=$(CHECKS_BUILD)/clock_slew_$${corner}_$${mode%%:*}.log
	    SLEW_CORNER=$$corner SLEW_MODE=$${mode%%:*} SLEW_SDC=$${mode#*:} SLEW_DEF=$(CHECK_DEF) SLEW_PARASITICS=$$parasitics \
	      SLEW_RECORD=$${log%.log}.txt \
	      $(CHECK_TIMER) checks/clock_slew.tcl > $$log 2>&1 || status=1
	    grep '^clock slew:' $$log || tail -n 5 $$log
	    grep -qx "clock slew: $$corner $${mode%%:*} pass" $$log || status=1
	  done
	done
	exit $$status

# Each mode's constraints with a clock path limit of 0.05 ns added must be refused at the slow corner.
clock-slew-bad:
	$(call need,$(CHECK_DEF))
	bad=$(CHECKS_BUILD)/bad/slew
	rm -rf $$bad
	mkdir -p $$bad
	modes=""
	for mode in $(CLOCK_SLEW_MODES); do
	  { cat $${mode#*:}; echo 'set_max_transition 0.05 -clock_path [all_clocks]'; } > $$bad/$${mode%%:*}.sdc
	  modes="$$modes $${mode%%:*}:$$bad/$${mode%%:*}.sdc"
	done
	if $(CHECK_MAKE) clock-slew CHECKS_BUILD=$$bad CLOCK_CORNERS=slow_1p08V_125C CLOCK_SLEW_MODES="$$modes" \
	  > $$bad/slew.log 2>&1; then
	  echo "clock slew: passed a clock path limit of 0.05 ns"
	  exit 1
	fi
	grep '^clock slew: FAIL' $$bad/slew.log
	test $$(grep -c '^clock slew: FAIL slow_1p08V_125C .* over their limit$$' $$bad/slew.log) -eq $(words $(CLOCK_SLEW_MODES))
	echo "clock slew: refused a clock path limit of 0.05 ns in every mode"

# The core reset's clear, timed with the registers' clear arcs from the synchronizer to every macro input, every
# clock gate enable and every stream output, for the edge after the reset takes effect (setup) and for the edge
# itself (hold), at the slow and the fast corner, from sign-off's parasitics. Each endpoint's slack is recorded
# beside the log.
CLEAR_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
CLEAR_SDC ?= constraints/pxc_func.sdc

reset-clear:
	$(call need,$(CHECK_DEF) $(CLEAR_SDC))
	mkdir -p $(CHECKS_BUILD)
	status=0
	for corner in $(CLEAR_CORNERS); do
	  log=$(CHECKS_BUILD)/reset_clear_$$corner.log
	  CLEAR_CORNER=$$corner CLEAR_DEF=$(CHECK_DEF) CLEAR_PARASITICS=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    CLEAR_SDC=$(CLEAR_SDC) CLEAR_RECORD=$${log%.log}.tsv $(CHECK_TIMER) checks/reset_clear.tcl > $$log 2>&1 || status=1
	  grep '^reset clear:' $$log || tail -n 5 $$log
	  grep -qx "reset clear: $$corner pass" $$log || status=1
	done
	exit $$status

# With clk_core at 2 ns the clear must miss the next edge somewhere and the step must fail on it.
reset-clear-bad:
	$(call need,$(CHECK_DEF) $(CLEAR_SDC))
	bad=$(CHECKS_BUILD)/bad/clear
	rm -rf $$bad
	mkdir -p $$bad
	{ cat $(CLEAR_SDC); echo 'create_clock -name clk_core -period 2.0 [get_ports clk_core]'; } > $$bad/func.sdc
	if $(CHECK_MAKE) reset-clear CHECKS_BUILD=$$bad CLEAR_CORNERS=slow_1p08V_125C CLEAR_SDC=$$bad/func.sdc \
	  > $$bad/clear.log 2>&1; then
	  echo "reset clear: passed with clk_core at 2 ns"
	  exit 1
	fi
	grep '^reset clear: FAIL slow_1p08V_125C [0-9]* endpoints with negative slack$$' $$bad/clear.log
	echo "reset clear: refused clk_core at 2 ns"

# DC current density of the supply grid from sign-off's grid solution
electromigration:
	set -e
	$(call need,$(CHECK_DEF) $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv)
	python3 checks/electromigration.py $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(CHECK_DEF) \
	  $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv \
	  --macro-lef $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  --cell-lef $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

top-metal2:
	set -e
	$(call need,$(CHECK_GDS))
	$(CHECK_PYTHON) checks/no_top_metal2.py $(CHECK_GDS) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# utilization and aspect are judged by the floorplan check, with the rest of the floorplan
utilization:
	set -e
	$(call need,$(CHECK_DEF) $(SCAN_LOG) $(USED_SPARES))
	python3 checks/floorplan_check.py flow/settings.tcl $(CHECK_DEF) --scan-log $(SCAN_LOG) --used-spares "$(USED_SPARES)" \
	  $(addprefix --override ,$(FLOW_SETTINGS))$(if $(CHECK_LANES), --lanes $(CHECK_LANES)) $(FLOORPLAN_CHECK_FLAGS)

slice:
	set -e
	$(call need,$(BUILD)/place/slice_sites.txt $(CHECK_DEF))
	python3 checks/slice_check.py $(BUILD)/place/slice_sites.txt $(CHECK_DEF) $(SLICE_TOLERANCE)

# every listed slice register found by name in the synthesized netlist and in the checked layout
SLICE_DESIGNS ?= $(BUILD)/synth/pxc.v $(SCAN_NETLIST) $(CHECK_DEF)
slice-names:
	$(call need,$(SLICE_REGISTERS) $(SLICE_DESIGNS))
	status=0
	for design in $(SLICE_DESIGNS); do
	  python3 checks/slice_names.py $(SLICE_REGISTERS) $$design || status=1
	done
	exit $$status

# a known pattern through every chain, at the shift period, with the chains traced in the netlist and
# their lengths held to those that stitching printed, each used spare flop added to its chain
scan-shift:
	set -e
	$(call need,$(SCAN_NETLIST) $(SCAN_LOG) $(USED_SPARES))
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/scan_lengths.txt
	python3 checks/scan_chains.py $(SCAN_NETLIST) $(SCAN_LOG) --chains $(SCAN_CHAINS) --used-spares "$(USED_SPARES)" \
	  $(if $(SCAN_GATES),--gates '$(SCAN_GATES)' )--plusargs $(CHECKS_BUILD)/scan_lengths.txt
	$(call copy_bench,tests/scan/scan_shift_tb.sv)
	$(call NETLIST_SIM,scan_shift_tb,1) $(CHECK_CELL_MODELS) $(SCAN_NETLIST) $(call check_bench,tests/scan/scan_shift_tb.sv) \
	  $$(cat $(CHECKS_BUILD)/scan_lengths.txt) \
	  > $(CHECKS_BUILD)/scan_shift.log 2>&1 || { grep '^scan shift' $(CHECKS_BUILD)/scan_shift.log; tail -n 5 $(CHECKS_BUILD)/scan_shift.log; exit 1; }
	grep '^scan shift' $(CHECKS_BUILD)/scan_shift.log
	grep -q '^scan shift: pass' $(CHECKS_BUILD)/scan_shift.log

# no control output unknown after both resets of the shortest length
reset-x:
	set -e
	mkdir -p $(CHECKS_BUILD)
	$(call copy_bench,tests/reset_x/reset_x_tb.sv)
	$(call FOUR_STATE_SIM,reset_x_tb,1) $(CHECK_CELL_MODELS) $(RESET_X_RTL) $(call check_bench,tests/reset_x/reset_x_tb.sv) \
	  > $(CHECKS_BUILD)/reset_x.log 2>&1 || { grep '^reset x' $(CHECKS_BUILD)/reset_x.log; tail -n 5 $(CHECKS_BUILD)/reset_x.log; exit 1; }
	grep '^reset x' $(CHECKS_BUILD)/reset_x.log
	grep -q '^reset x: pass' $(CHECKS_BUILD)/reset_x.log

# $(call tie_scan_enable,CELL,NETLIST,COPY[,INSTANCE]): a copy of a netlist with the SCE pin of the first cell of
# that type, or of the instance named, tied low
SCAN_FLOP_CELL := sg13g2_sdfrbp_1
define tie_scan_enable
awk -v cell=$(1) -v name='$(4)' '$$1 == cell && (name == "" || $$2 == name || $$2 == "\\" name) { found = 1 } \
	  found && !tied && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'\''b0)"); tied = 1 } /\);$$/ { found = 0 } { print } \
	  END { exit !tied }' $(2) > $(3)
endef

# each check given an input that it must refuse: the placed design without a tree or without clock
# parasitics, a grid over its current limits, a TopMetal2 strap, a die grown by a tenth, a slice
# register renamed, a chain one flop short, a chain flop with its scan enable tied low and a register
# left without reset
own-checks-bad:
	$(call need,$(BUILD)/detail/pxc.def $(BUILD)/place/pxc.v $(BUILD)/synth/pxc.v $(SCAN_LOG))
	bad=$(CHECKS_BUILD)/bad
	rm -rf $$bad
	mkdir -p $$bad/rtl
	status=0
	refuse() {
	  name=$$1
	  shift
	  if "$$@" > $$bad/$$name.log 2>&1; then
	    echo "own checks: $$name passed a bad input"
	    status=1
	  else
	    echo "own checks: $$name refused its bad input: $$(grep -i 'fail' $$bad/$$name.log | tail -n 1)"
	  fi
	}
	refuse clock-tree $(CHECK_MAKE) clock-tree CHECKS_BUILD=$$bad CHECK_DEF=$(BUILD)/detail/pxc.def \
	  CLOCK_PARASITICS=estimate CLOCK_CORNERS=slow_1p08V_125C
	refuse clock-tree-parasitics $(CHECK_MAKE) clock-tree CHECKS_BUILD=$$bad CHECK_DEF=$(BUILD)/detail/pxc.def \
	  CLOCK_PARASITICS=tests/cases/clock_tree/no_clock_nets.spef CLOCK_CORNERS=fast_1p32V_m40C
	cases=tests/cases/electromigration
	for current in over_metal1 over_via1 off_grid short_line; do
	  refuse electromigration-$$current python3 checks/electromigration.py \
	    $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $$cases/grid.def $$cases/$$current.csv
	done
	$(CHECK_PYTHON) tests/top_metal2/make_gds.py $$bad || status=1
	refuse top-metal2 $(CHECK_MAKE) top-metal2 CHECKS_BUILD=$$bad CHECK_GDS=$$bad/strapped.gds
	awk '/^DIEAREA \( 0 0 \)/ && !width { width = int($$7 * 11 / 10); print "DIEAREA ( 0 0 ) ( " width " " $$8 " ) ;"; next } \
	  /^ROW / && width && !row { print "ROW ROW_wide " $$3 " " (width - $$4) " " $$5 " " $$6 " DO 1 BY 1 STEP " $$12 " 0 ;"; row = 1 } \
	  { print } END { exit !row }' $(BUILD)/detail/pxc.def > $$bad/wide.def || { echo "own checks: the wide die was not made"; status=1; }
	refuse utilization $(CHECK_MAKE) utilization CHECKS_BUILD=$$bad CHECK_DEF=$$bad/wide.def
	sed 's/^\(\s*sg13g2_\w* \\g_lane\[1\]\.u_lane\.u_combiner\.stage7_gain\)\(\[6\]\$$_\)/\1_reg\2/' \
	  $(BUILD)/synth/pxc.v > $$bad/renamed.v || status=1
	if cmp -s $(BUILD)/synth/pxc.v $$bad/renamed.v; then
	  echo "own checks: the renamed slice register was not made"
	  status=1
	else
	  refuse slice-names $(CHECK_MAKE) slice-names SLICE_DESIGNS=$$bad/renamed.v
	fi
	lengths=$$(grep -m1 '^scan: .* chains of' $(SCAN_LOG) | sed 's/.* chains of //; s/ flops.*//')
	echo "$$lengths" | awk -F', ' '{ $$4 = $$4 - 1; printf "scan: %d chains of %s flops\n", NF, $$0 }' OFS=', ' > $$bad/place.log
	refuse scan-shift $(CHECK_MAKE) scan-shift CHECKS_BUILD=$$bad SCAN_LOG=$$bad/place.log SCAN_NETLIST=$(BUILD)/place/pxc.v
	if ! $(call tie_scan_enable,$(SCAN_FLOP_CELL),$(BUILD)/place/pxc.v,$$bad/scan_enable_low.v); then
	  echo "own checks: the tied scan enable was not made"
	  status=1
	else
	  refuse scan-shift-enable $(CHECK_MAKE) scan-shift CHECKS_BUILD=$$bad SCAN_NETLIST=$$bad/scan_enable_low.v
	fi
	cp $(RESET_X_RTL) $$bad/rtl/
	sed -i "/entry_beat <= '0;/d" $$bad/rtl/pxc_output.sv
	if cmp -s $(filter %pxc_output.sv,$(RESET_X_RTL)) $$bad/rtl/pxc_output.sv; then
	  echo "own checks: the unreset register was not made"
	  status=1
	else
	  refuse reset-x $(CHECK_MAKE) reset-x CHECKS_BUILD=$$bad RESET_X_RTL="$(addprefix $$bad/rtl/,$(notdir $(RESET_X_RTL)))"
	fi
	exit $$status

# the Liberty views of the latest release against its final layout: each corner's model in a bare
# top, then the block on its layout with the kit's Liberty and that corner's SPEF, each in a session
# of its own
VIEWS_CHECK_CORNERS := slow fast
VIEWS_CHECK_OUT ?= $(CHECKS_BUILD)/views
VIEWS_ROOT ?= $(BUILD)/grade133/views
VIEWS_LAYOUT ?= $(BUILD)/grade133/final/pxc.odb
# a speed grade's settings files, which give its core period to the constraints (empty for 1.x)
VIEWS_SETTINGS ?= grade133/settings.tcl
# the views' files are named after the build's top module
VIEWS_CHECK_INPUTS = $(VIEWS_LAYOUT) $(VIEWS_ROOT)/$(FLOW_TOP).lef $(VIEWS_ROOT)/work/pxc_model.sdc \
	$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_ROOT)/$(FLOW_TOP)_$(corner).lib $(VIEWS_ROOT)/$(FLOW_TOP)_$(corner).spef)

# $(call views_check_corner,CORNER,LIBERTY,FOLDER)
define views_check_corner
$(if $(VIEWS_SETTINGS),FLOW_SETTINGS='$(VIEWS_SETTINGS)') VIEWS_DIR=$(VIEWS_ROOT) VIEWS_WORK=$(3) VIEWS_CORNER=$(1) VIEWS_SIDE=model VIEWS_LIB=$(2) \
	  $(LAYOUT) checks/views_check.tcl > $(3)/model_$(1).log 2>&1 \
	  && $(if $(VIEWS_SETTINGS),FLOW_SETTINGS='$(VIEWS_SETTINGS)') VIEWS_DIR=$(VIEWS_ROOT) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_WORK=$(3) VIEWS_CORNER=$(1) VIEWS_SIDE=block \
	  $(LAYOUT) checks/views_check.tcl > $(3)/block_$(1).log 2>&1
endef

.PHONY: views-check views-check-bad pin-antenna-bad

views-check:
	$(call need,$(VIEWS_CHECK_INPUTS))
	mkdir -p $(VIEWS_CHECK_OUT)
	status=0
	for corner in $(VIEWS_CHECK_CORNERS); do
	  $(call views_check_corner,$$corner,$(VIEWS_ROOT)/$(FLOW_TOP)_$$corner.lib,$(VIEWS_CHECK_OUT)) || status=1
	  for side in model block; do
	    log=$(VIEWS_CHECK_OUT)/$${side}_$$corner.log
	    if [ -f $$log ]; then grep '^views check' $$log || tail -n 5 $$log; fi
	  done
	  grep -qx "views check: $$corner pass" $(VIEWS_CHECK_OUT)/block_$$corner.log 2>/dev/null || status=1
	done
	exit $$status

# the slow view against the fast layout must be refused for its arcs, not for a crash
views-check-bad:
	$(call need,$(VIEWS_CHECK_INPUTS))
	bad=$(CHECKS_BUILD)/bad/views
	rm -rf $$bad
	mkdir -p $$bad
	if $(call views_check_corner,fast,$(VIEWS_ROOT)/$(FLOW_TOP)_slow.lib,$$bad); then
	  echo "views check: the slow view passed against the fast layout"
	  exit 1
	fi
	grep '^views check: largest\|^views check: fast FAIL' $$bad/block_fast.log
	grep -q '^views check: fast FAIL' $$bad/block_fast.log
	echo "views check: refused the slow view against the fast layout"

# a cell LEF whose port buffer has no gate area must stop the pin antenna step
pin-antenna-bad:
	$(call need,$(BUILD)/final/pxc.def $(BUILD)/views/work/pxc_abstract.lef)
	bad=$(CHECKS_BUILD)/bad/antenna
	rm -rf $$bad
	mkdir -p $$bad
	awk '/^MACRO sg13g2_buf_1$$/ { cell = 1 } /^END sg13g2_buf_1$$/ { cell = 0 } cell && /PIN A$$/ { pin = 1 } \
	  cell && /END A$$/ { pin = 0 } !(pin && /ANTENNAGATEAREA/)' \
	  $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef > $$bad/cells.lef
	if cmp -s $$bad/cells.lef $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef; then
	  echo "pin antenna: the bad cell LEF was not made"
	  exit 1
	fi
	if ANTENNA_DESIGN=$(BUILD)/final/pxc.def \
	  ANTENNA_CELL_LEFS="$$bad/cells.lef $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
	  ANTENNA_LEF_IN=$(BUILD)/views/work/pxc_abstract.lef ANTENNA_LEF_OUT=$$bad/pxc.lef ANTENNA_REPORT=$$bad/pin_antenna.txt \
	  $(LAYOUT) flow/pin_antenna.tcl > $$bad/antenna.log 2>&1; then
	  echo "pin antenna: passed a cell LEF without the buffer's gate area"
	  exit 1
	fi
	grep '^pin antenna' $$bad/antenna.log | tail -n 3
	grep -q '^pin antenna: .* ports without a good value' $$bad/antenna.log
	test ! -e $$bad/pxc.lef
	echo "pin antenna: refused a cell LEF without the buffer's gate area"
