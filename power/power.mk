# Power of a layout of the block at the typical corner, over a window of the bench's workload run on
# the layout's own netlist.
#
#   make power-activity   the workload on the netlist, and each net's switching over the window
#   make power-report     the power of the layout with that activity, by group and by unit
#   make power-idle       both over a window between frames, after the stream has drained
#   make grade133lp-baseline   runs/grade133lp_baseline.rst from release 2.0's sign-off power output
#   make power-bad, power-idle-bad   the report, the baseline and the window refusing bad inputs
#
# The release's build folder and the stage are variables, so for release 2.1 at its clock tree stage:
#   make power-report POWER_BUILD=build/grade133lp POWER_STAGE=cts
# The stage database gives the netlist; POWER_NETLIST takes another one (build/grade133lp/final/pxc.v).
# Parasitics are the placement estimate at detail, the same with propagated clocks at cts, and the
# sign-off extraction at final; POWER_PARASITICS takes placement, global_route or a SPEF file.
# POWER_FROM and POWER_TO in ns give a window of their own in place of the bench's stream figures.
POWER_BUILD ?= $(GRADE133)
POWER_DESIGN ?= $(GRADE133)/design.json
POWER_STAGE ?= final
POWER_LAYOUT ?= $(POWER_BUILD)/$(POWER_STAGE)/pxc.odb
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff/pxc133
POWER_PARASITICS_final := $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_PARASITICS ?= $(or $(POWER_PARASITICS_$(POWER_STAGE)),placement)
POWER_CLOCKS ?= $(if $(filter floorplan place detail,$(POWER_STAGE)),ideal,propagated)
POWER_SETTINGS ?= grade133/settings.tcl
POWER_FROM ?=
POWER_TO ?=
# share of the pins that may lack an activity of their own
POWER_UNANNOTATED ?= 0.005

POWER_RUN ?= $(notdir $(POWER_BUILD))-$(POWER_STAGE)
POWER_OUT := $(BUILD)/power/$(POWER_RUN)
POWER_NETLIST ?= $(POWER_OUT)/pxc.v
# a trial of gates not yet built, as pairs of clock pin pattern and share of clock edges
POWER_GATED ?=
POWER_WINDOW := $(if $(POWER_FROM)$(POWER_TO),window-$(POWER_FROM)-$(POWER_TO),stream)
POWER_ACTIVITY := $(POWER_OUT)/$(POWER_WINDOW)/activity.saif
POWER_REPORT := $(POWER_OUT)/$(POWER_WINDOW)$(if $(POWER_GATED),-gated)
POWER_LIBERTY := $(BUILD)/power/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS := $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
POWER_PERIOD = $(shell python3 tb/design_list.py $(POWER_DESIGN) period)
power_need = for file in $(1); do test -s $$file || { echo "power: no $$file"; exit 1; }; done

.PHONY: power-activity power-report power-idle power-bad power-idle-bad

# netlist of the stage
$(POWER_OUT)/pxc.v: $(POWER_LAYOUT) power/netlist.tcl
	$(call power_need,$<)
	mkdir -p $(POWER_OUT)
	POWER_LAYOUT=$< POWER_NETLIST=$@ $(LAYOUT) power/netlist.tcl > $(POWER_OUT)/netlist.log 2>&1 \
		|| { tail -5 $(POWER_OUT)/netlist.log; exit 1; }

# The bench's own top and packages with the netlist in place of the RTL. The bench imports the RTL's
# package, which holds no logic.
$(POWER_OUT)/sim/build.log: $(POWER_NETLIST) $(POWER_DESIGN) power/window.sv
	set -e
	$(call power_need,$(POWER_NETLIST) $(POWER_DESIGN))
	rm -rf $(POWER_OUT)/sim
	mkdir -p $(POWER_OUT)/sim
	sources=$$(python3 power/bench_files.py $(POWER_DESIGN))
	$(call ACTIVITY_COMPILE,power_bench,$(POWER_OUT)/sim/obj) $(POWER_MODELS) $(POWER_NETLIST) $$sources \
		power/window.sv > $(POWER_OUT)/sim/compile.log 2>&1 || { tail -20 $(POWER_OUT)/sim/compile.log; exit 1; }
	mv $(POWER_OUT)/sim/compile.log $@

