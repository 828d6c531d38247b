# Spare cells of the speed grade, placed by flow/spares.tcl from the cluster table of grade133/settings.tcl.
# The reach follows from the grade's budget for a fix's wire (floorplan document, section Speed grade 133).
GRADE133_REACH_UM := 135
GRADE133_SPARE_SPREAD_UM := 18
GRADE133_SRAM_LEF := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
GRADE133_REACH_DEF ?= $(firstword $(wildcard $(GRADE133)/final/pxc.def) $(GRADE133)/detail/pxc.def)

.PHONY: grade133-spare-plan grade133-reach grade133-reach-bad

# the cluster table, made anew from the grade's global placement
grade133-spare-plan: $(GRADE133)/place/pxc.def
	python3 grade133/spare_clusters.py $< $(GRADE133_REACH_UM) $(GRADE133_SPARE_SPREAD_UM) $(CELL_LEF) \
	  $(GRADE133_SRAM_LEF)

# every register within reach of each cell type of the mix
grade133-reach:
	$(call need,$(GRADE133_REACH_DEF))
	echo "reach: $(GRADE133_REACH_DEF)"
	python3 eco/change2/reach.py $(GRADE133_REACH_DEF) $(CELL_LEF) $(GRADE133_REACH_UM) $(SPARE_MIX)

# the same check must refuse the layout with one cluster taken out
GRADE133_REACH_BAD_CLUSTER := lane1combiner1
# the reach check with one cluster taken out of a layout: DEF, cluster, reach in um, bad folder
define reach_refusal
set -e
$(call need,$(1))
mkdir -p $(4)
grep -v '^ *- spare_$(2)_' $(1) > $(4)/no_cluster.def
if cmp -s $(1) $(4)/no_cluster.def; then
  echo "reach: cluster $(2) is not in $(1)"
  exit 1
fi
if python3 eco/change2/reach.py $(4)/no_cluster.def $(CELL_LEF) $(3) $(SPARE_MIX) > $(4)/reach.log 2>&1; then
  cat $(4)/reach.log
  echo "reach: passed a layout without cluster $(2)"
  exit 1
fi
grep FAIL $(4)/reach.log | head -3
echo "reach: refused the layout without cluster $(2)"
endef

grade133-reach-bad:
	$(call reach_refusal,$(GRADE133_REACH_DEF),$(GRADE133_REACH_BAD_CLUSTER),$(GRADE133_REACH_UM),$(GRADE133)/bad)
