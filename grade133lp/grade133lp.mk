# Release 2.1: the 133 MHz grade with its power recovered. The design file, RTL, pins, spare plan and register
# list are those of 2.0; synthesis turns the enables of the line buffers and the register file into clock
# gates, and the clock tree is built for them. Laid out by the flow in a make of its own.
GRADE133LP := $(BUILD)/grade133lp
GRADE133LP_CONFIG := signoff/pxc133lp.toml
GRADE133LP_SETTINGS := grade133/settings.tcl grade133lp/settings.tcl
GRADE133LP_GATED_INSTANCES := g_lane*.u_lane.u_line_buffer u_regs
GRADE133LP_GATE_BITS := 8
# The held command loads on the take, which reads the acknowledge toggle and the ready flag. Those cross to
# clk_reg and keep their asynchronous clears, so a gate's enable there would read them, and the held command
# keeps its enable multiplexers.
GRADE133LP_UNGATED_REGISTERS := u_regs.command_write u_regs.command_address u_regs.command_data
GRADE133LP_MAKE := $(MAKE) --no-print-directory BUILD=$(GRADE133LP) DESIGN_FILE=$(CHANGE4)/grade.json \
	FLOW_SETTINGS='$(GRADE133LP_SETTINGS)' SLICE_REGISTERS=grade133/slice/registers.txt CORE_PERIOD=$(GRADE133_PERIOD) \
	CONFIG=$(GRADE133LP_CONFIG) FLOORPLAN_FILES=grade133/pin_places.txt \
	SYNTH_SPEED_INSTANCES='$(GRADE133_SPEED_INSTANCES)' SYNTH_SPEED_MARGIN=$(GRADE133_SPEED_MARGIN) \
	SYNTH_GATED_INSTANCES='$(GRADE133LP_GATED_INSTANCES)' SYNTH_GATE_BITS=$(GRADE133LP_GATE_BITS) \
	SYNTH_UNGATED_REGISTERS='$(GRADE133LP_UNGATED_REGISTERS)'
GRADE133LP_STAGES := synth floorplan place detail equivalence place-report floorplan-check cts groute route eco final early
GRADE133LP_TARGETS := grade133lp-lock grade133lp-lock-bench grade133lp-signoff-run $(addprefix grade133lp-,$(GRADE133LP_STAGES))

.PHONY: $(GRADE133LP_TARGETS)

# the flow's stages on the release, from 2.0's copy of the sources
$(addprefix grade133lp-,$(GRADE133LP_STAGES)): grade133lp-%: $(CHANGE4)/grade.json
	$(GRADE133LP_MAKE) $*

grade133lp-lock: $(CHANGE4)/grade.json
	signoff run $(GRADE133LP_CONFIG) --only lock,design --out $(GRADE133LP)/signoff-lock -j $(THREADS)

