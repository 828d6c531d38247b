TB_TOP := pxc_tb

# The bench runs the sources of one release, and the runs that its design file lists. Release 1.0 is
# rtl/, model/ and tb/ with design.json. Release 1.1 is the patched copy that change1-src makes, and 1.2
# adds only spare cells to it, so it runs the same sources. Release 1.3 is the copy that change3-src
# makes, and 1.4 the copy that change4-src makes. The default is 1.1, the release handed off.
RELEASE ?= 1.1
TB_DESIGN_1.0 := design.json
TB_DESIGN_1.1 := $(BUILD)/change1/design.json
TB_DESIGN_1.2 := $(TB_DESIGN_1.1)
TB_DESIGN_1.3 := $(BUILD)/change3/design.json
TB_DESIGN_1.4 := $(BUILD)/change4/design.json
TB_DESIGN := $(TB_DESIGN_$(RELEASE))
TB_SOURCE_RELEASE := $(if $(filter 1.2,$(RELEASE)),1.1,$(RELEASE))

# core period in ns, by default the design's own
PERIOD_NS ?= $(shell python3 tb/design_list.py design.json period)

TB_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_KIT_MODELS := \
	$(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
TB_DEFINES := +define+FUNCTIONAL
TB_INPUTS := $(TB_DESIGN) $(wildcard rtl/*.sv model/*.sv tb/*.sv) tb/design_list.py

TB_BUILD := $(BUILD)/tb/$(TB_SOURCE_RELEASE)
TB_LOGS := $(BUILD)/tb/$(RELEASE)/period-$(PERIOD_NS)
TB_BINARY := $(TB_BUILD)/verilator/V$(TB_TOP)

.PHONY: tb-check-release tb-build tb-run tb-four-state

tb-check-release:
	@test -n "$(TB_DESIGN)" || { echo "tb: RELEASE must be 1.0, 1.1, 1.2, 1.3 or 1.4, not '$(RELEASE)'"; exit 1; }

tb-build: tb-check-release $(TB_BINARY)

$(TB_BINARY): $(TB_INPUTS)
	set -e
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(TB_TOP) --Mdir $(TB_BUILD)/verilator \
		$(TB_DEFINES) $(TB_KIT_MODELS) $$(python3 tb/design_list.py $(TB_DESIGN) sources) \
		> $(TB_BUILD)/build.log 2>&1 || { tail -20 $(TB_BUILD)/build.log; exit 1; }

# every run of the design file, with +period_ns last as the sign-off bench adds it
tb-run: tb-check-release $(TB_BINARY)
	@set -e
	mkdir -p $(TB_LOGS)
	python3 tb/design_list.py $(TB_DESIGN) runs > $(TB_LOGS)/runs.txt
	set +e
	failed=0
	while read -r arguments; do
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ',')
	  $(TB_BINARY) $$arguments +period_ns=$(PERIOD_NS) > $(TB_LOGS)/$$name.log 2>&1
	  status=$$?
	  result=$$(grep -v '^- ' $(TB_LOGS)/$$name.log | tail -n 1)
	  echo "$$name: $$result"
	  if [ $$status -ne 0 ] || [ "$$result" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi
	done < $(TB_LOGS)/runs.txt
	echo "bench of release $(RELEASE) at $(PERIOD_NS) ns: $$(wc -l < $(TB_LOGS)/runs.txt) runs, $$failed failed"
	test $$failed -eq 0

# the same runs in the four-state simulator, whose command comes from the tool layer (tools/checks.mk)
tb-four-state: tb-check-release $(TB_DESIGN)
	@set -e
	mkdir -p $(TB_LOGS)/four-state
	python3 tb/design_list.py $(TB_DESIGN) runs > $(TB_LOGS)/four-state/runs.txt
	sources=$$(python3 tb/design_list.py $(TB_DESIGN) sources)
	set +e
	failed=0
	while read -r arguments; do
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ',')
	  $(SIMULATE) $(TB_DEFINES) $(TB_KIT_MODELS) $$sources --top $(TB_TOP) $$arguments +period_ns=$(PERIOD_NS) \
	    > $(TB_LOGS)/four-state/$$name.log 2>&1
	  status=$$?
	  result=$$(tail -n 1 $(TB_LOGS)/four-state/$$name.log)
	  echo "$$name: $$result"
	  if [ $$status -ne 0 ] || [ "$$result" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi
	done < $(TB_LOGS)/four-state/runs.txt
	echo "four-state bench of release $(RELEASE) at $(PERIOD_NS) ns: $$(wc -l < $(TB_LOGS)/four-state/runs.txt) runs, $$failed failed"
	test $$failed -eq 0
