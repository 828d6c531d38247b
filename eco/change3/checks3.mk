# The project's own checks on the 1.3 layout, which read the list of used spares, the spare inventory
# left for a later fix, and the list of masks that change from 1.2.
CHANGE3_USED = $(CHANGE3)/plan/used_spares.txt
CHANGE3_BAD = $(CHANGE3)/bad
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
USED_SAMPLE := tests/cases/used_spares/sample.txt

# the own checks on the 1.3 layout: $(CHECK_MAKE) own-checks $(CHANGE3_OWN_CHECKS)
CHANGE3_OWN_CHECKS = CHECK_DEF=$(CHANGE3)/final/pxc.def CHECK_GDS=$(CHANGE3)/final/pxc.gds \
	SCAN_NETLIST=$(CHANGE3)/final/pxc.v SIGNOFF_OUT=$(CHANGE3)/signoff/pxc_change3 \
	RESET_X_RTL="$(CHANGE3_RTL)" CHECKS_BUILD=$(CHANGE3)/checks USED_SPARES=$(CHANGE3_USED) \
	SLICE_DESIGNS="$(CHANGE3)/synth/pxc.v $(CHANGE3)/final/pxc.v $(CHANGE3)/final/pxc.def"

.PHONY: change3-masks change3-masks-bad change3-inventory change3-chains-bad change3-clock-bad

# $(call refuse,LOG,REASON,COMMAND): the command must fail, and for the reason given
define refuse
if $(3) > $(1) 2>&1; then echo "refused: $(notdir $(1)) passed"; exit 1; fi
grep 'FAIL' $(1) | head -n 3
grep -q "$(2)" $(1) || { echo "refused: $(notdir $(1)) failed, but not for '$(2)'"; exit 1; }
endef

# the layers that differ between the 1.2 and 1.3 GDS, only Metal1 to Metal5 and Via1 to Via4 allowed
change3-masks: $(CHANGE2)/final/pxc.gds $(CHANGE3)/final/pxc.gds
	$(CHECK_PYTHON) eco/change3/masks.py $(CHANGE2)/final/pxc.gds $(CHANGE3)/final/pxc.gds $(LAYER_MAP) \
	  --names $(LAYER_PROPERTIES) --out $(CHANGE3)/masks.txt

# A GDS against itself differs nowhere, and against a copy with one Activ shape moved must fail. The
# copy is made of the 1.3 GDS, or of the 1.2 one while 1.3 is not built.
change3-masks-bad:
	set -e
	gds=$(CHANGE3)/final/pxc.gds
	test -s $$gds || gds=$(CHANGE2)/final/pxc.gds
	$(call need,$$gds)
	mkdir -p $(CHANGE3_BAD)
	$(CHECK_PYTHON) eco/change3/masks.py $$gds $$gds $(LAYER_MAP) --names $(LAYER_PROPERTIES) > $(CHANGE3_BAD)/masks_same.log 2>&1 \
	  || { tail -n 3 $(CHANGE3_BAD)/masks_same.log; exit 1; }
	tail -n 2 $(CHANGE3_BAD)/masks_same.log
	grep -q '^masks: 0 of' $(CHANGE3_BAD)/masks_same.log
	$(CHECK_PYTHON) tests/masks/move_shape.py $$gds $(CHANGE3_BAD)/moved.gds $(LAYER_PROPERTIES) Activ.drawing 0.5
	$(call refuse,$(CHANGE3_BAD)/masks_moved.log,FAIL base layers differ: 1/0 Activ, \
	  $(CHECK_PYTHON) eco/change3/masks.py $$gds $(CHANGE3_BAD)/moved.gds $(LAYER_MAP) --names $(LAYER_PROPERTIES))
	echo "masks: refused a GDS with one Activ shape moved"

# what the fix leaves for the next one: reach of the unused spares against that of 1.2
change3-inventory: $(CHANGE3)/final/pxc.def
	$(call need,$(CHANGE3_USED))
	python3 eco/change2/reach.py $(CHANGE3)/final/pxc.def $(CELL_LEF) $(SPARE_REACH_UM) $(SPARE_MIX) \
	  --used-spares $(CHANGE3_USED) --inventory $(CHANGE3)/inventory.txt

