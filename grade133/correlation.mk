# Correlation of the flow's parasitics and late slacks with sign-off's, on the routed 1.3 layout and
# its sign-off run, before and after the grade's settings.
CORRELATION := $(BUILD)/grade133/correlation
CORRELATION_LAYOUT ?= $(BUILD)/change3/final
CORRELATION_SIGNOFF ?= $(BUILD)/change3/signoff/pxc_change3
CORRELATION_INPUTS = $(CORRELATION_LAYOUT)/pxc.def $(CORRELATION_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	$(CORRELATION_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv

.PHONY: grade133-correlation

grade133-correlation:
	set -e
	for input in $(CORRELATION_LAYOUT)/pxc.odb $(CORRELATION_INPUTS); do
	  [ -s $$input ] || { echo "grade133-correlation: missing $$input"; exit 1; }
	done
	mkdir -p $(CORRELATION)/before $(CORRELATION)/after $(CORRELATION)/signoff
	export CORRELATION_LAYOUT=$(CORRELATION_LAYOUT)/pxc.odb THREADS=$(THREADS)
	CORRELATION_OUT=$(CORRELATION)/signoff CORRELATION_SPEF=$(CORRELATION_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		$(LAYOUT) grade133/correlation.tcl > $(CORRELATION)/signoff/correlation.log 2>&1
	for side in before after; do
	  settings=$$([ $$side = after ] && echo grade133/settings.tcl || true)
	  env $${settings:+FLOW_SETTINGS=$$settings} CORRELATION_OUT=$(CORRELATION)/$$side CORRELATION_PLACED=1 \
		$(LAYOUT) grade133/correlation.tcl > $(CORRELATION)/$$side/placed.log 2>&1
	  env $${settings:+FLOW_SETTINGS=$$settings} CORRELATION_OUT=$(CORRELATION)/$$side CORRELATION_GROUTE=1 \
		$(LAYOUT) grade133/correlation.tcl > $(CORRELATION)/$$side/correlation.log 2>&1
	done
	$(LOG_CHECK) $(CORRELATION)/*/*.log
	for side in before after; do
	  echo "grade133-correlation: $$side"
	  python3 grade133/correlation.py $(CORRELATION)/$$side $(CORRELATION_INPUTS) $(CORRELATION)/signoff/endpoints.tsv \
		| tee $(CORRELATION)/$$side/table.txt
	done