# the whole workload, which must pass, for its stream figures
$(POWER_OUT)/bench.log: $(POWER_OUT)/sim/build.log
	$(call ACTIVITY_RUN,$(POWER_OUT)/sim/obj,power_bench) +test=workload +seed=1 +period_ns=$(POWER_PERIOD) > $@.part 2>&1 \
		|| { tail -5 $@.part; exit 1; }
	grep -q '^BENCH PASS' $@.part || { grep -m5 -i 'error\|fail' $@.part; echo "power: the workload fails on $(POWER_NETLIST)"; exit 1; }
	mv $@.part $@

# the window, then the run again with the dump between its ends
power-activity: $(POWER_ACTIVITY)
$(POWER_ACTIVITY): $(POWER_OUT)/bench.log power/saif_window.py
	set -e
	mkdir -p $(dir $@)
	from=$(or $(POWER_FROM),$$(awk '/^FIGURE stream_start_ns/ {print $$3}' $<))
	to=$(or $(POWER_TO),$$(awk '/^FIGURE stream_end_ns/ {print $$3}' $<))
	test -n "$$from" -a -n "$$to" || { echo "power: no stream figures in $<"; exit 1; }
	echo "$$from $$to" > $(dir $@)window.txt
	$(call ACTIVITY_RUN,$(POWER_OUT)/sim/obj,power_bench) +test=workload +seed=1 +period_ns=$(POWER_PERIOD) \
		+power_saif=$(dir $@)dump.saif +power_from_ns=$$from +power_to_ns=$$to > $(dir $@)dump.log 2>&1
	grep -q '^POWER WINDOW TO' $(dir $@)dump.log || { tail -5 $(dir $@)dump.log; exit 1; }
	python3 power/saif_window.py $(dir $@)dump.saif $@ $$from $$to
	rm $(dir $@)dump.saif

# Typical Liberty whose default power tables are charged in every state, as sign-off charges them.
$(POWER_LIBERTY): power/liberty_when.py
	mkdir -p $(dir $@)
	python3 power/liberty_when.py $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $@ all

# power of the layout by group and by unit
power-report: $(POWER_REPORT)/summary.txt
$(POWER_REPORT)/summary.txt: $(POWER_ACTIVITY) $(POWER_LIBERTY) $(POWER_LAYOUT) power/report.tcl power/units.py \
		power/unit_names.py
	set -e
	mkdir -p $(POWER_REPORT)
	POWER_GATED='$(POWER_GATED)' FLOW_SETTINGS=$(POWER_SETTINGS) POWER_LAYOUT=$(POWER_LAYOUT) POWER_PARASITICS=$(POWER_PARASITICS) \
		POWER_CLOCKS=$(POWER_CLOCKS) POWER_ACTIVITY=$< POWER_SCOPE=power_bench/bench/dut POWER_LIBERTY=$(POWER_LIBERTY) \
		POWER_OUT=$(POWER_REPORT) POWER_UNANNOTATED=$(POWER_UNANNOTATED) THREADS=4 \
		$(LAYOUT) power/report.tcl > $(POWER_REPORT)/report.log 2>&1 \
		 || { grep 'power-report' $(POWER_REPORT)/report.log; tail -3 $(POWER_REPORT)/report.log; exit 1; }
	grep '^power-report' $(POWER_REPORT)/report.log
	python3 power/units.py $(POWER_REPORT) "Power of $(POWER_LAYOUT) ($(POWER_PARASITICS), $(POWER_CLOCKS) clocks), window $$(cat $(dir $(POWER_ACTIVITY))window.txt) ns"

# Between frames: the stream has stopped and the pipeline has drained (20 cycles after the last streamed
# beat, against a latency of at most 14), while the bench reads STATUS before it ends.
POWER_IDLE_AFTER ?= 20
POWER_IDLE_CYCLES ?= 50
power-idle: $(POWER_OUT)/bench.log
	set -e
	end=$$(awk '/^FIGURE stream_end_ns/ {print $$3}' $<)
	test -n "$$end" || { echo "power: no stream figures in $<"; exit 1; }
	from=$$(python3 -c "print(f'{$$end + $(POWER_IDLE_AFTER) * $(POWER_PERIOD):.3f}')")
	to=$$(python3 -c "print(f'{$$from + $(POWER_IDLE_CYCLES) * $(POWER_PERIOD):.3f}')")
	$(MAKE) --no-print-directory power-report POWER_FROM=$$from POWER_TO=$$to

