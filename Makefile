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
include grade133/correlation.mk
include grade133/spares.mk
include grade133/checks.mk
include grade133lp/grade133lp.mk
include grade133lp/checks.mk
include grade133lp/paths.mk
include power/power.mk
include x2/x2.mk
include x2/checks.mk
include compact/compact.mk
include compact/checks.mk
include compact/records.mk

.PHONY: all ci lock-bench early signoff-run signoff clean

all: detail

# What every landing runs, in about twenty minutes, in two makes side by side that each take about half the
# time and keep to build folders of their own, once the copies of the sources that both read are made: the
# released layouts and release 4.0 in the first, and the derivative with the bench of release 1.3 and the layout
# of release 2.1 in the second. Release 2.1 runs the bench, coverage and mutants of 2.0, and 4.0 those of 1.3, so
# their lock and design checks alone.
CI_FIRST := model-check lock-bench change1-lock-bench flow-ci equivalence early floorplan-check own-checks-placed \
	grade133-lock-bench grade133-place grade133-equivalence grade133-rtl-equivalence grade133-early \
	grade133-floorplan-check grade133-own-checks-placed compact-lock compact-place compact-slice-sites-check \
	compact-equivalence compact-early compact-floorplan-check
CI_SECOND := change3-lock-bench x2-lock-bench x2-general-equivalence x2-general-bench x2-place x2-equivalence \
	x2-early x2-floorplan-check x2-own-checks-placed grade133lp-lock grade133lp-place grade133lp-equivalence \
	grade133lp-early grade133lp-floorplan-check
CI_TARGETS := $(CI_FIRST) $(CI_SECOND)
.PHONY: ci-first ci-second
ci: $(CHANGE1)/design.json $(CHANGE3)/design.json $(GRADE133)/design.json $(X2)/design.json $(COMPACT)/design.json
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

# Releases 1.0 to 1.3, 2.0, 2.1 and 4.0 and the derivative pxc_x2 from the sources: 1.0 by the flow, change 1 on
# its routed database, change 2 on that of 1.1, change 3 on that of 1.2, the 133 MHz grade by the flow on 1.3's
# function, 2.1 by the flow on the grade's sources with its clock gates, 4.0 by the flow on the grade's sources at
# 8.333 ns with those gates in its own outline, and pxc_x2 by the flow on the generalized sources. The layouts of
# 1.0 to 2.1, 3.0 and 4.0 must equal those of their release runs. Release 2.0 gets the sign-off command, the
# project's own checks, the equivalence of its routed netlist to its RTL and of its RTL to 1.3's, and the
# hand-off views with their check, which are compared with those of 1.3. Release 2.1 gets the sign-off command,
# the own checks with the spare reach, the equivalence of its synthesized and routed netlists to 2.0's RTL, and
# its views with their check, which are compared with those of 2.0. Release 4.0 gets the same, with its netlists
# proved against 1.3's RTL and its views compared with those of 1.3. pxc_x2 gets the sign-off command, the own
# checks, the spare reach, the proof and bench that tie its generalized sources at four lanes to release 1.3,
# and its hand-off views with their check, which are compared with those of 2.0. The released layouts, releases
# 2.1 and 4.0 and the derivative run in four makes side by side, each with its own build folders, once the
# copies of the sources that they read are made; the comparisons of views follow.
.PHONY: signoff-released signoff-power-recovered signoff-area-recovered signoff-derivative
signoff: $(CHANGE1)/design.json $(CHANGE3)/design.json $(GRADE133)/design.json $(X2)/design.json $(COMPACT)/design.json
	status=0
	$(MAKE) --no-print-directory signoff-derivative > $(BUILD)/signoff-derivative.log 2>&1 &
	derivative=$$!
	$(MAKE) --no-print-directory signoff-power-recovered > $(BUILD)/signoff-power-recovered.log 2>&1 &
	power_recovered=$$!
	$(MAKE) --no-print-directory signoff-area-recovered > $(BUILD)/signoff-area-recovered.log 2>&1 &
	area_recovered=$$!
	$(MAKE) --no-print-directory signoff-released || status=1
	wait $$power_recovered || status=1
	wait $$area_recovered || status=1
	wait $$derivative || status=1
	cat $(BUILD)/signoff-power-recovered.log $(BUILD)/signoff-area-recovered.log $(BUILD)/signoff-derivative.log
	$(MAKE) released-check || status=1
	$(MAKE) x2-views-compare || status=1
	$(MAKE) grade133lp-views-compare || status=1
	$(MAKE) compact-views-compare || status=1
	exit $$status

signoff-released: final change1-final change2-final change3-final grade133-final
	status=0
	$(MAKE) grade133-signoff-run || status=1
	$(MAKE) grade133-own-checks || status=1
	$(MAKE) grade133-final-equivalence || status=1
	$(MAKE) grade133-rtl-equivalence || status=1
	$(MAKE) views || status=1
	$(MAKE) views-check || status=1
	$(MAKE) views-1.3 || status=1
	$(MAKE) grade133-views-compare || status=1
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

# the layouts of releases 1.0 to 1.3, 2.0, 2.1, 3.0 and 4.0, rebuilt, against the checksums of their release runs
.PHONY: released-check released-check-bad
released-check: $(BUILD)/final/pxc.gds $(CHANGE1)/final/pxc.gds $(CHANGE2)/final/pxc.gds $(CHANGE3)/final/pxc.gds \
		grade133-final grade133lp-final x2-final compact-final
	sha256sum --check --strict signoff/released.sha256

# the comparison must refuse a 1.1, a 1.3, a 2.0, a 2.1, a 3.0 and a 4.0 DEF with one line changed
released-check-bad: $(CHANGE1)/final/pxc.def $(CHANGE3)/final/pxc.def grade133-final grade133lp-final x2-final \
		compact-final
	set -e
	bad=$(BUILD)/bad/released
	rm -rf $$bad
	for release in change1 change3 grade133 grade133lp x2 compact; do
	  mkdir -p $$bad/$$release/build/$$release/final
	  sed '0,/^DESIGN /s/^DESIGN .*/DESIGN pxc_moved ;/' $(BUILD)/$$release/final/pxc.def > $$bad/$$release/build/$$release/final/pxc.def
	  grep "build/$$release/final/pxc.def" signoff/released.sha256 > $$bad/$$release/released.sha256
	  if (cd $$bad/$$release && sha256sum --check --strict released.sha256); then
	    echo "released: a changed $$release DEF passed"
	    exit 1
	  fi
	done
	echo "released: refused a changed 1.1, 1.3, 2.0, 2.1, 3.0 and 4.0 DEF"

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
