# The pedestal hold cases of the 1.3 bench, each run alone with the bench and model of 1.3 on the RTL of
# change 1's copy (the function of releases 1.1 and 1.2), where every one of them must fail.
CHANGE3_HOLD_TESTS := hold_register hold_dark hold_calibration hold_traffic hold_core_reset hold_register_reset
CHANGE3_HOLD_SEED ?= 12
CHANGE3_BENCH_BAD := $(CHANGE3)/bench-bad

.PHONY: change3-bench-bad change3-model-check change3-model-check-bad

$(CHANGE3_BENCH_BAD)/design.json: $(CHANGE3)/design.json $(CHANGE1)/design.json
	set -e
	mkdir -p $(@D)
	sed 's|"$(CHANGE3)/src/rtl/|"$(CHANGE1)/src/rtl/|' $< > $@
	if grep -q '$(CHANGE3)/src/rtl/' $@; then echo "change3: $@ still names the 1.3 RTL"; exit 1; fi

change3-bench-bad: $(CHANGE3_BENCH_BAD)/design.json
	@set -e
	$(MAKE) --no-print-directory tb-build TB_DESIGN=$< TB_BUILD=$(CHANGE3_BENCH_BAD)
	set +e
	passed=0
	# each run goes on past its first error, so that the log counts them all
	for test in $(CHANGE3_HOLD_TESTS); do
	  log=$(CHANGE3_BENCH_BAD)/$$test.log
	  $(CHANGE3_BENCH_BAD)/verilator/V$(TB_TOP) +test=$$test +seed=$(CHANGE3_HOLD_SEED) +period_ns=$(PERIOD_NS) \
	    +verilator+error+limit+100000 > $$log 2>&1
	  result=$$(grep -v '^- ' $$log | tail -n 1)
	  if [ "$$result" = "BENCH PASS" ]; then
	    passed=$$((passed + 1))
	    echo "$$test: BENCH PASS on the 1.1 RTL"
	  else
	    echo "$$test: $$result"
	    grep -m 1 '^ERROR' $$log
	  fi
	done
	echo "1.3 hold cases on the 1.1 RTL: $$passed of $(words $(CHANGE3_HOLD_TESTS)) passed"
	test $$passed -eq 0

# the model's own check in the 1.3 copy, and on that model with the hold left out, where it must fail
CHANGE3_MODEL_CHECK := $(CHANGE3)/src/model/pxc_model_check.sv

change3-model-check: $(CHANGE3)/design.json
	$(MAKE) --no-print-directory model-check MODEL_BUILD_DIR=$(CHANGE3)/model \
	  MODEL_SOURCES="$(CHANGE3)/src/rtl/pxc_pkg.sv $(CHANGE3)/src/model/pxc_model_pkg.sv $(CHANGE3_MODEL_CHECK)"

change3-model-check-bad: $(CHANGE3)/design.json
	set -e
	bad=$(CHANGE3)/model-bad
	mkdir -p $$bad
	sed 's/ && !beat.hold//' $(CHANGE3)/src/model/pxc_model_pkg.sv > $$bad/pxc_model_pkg.sv
	if cmp -s $$bad/pxc_model_pkg.sv $(CHANGE3)/src/model/pxc_model_pkg.sv; then
	  echo "change3: no hold term found in the model"
	  exit 1
	fi
	if $(MAKE) --no-print-directory model-check MODEL_BUILD_DIR=$$bad/build \
	    MODEL_SOURCES="$(CHANGE3)/src/rtl/pxc_pkg.sv $$bad/pxc_model_pkg.sv $(CHANGE3_MODEL_CHECK)" > $$bad/check.log 2>&1; then
	  echo "change3: the model check passed a model without the hold"
	  exit 1
	fi
	grep '^MODEL FAIL' $$bad/check.log
