# pxc block: RTL to layout, hand-off views and sign-off
SHELL := /bin/bash
.ONESHELL:
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 8
CONFIG := signoff/pxc.toml

include tools/tools.mk
include tools/checks.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
include checks/checks.mk
include tests/formal/formal.mk
include eco/change1/change1.mk
include eco/change2/change2.mk
include eco/change3/change3.mk
include grade133/grade133.mk
include eco/change4/change4.mk
include grade133/correlation.mk
include grade133/spares.mk
include grade133/checks.mk
include grade133lp/grade133lp.mk
include grade133lp/checks.mk
include grade133lp/paths.mk
include eco/change4/checks.mk
include power/power.mk
include x2/x2.mk
include x2/checks.mk
include compact/compact.mk
include compact/checks.mk
include compact/records.mk

.PHONY: all ci lock-bench early signoff-run signoff clean

all: detail

# What every landing runs, in about twenty minutes, in two makes side by side that each take about half the
# time and keep to build folders of their own, once the copies of the sources that both read are made: releases
# 1.4 and 4.1 in the first, and the derivative with the layout of release 2.2 in the second. Releases 2.2 and 4.1
# run the bench, coverage and mutants of 1.4, whose RTL they share, so their lock and design checks alone.
CI_FIRST := model-check change4-lock-bench change4-place change4-equivalence change4-early change4-floorplan-check \
	change4-own-checks-placed compact-lock compact-place compact-slice-sites-check compact-equivalence compact-early \
	compact-floorplan-check
CI_SECOND := x2-lock-bench x2-general-equivalence x2-general-bench x2-place x2-equivalence x2-early \
	x2-floorplan-check x2-own-checks-placed grade133lp-lock grade133lp-place grade133lp-equivalence grade133lp-early \
	grade133lp-floorplan-check
CI_TARGETS := $(CI_FIRST) $(CI_SECOND)
.PHONY: ci-first ci-second
ci: $(CHANGE4)/design.json $(X2)/design.json $(COMPACT)/design.json
	status=0
	$(MAKE) --no-print-directory ci-first > $(BUILD)/ci-first.log 2>&1 &
	first=$$!
	$(MAKE) --no-print-directory ci-second > $(BUILD)/ci-second.log 2>&1 || status=1
	wait $$first || status=1
	cat $(BUILD)/ci-first.log $(BUILD)/ci-second.log
	test $$status -eq 0 || { echo "ci: failed, see the logs above"; exit 1; }
	echo "ci: $(words $(CI_TARGETS)) passed, 0 failed"

ci-first: $(CI_FIRST)
ci-second: $(CI_SECOND)

lock-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j $(THREADS)

early: $(BUILD)/place/pxc.def
	signoff run $(CONFIG) --early $(BUILD)/place/pxc.def --out $(BUILD)/signoff-early -j $(THREADS)

# the whole sign-off on the final layout
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pxc -j $(THREADS)

# The current releases from the sources, each laid out by the flow on a copy of change 3's sources with change 4:
# 1.4 in 1.3's outline, 2.2 at 7.5 ns with its clock gates in 2.0's outline, 4.1 at 8.333 ns with those gates in
# its own outline, and the derivative pxc_x2 (3.1) on the generalized sources. The layouts must equal those of
# their release runs. Each gets the sign-off command, the project's own checks with the spare reach and the
# reset clear step, the equivalence of its synthesized and routed netlists to its RTL, and its hand-off views
# with their check. pxc_x2 also gets the proof and bench that tie its generalized sources at four lanes to 1.4,
# and the views of 4.1 are compared with those of 1.4. The four run in makes side by side, each with its own build
# folders, once the copies of the sources that they read are made. Releases 1.0 to 1.3, 2.0, 2.1, 3.0 and 4.0 and
# the scripts of changes 1 to 3 on the routed layouts are rebuilt by make signoff at commit 49f66e9.
.PHONY: signoff-base signoff-power-recovered signoff-area-recovered signoff-derivative
signoff: $(CHANGE4)/design.json $(X2)/design.json $(COMPACT)/design.json
	status=0
	$(MAKE) --no-print-directory signoff-derivative > $(BUILD)/signoff-derivative.log 2>&1 &
	derivative=$$!
	$(MAKE) --no-print-directory signoff-power-recovered > $(BUILD)/signoff-power-recovered.log 2>&1 &
	power_recovered=$$!
	$(MAKE) --no-print-directory signoff-area-recovered > $(BUILD)/signoff-area-recovered.log 2>&1 &
	area_recovered=$$!
	$(MAKE) --no-print-directory signoff-base || status=1
	wait $$power_recovered || status=1
	wait $$area_recovered || status=1
	wait $$derivative || status=1
	cat $(BUILD)/signoff-power-recovered.log $(BUILD)/signoff-area-recovered.log $(BUILD)/signoff-derivative.log
	$(MAKE) released-check || status=1
	$(MAKE) compact-views-compare || status=1
	exit $$status