# The report must refuse the activity of another netlist (the placed one, before the tree and repairs), a
# missing activity file and a missing layout. The baseline must refuse a flow report of another layout.
power-bad: $(POWER_ACTIVITY) $(POWER_LIBERTY)
	set -e
	bad=$(BUILD)/power/bad
	rm -rf $$bad
	mkdir -p $$bad
	$(MAKE) --no-print-directory power-report POWER_STAGE=detail POWER_LAYOUT=$(POWER_BUILD)/detail/pxc.odb \
		POWER_PARASITICS=placement POWER_CLOCKS=ideal
	placed=$(BUILD)/power/$(notdir $(POWER_BUILD))-detail/stream
	other=$$placed/activity.saif
	status=0
	refuse() {
	  name=$$1; shift
	  if env "$$@" FLOW_SETTINGS=$(POWER_SETTINGS) POWER_PARASITICS=$(POWER_PARASITICS) POWER_CLOCKS=$(POWER_CLOCKS) 	      POWER_SCOPE=power_bench/bench/dut POWER_LIBERTY=$(POWER_LIBERTY) POWER_OUT=$$bad/$$name 	      POWER_UNANNOTATED=$(POWER_UNANNOTATED) THREADS=4 $(LAYOUT) power/report.tcl > $$bad/$$name.log 2>&1; then
	    echo "power-bad: $$name passed"; status=1
	  else
	    echo "power-bad: $$name refused: $$(grep -m1 'FAIL' $$bad/$$name.log)"
	  fi
	}
	refuse other-netlist POWER_LAYOUT=$(POWER_LAYOUT) POWER_ACTIVITY=$$other
	refuse no-activity POWER_LAYOUT=$(POWER_LAYOUT) POWER_ACTIVITY=$$bad/none.saif
	refuse no-layout POWER_LAYOUT=$$bad/none.odb POWER_ACTIVITY=$(POWER_ACTIVITY)
	if python3 power/baseline.py $(BASELINE_SIGNOFF) $$placed $$placed $(POWER_ACTIVITY) $$bad/baseline.rst $(POWER_PERIOD) \
	    trial > $$bad/baseline.log 2>&1; then
	  echo "power-bad: baseline of the placed layout's report passed"; status=1
	else
	  echo "power-bad: baseline of the placed layout's report refused: $$(grep -m1 FAIL $$bad/baseline.log)"
	fi
	exit $$status

# the window must lie inside the run
power-idle-bad: $(POWER_OUT)/bench.log
	if $(MAKE) --no-print-directory power-activity POWER_FROM=60000 POWER_TO=70000 > $(BUILD)/power/idle-bad.log 2>&1; then
	  echo "power-idle-bad: a window past the bench's end passed"; exit 1
	fi
	echo "power-idle-bad: a window past the bench's end refused"

# Release 2.0's power by group, unit, tree cell and register group while streaming, from its sign-off power
# output, with a flow trial of the line buffer's gates (its clock pins at one edge in 16). The register file
# stands on the ungated clock, whose pins the timer keeps at the clock's activity, so its gain is taken from
# its registers' own power.
BASELINE_BUILD ?= $(GRADE133)
BASELINE_SIGNOFF ?= $(BASELINE_BUILD)/signoff/pxc133
BASELINE_GATES := g_lane*.u_lane.u_line_buffer.entry*/CLK 0.0625
BASELINE_OUT := $(BUILD)/power/$(notdir $(BASELINE_BUILD))-final/stream
.PHONY: grade133lp-baseline
grade133lp-baseline:
	set -e
	$(call power_need,$(BASELINE_SIGNOFF)/report.json $(BASELINE_SIGNOFF)/power/instances.tsv)
	$(MAKE) --no-print-directory power-report POWER_BUILD=$(BASELINE_BUILD) POWER_STAGE=final
	$(MAKE) --no-print-directory power-report POWER_BUILD=$(BASELINE_BUILD) POWER_STAGE=final POWER_GATED='$(BASELINE_GATES)'
	python3 power/baseline.py $(BASELINE_SIGNOFF) $(BASELINE_OUT) $(BASELINE_OUT)-gated $(BASELINE_OUT)/activity.saif \
		runs/grade133lp_baseline.rst $(POWER_PERIOD) "the line buffer's clock pins at one edge in 16"