# The chain checks must refuse a used flop that the 1.2 layout leaves out of the chains, the 1.3 layout
# with the used flop left out of the list, and the shift through it with its scan enable tied low.
change3-chains-bad: $(CHANGE3)/final/pxc.def $(CHANGE3)/final/pxc.v
	set -e
	$(call need,$(CHANGE3_USED) $(CHANGE2)/final/pxc.def)
	mkdir -p $(CHANGE3_BAD)
	$(call refuse,$(CHANGE3_BAD)/chains_unstitched.log,is in no chain, \
	  python3 checks/floorplan_check.py flow/settings.tcl $(CHANGE2)/final/pxc.def --scan-log $(SCAN_LOG) \
	  --used-spares $(USED_SAMPLE))
	awk '$$2 !~ /^sg13g2_sdfrbp/' $(CHANGE3_USED) > $(CHANGE3_BAD)/used_without_flop.txt
	flop=$$(awk '$$2 ~ /^sg13g2_sdfrbp/ { print $$1; exit }' $(CHANGE3_USED))
	test -n "$$flop" || { echo "chains: $(CHANGE3_USED) lists no used flop"; exit 1; }
	$(call refuse,$(CHANGE3_BAD)/chains_unlisted.log,$$flop in chain .* is not in the used list, \
	  python3 checks/scan_chains.py $(CHANGE3)/final/pxc.v $(SCAN_LOG) --chains $(SCAN_CHAINS) \
	  --used-spares $(CHANGE3_BAD)/used_without_flop.txt)
	$(call refuse,$(CHANGE3_BAD)/floorplan_unlisted.log,spare flops in a chain, \
	  python3 checks/floorplan_check.py flow/settings.tcl $(CHANGE3)/final/pxc.def --scan-log $(SCAN_LOG) \
	  --used-spares $(CHANGE3_BAD)/used_without_flop.txt)
	sed "/ $$flop (/,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/" $(CHANGE3)/final/pxc.v > $(CHANGE3_BAD)/scan_enable_low.v
	! cmp -s $(CHANGE3)/final/pxc.v $(CHANGE3_BAD)/scan_enable_low.v || { echo "chains: $$flop has no SCE pin"; exit 1; }
	$(call refuse,$(CHANGE3_BAD)/shift_enable_low.log,^scan shift: chain .* [1-9][0-9]* wrong, \
	  $(CHECK_MAKE) scan-shift SCAN_NETLIST=$(CHANGE3_BAD)/scan_enable_low.v USED_SPARES=$(CHANGE3_USED) \
	  CHECKS_BUILD=$(CHANGE3_BAD))
	echo "chains: refused an unstitched used flop, a stitched flop left out of the list and a flop that does not shift"

# the clock tree check must refuse a used flop without a clock on 1.2, and the 1.3 layout with the used
# flop left out of the list
change3-clock-bad: $(CHANGE3)/final/pxc.def
	set -e
	$(call need,$(CHANGE3_USED) $(CHANGE2)/final/pxc.def)
	mkdir -p $(CHANGE3_BAD)
	$(call refuse,$(CHANGE3_BAD)/clock_unclocked.log,is not clocked by clk_core, \
	  $(CHECK_MAKE) clock-tree CHECK_DEF=$(CHANGE2)/final/pxc.def SIGNOFF_OUT=$(CHANGE2)/signoff/pxc_change2 \
	  USED_SPARES=$(USED_SAMPLE) CLOCK_CORNERS=slow_1p08V_125C CHECKS_BUILD=$(CHANGE3_BAD))
	awk '$$2 !~ /^sg13g2_sdfrbp/' $(CHANGE3_USED) > $(CHANGE3_BAD)/used_without_flop.txt
	$(call refuse,$(CHANGE3_BAD)/clock_unlisted.log,has a clock and is not in the used list, \
	  $(CHECK_MAKE) clock-tree CHECK_DEF=$(CHANGE3)/final/pxc.def SIGNOFF_OUT=$(CHANGE3)/signoff/pxc_change3 \
	  USED_SPARES=$(CHANGE3_BAD)/used_without_flop.txt CLOCK_CORNERS=slow_1p08V_125C CHECKS_BUILD=$(CHANGE3_BAD))
	echo "clock tree: refused a used flop without a clock and a clocked spare flop left out of the list"

# A stand-in for the 1.3 layout while it is not built: the 1.2 DEF, netlist and sign-off parasitics with
# the sample's spare flop joined to the nearest clk_core leaf, register file reset, scan enable and chain
# in connectivity alone (no wires). make change3-chains-bad CHANGE3=$(BUILD)/change3-sample and the like
# run the checks on it.
CHANGE3_SAMPLE := $(BUILD)/change3-sample
.PHONY: change3-sample
change3-sample: $(CHANGE2)/final/pxc.def $(CHANGE2)/final/pxc.v
	set -e
	mkdir -p $(CHANGE3_SAMPLE)/final $(CHANGE3_SAMPLE)/plan $(CHANGE3_SAMPLE)/signoff/pxc_change3/parasitics
	cp $(USED_SAMPLE) $(CHANGE3_SAMPLE)/plan/used_spares.txt
	python3 tests/spares/stitch_sample.py $(CHANGE2)/final/pxc.def $(CHANGE2)/final/pxc.v spare_control_flop_0 \
	  $(CHANGE3_SAMPLE)/final/pxc.def $(CHANGE3_SAMPLE)/final/pxc.v \
	  $(foreach corner,$(CLOCK_CORNERS),$(CHANGE2)/signoff/pxc_change2/parasitics/$(corner).spef \
	    $(CHANGE3_SAMPLE)/signoff/pxc_change3/parasitics/$(corner).spef)