signoff-base: change4-final
	status=0
	$(MAKE) change4-signoff-run || status=1
	$(MAKE) change4-own-checks || status=1
	$(MAKE) change4-synth-equivalence || status=1
	$(MAKE) change4-final-equivalence || status=1
	$(MAKE) change4-views || status=1
	$(MAKE) change4-views-check || status=1
	exit $$status

signoff-power-recovered: grade133lp-final
	status=0
	$(MAKE) grade133lp-signoff-run || status=1
	$(MAKE) grade133lp-own-checks || status=1
	$(MAKE) grade133lp-synth-equivalence || status=1
	$(MAKE) grade133lp-final-equivalence || status=1
	$(MAKE) grade133lp-views || status=1
	$(MAKE) grade133lp-views-check || status=1
	exit $$status

signoff-area-recovered: compact-final
	status=0
	$(MAKE) compact-signoff-run || status=1
	$(MAKE) compact-own-checks || status=1
	$(MAKE) compact-synth-equivalence || status=1
	$(MAKE) compact-final-equivalence || status=1
	$(MAKE) compact-views || status=1
	$(MAKE) compact-views-check || status=1
	exit $$status

signoff-derivative: x2-final
	status=0
	$(MAKE) x2-signoff-run || status=1
	$(MAKE) x2-own-checks || status=1
	$(MAKE) x2-reach || status=1
	$(MAKE) x2-general-equivalence || status=1
	$(MAKE) x2-general-bench || status=1
	$(MAKE) x2-views || status=1
	$(MAKE) x2-views-check || status=1
	exit $$status

# the layouts of releases 1.4, 2.2, 3.1 and 4.1, rebuilt, against the checksums of their release runs
.PHONY: released-check released-check-bad
released-check: change4-final grade133lp-final x2-final compact-final
	sha256sum --check --strict signoff/released.sha256

# the comparison must refuse a 1.4, a 2.2, a 3.1 and a 4.1 DEF with one line changed
released-check-bad: change4-final grade133lp-final x2-final compact-final
	set -e
	bad=$(BUILD)/bad/released
	rm -rf $$bad
	for release in change4 grade133lp x2 compact; do
	  mkdir -p $$bad/$$release/build/$$release/final
	  sed '0,/^DESIGN /s/^DESIGN .*/DESIGN pxc_moved ;/' $(BUILD)/$$release/final/pxc.def > $$bad/$$release/build/$$release/final/pxc.def
	  grep "build/$$release/final/pxc.def" signoff/released.sha256 > $$bad/$$release/released.sha256
	  if (cd $$bad/$$release && sha256sum --check --strict released.sha256); then
	    echo "released: a changed $$release DEF passed"
	    exit 1
	  fi
	done
	echo "released: refused a changed 1.4, 2.2, 3.1 and 4.1 DEF"

clean:
	rm -rf $(BUILD)/*

# excerpt of the worst paths of a whole run: make worst-paths RUN=F6 COMMIT=abc1234
worst-paths:
	python3 runs/worst_paths.py $(or $(SIGNOFF_RUN_OUT),$(BUILD)/signoff/pxc) $(RUN) $(COMMIT) runs/worst_paths.rst

# the grid's feed points for the IR-drop check, made anew from the final layout
.PHONY: power-sources ir-feed worst-paths
power-sources: $(BUILD)/final/pxc.def
	python3 signoff/power_sources.py $(BUILD)/final/pxc.def signoff/pxc.power.toml

# static drop with a sparser feed from the chip's straps, for the integration notes
IR_PITCH ?= 400
ir-feed: $(BUILD)/final/pxc.def
	mkdir -p $(BUILD)/ir-feed-$(IR_PITCH)
	python3 signoff/power_sources.py --pitch $(IR_PITCH) $(BUILD)/final/pxc.def $(BUILD)/ir-feed-$(IR_PITCH)/pxc.power.toml
	signoff run $(CONFIG) --only power,ir -D power=$(BUILD)/ir-feed-$(IR_PITCH)/pxc.power.toml \
	  --out $(BUILD)/ir-feed-$(IR_PITCH)/signoff -j 4