grade133lp-lock-bench: $(CHANGE4)/grade.json
	signoff run $(GRADE133LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(GRADE133LP)/signoff-ci -j $(THREADS)

grade133lp-signoff-run: $(CHANGE4)/grade.json grade133lp-final
	signoff run $(GRADE133LP_CONFIG) $(SIGNOFF_FLAGS) --out $(GRADE133LP)/signoff/pxc133lp -j $(THREADS)

# The inferred clock gates with the registers behind each, from the synthesized netlist:
# make grade133lp-gate-list RUN=S6 COMMIT=abc1234 writes runs/grade133lp_gates.rst.
.PHONY: grade133lp-gate-list grade133lp-gate-list-bad
grade133lp-gate-list: grade133lp-synth
	python3 runs/gate_list.py $(GRADE133LP)/synth/pxc.v runs/grade133lp_gates.rst $(RUN) $(COMMIT)

# the list must refuse 2.0's netlist, which has no inferred gate, and a gate with a tenth register behind it
grade133lp-gate-list-bad: grade133lp-synth grade133-synth
	set -e
	bad=$(GRADE133LP)/bad/gates
	mkdir -p $$bad
	if python3 runs/gate_list.py $(GRADE133)/synth/pxc.v $$bad/none.rst bad bad > $$bad/none.log 2>&1; then
	  echo "gate list: passed a netlist without inferred gates"
	  exit 1
	fi
	gated=$$(grep -A1 'clockgate\$$_1 (' $(GRADE133LP)/synth/pxc.v | sed -n 's/.*\.GCLK(\([^)]*\)).*/\1/p')
	test -n "$$gated"
	awk -v net="$$gated" '/^ *sg13g2_[a-z0-9_]+ / { cell = $$1 }
	  cell ~ /^sg13g2_dfrbp/ && /\.CLK\(clk_core\)/ && moved < 4 { sub(/\.CLK\(clk_core\)/, ".CLK(" net ")"); moved++ }
	  { print }' $(GRADE133LP)/synth/pxc.v > $$bad/wide.v
	if python3 runs/gate_list.py $$bad/wide.v $$bad/wide.rst bad bad > $$bad/wide.log 2>&1; then
	  echo "gate list: passed a gate with more than 8 registers"
	  exit 1
	fi
	tail -n 1 $$bad/none.log $$bad/wide.log
	echo "gate list: refused a netlist without inferred gates and a gate that drives 9 registers"

# Power of 2.0 and 2.1 by group and by unit at placement, at the tree stage, in the sign-off runs and between
# frames, from the flow's power report (power/power.mk) and the sign-off folders: runs/grade133lp_power.rst.
GRADE133LP_SIGNOFF_OUT := $(GRADE133LP)/signoff/pxc133lp
.PHONY: grade133lp-power-record
grade133lp-power-record:
	set -e
	for release in grade133 grade133lp; do
	  signoff=$$([ $$release = grade133 ] && echo $(GRADE133)/signoff/pxc133 || echo $(GRADE133LP_SIGNOFF_OUT))
	  for stage in detail cts final; do
	    $(MAKE) --no-print-directory power-report POWER_BUILD=$(BUILD)/$$release POWER_STAGE=$$stage POWER_SIGNOFF=$$signoff
	  done
	  $(MAKE) --no-print-directory power-idle POWER_BUILD=$(BUILD)/$$release POWER_STAGE=final POWER_SIGNOFF=$$signoff
	done
	idle=$$(cd $(BUILD)/power/grade133-final && ls -d window-* | head -n 1)
	test -d $(BUILD)/power/grade133lp-final/$$idle
	python3 power/compare.py runs/grade133lp_power.rst "Power of releases 2.0 and 2.1" \
	  "Power in mW at the typical corner. The flow's figures come from its power report (power/report.tcl) with the workload's activity on each stage's own netlist; the sign-off figures are those of the sign-off command on the 2.0 layout (run F17, the same in its release run F18) and of run F25 (2.1). The flow reads the flops about 4% above sign-off (run record Power recovery of the 133 MHz grade, section Baseline)." \
	  --groups "At placement, ideal clocks (flow)" 2.0=$(BUILD)/power/grade133-detail/stream 2.1=$(BUILD)/power/grade133lp-detail/stream \
	  --groups "At the tree stage, propagated clocks (flow)" 2.0=$(BUILD)/power/grade133-cts/stream 2.1=$(BUILD)/power/grade133lp-cts/stream \
	  --groups "Routed, sign-off extraction (flow)" 2.0=$(BUILD)/power/grade133-final/stream 2.1=$(BUILD)/power/grade133lp-final/stream \
	  --groups "Sign-off" 2.0=$(GRADE133)/signoff/pxc133 2.1=$(GRADE133LP_SIGNOFF_OUT) \
	  --groups "Between frames, routed (flow, $$idle ns)" 2.0=$(BUILD)/power/grade133-final/$$idle 2.1=$(BUILD)/power/grade133lp-final/$$idle \
	  --units "By unit at the tree stage (flow)" 2.0=$(BUILD)/power/grade133-cts/stream 2.1=$(BUILD)/power/grade133lp-cts/stream \
	  --units "By unit, routed (flow)" 2.0=$(BUILD)/power/grade133-final/stream 2.1=$(BUILD)/power/grade133lp-final/stream

# the cluster table of the spares, made anew from this release's global placement by the grade's planner,
# with the registers also where an earlier final layout of the release, if one is named, put them
GRADE133LP_SPARE_FINAL ?=
.PHONY: grade133lp-spare-plan
grade133lp-spare-plan: grade133lp-place
	python3 grade133/spare_clusters.py $(if $(GRADE133LP_SPARE_FINAL),--final $(GRADE133LP_SPARE_FINAL)) \
	  $(GRADE133LP)/place/pxc.def $(GRADE133_REACH_UM) $(GRADE133_SPARE_SPREAD_UM) \
	  $(CELL_LEF) $(GRADE133_SRAM_LEF)
