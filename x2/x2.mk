# Derivative pxc_x2: the function of release 1.3 with two lanes. The generalized sources are 1.3's copy with
# the derivative's patches, at LANES = 4 as released. The derivative's copy takes them with LANES = 2 and the
# top named pxc_x2, and runs the flow in a make of its own with its design file, build folder and settings.
X2 := $(BUILD)/x2
X2_PATCHES := $(sort $(wildcard x2/*.patch))
X2_GENERAL := $(X2)/general
X2_CONFIG := signoff/pxc_x2.toml
X2_SIGNOFF_OUT := $(X2)/signoff/pxc_x2
X2_GENERAL_RTL := $(patsubst rtl/%,$(X2_GENERAL)/rtl/%,$(RTL))

.PHONY: x2-src x2-general-bench x2-general-synth x2-general-equivalence x2-general-equivalence-bad x2-lock-bench \
	x2-clock-check-bad x2-signoff-run x2-worst-paths x2-worst-paths-bad x2-path-detail

x2-lock-bench: $(X2)/design.json
	signoff run $(X2_CONFIG) --only lock,design,bench,coverage,mutants --out $(X2)/signoff-ci -j $(THREADS)

# The bench's scan_en pulses must fail a copy whose lane 0 memory gate takes the inverted clock, which
# shifts the lane's SRAMs half a cycle and changes no result without them.
X2_CLOCK_BAD := $(X2)/bad/clock
x2-clock-check-bad: $(X2)/design.json
	set -e
	rm -rf $(X2_CLOCK_BAD)
	mkdir -p $(X2_CLOCK_BAD)
	cp -r $(X2)/src $(X2_CLOCK_BAD)/src
	sed -i '/pxc_clock_gate u_memory_gate (/,/\.clk(clk),/ s/\.clk(clk),/.clk(LANE == 0 ? ~clk : clk),/' \
	  $(X2_CLOCK_BAD)/src/rtl/pxc_lane.sv
	grep -q 'clk(LANE == 0 ? ~clk : clk)' $(X2_CLOCK_BAD)/src/rtl/pxc_lane.sv
	sed 's|$(X2)/src/|$(X2_CLOCK_BAD)/src/|' $(X2)/design.json > $(X2_CLOCK_BAD)/design.json
	$(MAKE) --no-print-directory tb-build TB_DESIGN=$(X2_CLOCK_BAD)/design.json TB_BUILD=$(X2_CLOCK_BAD)/tb
	if $(X2_CLOCK_BAD)/tb/verilator/V$(TB_TOP) +test=enable_pulses +seed=2 \
	  +period_ns=$$(python3 tb/design_list.py $(X2)/design.json period) > $(X2_CLOCK_BAD)/enable_pulses.log 2>&1 \
	  && [ "$$(grep -v '^- ' $(X2_CLOCK_BAD)/enable_pulses.log | tail -n 1)" = "BENCH PASS" ]; then
	  echo "x2: the bench passed lane 0's memory gate on the inverted clock"
	  exit 1
	fi
	grep -m 1 -e '^ERROR at' -e 'Assertion failed' $(X2_CLOCK_BAD)/enable_pulses.log

x2-signoff-run: $(X2)/design.json x2-final
	signoff run $(X2_CONFIG) $(SIGNOFF_FLAGS) --out $(X2_SIGNOFF_OUT) -j $(THREADS)

# Excerpt of the worst paths of a whole run, class by class: make x2-worst-paths RUN=F22 COMMIT=abc1234. A run
# that is still going has no verdict in its report yet, and its timing folders may be half written. The worst
# path of each class is listed for x2-path-detail.
X2_WORST_PATHS_OUT ?= $(X2_SIGNOFF_OUT)
X2_WORST_PATHS_REPORTS := func/slow_1p08V_125C/sta.tsv func/slow_1p08V_125C/setup.rpt func/fast_1p32V_m40C/sta.tsv \
	shift/fast_1p32V_m40C/sta.tsv

x2-worst-paths:
	set -e
	python3 -c 'import json, sys; sys.exit(None if json.load(open(sys.argv[1])).get("verdict") else \
	  "worst paths: " + sys.argv[1] + " has no verdict")' $(X2_WORST_PATHS_OUT)/report.json
	mkdir -p $(X2)/worst-paths
	python3 runs/worst_paths.py --lanes 2 --class-list $(X2)/worst-paths/classes.tsv $(X2_WORST_PATHS_OUT) \
	  $(RUN) $(COMMIT) runs/x2_worst_paths.rst

# The worst path of each class stage by stage, timed again on the run's layout, parasitics and libraries:
# setup at slow and hold at fast in func.
x2-path-detail:
	$(call need,$(X2)/worst-paths/classes.tsv)
	status=0
	for case in max:slow_1p08V_125C min:fast_1p32V_m40C; do
	  kind=$${case%%:*}
	  corner=$${case#*:}
	  log=$(X2)/worst-paths/detail_$$corner.log
	  PATH_SIGNOFF=$(X2_WORST_PATHS_OUT) PATH_KIND=$$kind PATH_CORNER=$$corner PATH_LIST=$(X2)/worst-paths/classes.tsv \
	    PATH_SDC=constraints/pxc_func.sdc $(CHECK_TIMER) runs/path_detail.tcl > $$log 2>&1 || status=1
	  grep '^path detail: [0-9]\|FAIL' $$log || tail -n 5 $$log
	done
	exit $$status

# The excerpt must refuse the same reports with one SRAM read ending in the capture row of the other macro
# of its bank, a path that fits no class. The copy is first read as it is.
x2-worst-paths-bad:
	set -e
	bad=$(X2)/bad/worst-paths
	rm -rf $$bad
	for report in $(X2_WORST_PATHS_REPORTS); do
	  mkdir -p $$bad/timing/$$(dirname $$report)
	  cp $(X2_WORST_PATHS_OUT)/timing/$$report $$bad/timing/$$report
	done
	python3 runs/worst_paths.py --lanes 2 $$bad copy copy $$bad/copy.rst > $$bad/copy.log
	read='u_bank0\.u_macro\/A_DOUT'
	sed -i "0,/$$read/{/$$read/s/capture_bank0\[/capture_bank0_upper[/}" $$bad/timing/func/slow_1p08V_125C/sta.tsv
	if python3 runs/worst_paths.py --lanes 2 $$bad crossed crossed $$bad/crossed.rst > $$bad/crossed.log 2>&1; then
	  echo "worst paths: passed a read into the wrong capture row"
	  exit 1
	fi
	cat $$bad/crossed.log
	grep -q '^worst paths: 1 of .* paths in func at slow_1p08V_125C fit no class$$' $$bad/crossed.log
	grep -q 'u_bank0\.u_macro/A_DOUT\[[0-9]*\] -> g_lane\[[01]\]\.u_lane\.capture_bank0_upper\[' $$bad/crossed.log

x2-src: $(X2)/design.json
$(X2)/design.json $(X2)/general.json &: $(CHANGE4)/design.json $(X2_PATCHES) x2/design.py eco/change1/design.py
	set -e
	rm -rf $(X2_GENERAL) $(X2)/src
	mkdir -p $(X2_GENERAL) $(X2)/src
	cp -r $(CHANGE4)/src/. $(X2_GENERAL)/
	for patch in $(X2_PATCHES); do
	  patch --quiet --forward -p1 -d $(X2_GENERAL) < $$patch || { echo "x2: $$patch does not apply"; exit 1; }
	done
	python3 eco/change1/design.py $(X2_GENERAL)/design.json $(X2_GENERAL) $(X2)/general.json
	cp -r $(X2_GENERAL)/. $(X2)/src/
	python3 x2/design.py $(X2)/general.json $(X2_GENERAL) $(X2)/src $(X2)/design.json

# the generalized bench and model at LANES = 4 on the RTL of release 1.4 (the runs print that release)
$(X2)/general-bench.json: $(X2)/general.json $(CHANGE4)/design.json
	python3 -c 'import json, sys; general = json.load(open(sys.argv[1])); released = json.load(open(sys.argv[2])); \
	released["bench"] = general["bench"]; released["model"] = general["model"]; \
	json.dump(released, open(sys.argv[3], "w"), indent=2)' $^ $@

x2-general-bench: $(X2)/general-bench.json
	$(MAKE) --no-print-directory tb-run RELEASE=1.4 TB_DESIGN=$< TB_BUILD=$(X2)/general-bench TB_LOGS=$(X2)/general-bench/logs

# synthesis of the generalized RTL at LANES = 4, which must equal the RTL of release 1.3
x2-general-synth: $(X2)/general-synth/pxc.v
$(X2)/general-synth/pxc.v: $(X2)/general.json tools/synth.tcl constraints/pxc_func.sdc
	set -e
	mkdir -p $(X2)/general-synth
	rm -rf $(X2)/general-synth/stages
	THREADS=$(THREADS) $(SYNTHESIS) $(X2)/general-synth $(X2_GENERAL_RTL) > $(X2)/general-synth/synth.log 2>&1 \
	  || { tail -20 $(X2)/general-synth/synth.log; exit 1; }
	$(LOG_CHECK) $(X2)/general-synth/synth.log
	cat $(X2)/general-synth/counts.txt

x2-general-equivalence: $(X2)/general-synth/pxc.v $(CHANGE4)/design.json
	set -e
	$(RTL_EQUIVALENCE) $(X2)/general-equivalence $(X2)/general-synth/pxc.v $(X2)/general-synth/stages \
	  "$(X2_GENERAL_RTL)" "$(CHANGE4_RTL)" > $(X2)/general-equivalence.log 2>&1 \
	  || { tail -5 $(X2)/general-equivalence.log; exit 1; }
	tail -n 1 $(X2)/general-equivalence.log

# and must refuse the RTL of release 1.1, which lacks PEDESTAL_HOLD
x2-general-equivalence-bad: $(X2)/general-synth/pxc.v $(CHANGE1)/design.json
	mkdir -p $(X2)/bad
	if $(RTL_EQUIVALENCE) $(X2)/bad/general-equivalence $(X2)/general-synth/pxc.v $(X2)/general-synth/stages \
	  "$(X2_GENERAL_RTL)" "$(CHANGE1_RTL)" > $(X2)/bad/general-equivalence.log 2>&1; then
	  echo "x2: the 1.1 RTL passed as equal to the generalized RTL"
	  exit 1
	fi
	tail -n 2 $(X2)/bad/general-equivalence.log
	grep -q '^rtl equivalence: the netlist differs from the second RTL' $(X2)/bad/general-equivalence.log

include x2/flow.mk
