TB_TOP := pxc_tb
TB_BUILD := build/tb
TB_PERIOD := +period_ns=8.333

TB_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_KIT_MODELS := \
	$(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

TB_RTL := rtl/pxc_pkg.sv $(filter-out rtl/pxc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_SOURCES := $(TB_RTL) model/pxc_model_pkg.sv tb/pxc_stimulus_pkg.sv tb/pxc_tb.sv
TB_DEFINES := +define+FUNCTIONAL

# one entry a run, as the sign-off bench runs them
TB_RUNS := workload backpressure gaps extremes calibration_stream calibration_stall calibration_read \
	core_reset resets resets_phase markers
TB_ARGS_workload := +test=workload +seed=1
TB_ARGS_backpressure := +test=backpressure +seed=2
TB_ARGS_gaps := +test=gaps +seed=3
TB_ARGS_extremes := +test=extremes +seed=4
TB_ARGS_calibration_stream := +test=calibration_stream +seed=5
TB_ARGS_calibration_stall := +test=calibration_stall +seed=6
TB_ARGS_calibration_read := +test=calibration_read +seed=7
TB_ARGS_core_reset := +test=core_reset +seed=8
TB_ARGS_resets := +test=resets +seed=9
TB_ARGS_resets_phase := +test=resets +seed=11
TB_ARGS_markers := +test=markers +seed=10

TB_BINARY := $(TB_BUILD)/verilator/V$(TB_TOP)

.PHONY: tb-build tb-run tb-four-state
.PHONY: $(addprefix tb-run-,$(TB_RUNS)) $(addprefix tb-four-state-,$(TB_RUNS))

tb-build: $(TB_BINARY)

$(TB_BINARY): $(TB_SOURCES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -j 2 --top-module $(TB_TOP) --Mdir $(TB_BUILD)/verilator \
		$(TB_DEFINES) $(TB_KIT_MODELS) $(TB_SOURCES)

tb-run: $(addprefix tb-run-,$(TB_RUNS))

$(addprefix tb-run-,$(TB_RUNS)): tb-run-%: $(TB_BINARY)
	@$(TB_BINARY) $(TB_ARGS_$*) $(TB_PERIOD) > $(TB_BUILD)/$*.log 2>&1; \
		status=$$?; result=$$(grep -v '^- ' $(TB_BUILD)/$*.log | tail -n 1); \
		echo "$*: $$result"; test $$status -eq 0 && test "$$result" = "BENCH PASS"

# SIMULATE runs the four-state simulator and comes from the tool layer (tools/checks.mk)
tb-four-state: $(addprefix tb-four-state-,$(TB_RUNS))

$(addprefix tb-four-state-,$(TB_RUNS)): tb-four-state-%:
	@mkdir -p $(TB_BUILD)/four-state
	@$(SIMULATE) $(TB_DEFINES) $(TB_KIT_MODELS) $(TB_SOURCES) --top $(TB_TOP) $(TB_ARGS_$*) $(TB_PERIOD) \
		> $(TB_BUILD)/four-state/$*.log 2>&1; \
		status=$$?; result=$$(tail -n 1 $(TB_BUILD)/four-state/$*.log); \
		echo "$*: $$result"; test $$status -eq 0 && test "$$result" = "BENCH PASS"
