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

.PHONY: all ci lock-bench early signoff-run signoff clean

all: detail

# what every landing runs, in about twenty minutes
CI_TARGETS := model-check lock-bench change1-lock-bench change3-lock-bench flow-ci equivalence early floorplan-check own-checks-placed
ci: $(CI_TARGETS)
	@echo "ci: $(words $(CI_TARGETS)) passed, 0 failed"

lock-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j $(THREADS)

early: $(BUILD)/place/pxc.def
	signoff run $(CONFIG) --early $(BUILD)/place/pxc.def --out $(BUILD)/signoff-early -j $(THREADS)

# the whole sign-off on the final layout
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pxc -j $(THREADS)

# Releases 1.0 to 1.3 from the sources: 1.0 by the flow, change 1 on its routed database, change 2 on
# that of 1.1 and change 3 on that of 1.2. The layouts of 1.0, 1.1 and 1.2 must equal those of their
# release runs; release 1.3 gets the sign-off command, the project's own checks, the spare inventory,
# the list of changed masks and the hand-off views with their check, and its views are compared with
# those of 1.2.
signoff: final change1-final change2-final change3-final
	status=0
	$(MAKE) released-check || status=1
	$(MAKE) change3-signoff-run || status=1
	$(MAKE) change3-own-checks || status=1
	$(MAKE) change3-inventory || status=1
	$(MAKE) change3-masks || status=1
	$(MAKE) views || status=1
	$(MAKE) views-check || status=1
	$(MAKE) views-1.2 || status=1
	$(MAKE) change3-views-compare || status=1
	exit $$status

# the layouts of releases 1.0 to 1.3, rebuilt, against the checksums of their release runs
.PHONY: released-check released-check-bad
released-check: $(BUILD)/final/pxc.gds $(CHANGE1)/final/pxc.gds $(CHANGE2)/final/pxc.gds $(CHANGE3)/final/pxc.gds
	sha256sum --check --strict signoff/released.sha256

# the comparison must refuse a 1.1 and a 1.3 DEF with one line changed
released-check-bad: $(CHANGE1)/final/pxc.def $(CHANGE3)/final/pxc.def
	set -e
	bad=$(BUILD)/bad/released
	rm -rf $$bad
	for release in change1 change3; do
	  mkdir -p $$bad/$$release/build/$$release/final
	  sed '0,/^DESIGN /s/^DESIGN .*/DESIGN pxc_moved ;/' $(BUILD)/$$release/final/pxc.def > $$bad/$$release/build/$$release/final/pxc.def
	  grep "build/$$release/final/pxc.def" signoff/released.sha256 > $$bad/$$release/released.sha256
	  if (cd $$bad/$$release && sha256sum --check --strict released.sha256); then
	    echo "released: a changed $$release DEF passed"
	    exit 1
	  fi
	done
	echo "released: refused a changed 1.1 DEF and a changed 1.3 DEF"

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
