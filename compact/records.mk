# Regions of release 4.0: the layout of 1.3 against the figures that the plan of 4.0 takes from it, and the
# band table of a 4.0 stage against the plan (make compact-bands STAGE=groute).
STAGE ?= detail
COMPACT_REGION_LEFS := $(filter-out %_tech.lef,$(KIT_LEFS))
COMPACT_REGIONS := python3 compact/regions.py $(addprefix --lef ,$(COMPACT_REGION_LEFS)) \
	--registers grade133/slice/registers.txt
COMPACT_BASELINE_DEF := $(CHANGE3)/final/pxc.def
COMPACT_BASELINE_HALO := $(shell sed -n 's/^set pin_halo \([0-9.]*\)$$/\1/p' flow/settings.tcl)
COMPACT_HALO := $(shell sed -n 's/^set pin_halo \([0-9.]*\)$$/\1/p' compact/settings.tcl)

compact_need = for file in $(1); do test -s $$file || { echo "compact: no $$file"; exit 1; }; done

.PHONY: compact-baseline compact-bands compact-baseline-bad

# The record names run F14, whose layout the release run F16 rebuilt byte for byte, so the DEF must be the
# released one.
compact-baseline:
	set -e
	$(call compact_need,$(COMPACT_BASELINE_DEF))
	grep ' $(COMPACT_BASELINE_DEF)$$' signoff/released.sha256 | sha256sum --check --strict --quiet \
	  || { echo "compact-baseline: $(COMPACT_BASELINE_DEF) is not the released layout of 1.3"; exit 1; }
	$(COMPACT_REGIONS) baseline $(COMPACT_BASELINE_DEF) runs/compact_baseline.rst \
	  --pin-halo $(COMPACT_BASELINE_HALO) --run F14

compact-bands:
	set -e
	$(call compact_need,$(COMPACT)/$(STAGE)/pxc.def)
	$(COMPACT_REGIONS) bands $(COMPACT)/$(STAGE)/pxc.def $(COMPACT)/$(STAGE)/bands.rst \
	  --pin-halo $(COMPACT_HALO) --stage $(STAGE)

# The baseline must refuse 1.3's layout without lane 1's bank 0 macro, and with macro row 1 (both macros,
# their pin halo blockages and the seam blockage) moved 20 um south into its own halo. Row 1 stands at
# y 522.48 um with its halo from 482.48 um and its seam up to 713.82 um. The layout is first read as it is.
compact-baseline-bad:
	set -e
	$(call compact_need,$(COMPACT_BASELINE_DEF))
	bad=$(COMPACT)/bad/baseline
	rm -rf $$bad
	mkdir -p $$bad
	$(COMPACT_REGIONS) baseline $(COMPACT_BASELINE_DEF) $$bad/unchanged.rst --pin-halo $(COMPACT_BASELINE_HALO) \
	  > $$bad/unchanged.log || { cat $$bad/unchanged.log; exit 1; }
	sram='g_lane\\\[1\\\]\.u_lane\.u_bank0\.u_macro'
	count=$$(sed -n 's/^COMPONENTS \([0-9]*\) ;$$/\1/p' $(COMPACT_BASELINE_DEF))
	sed -e "/^ *- $$sram RM_/d" -e "s/ ( $$sram [^ ]* )//g" \
	  -e "s/^COMPONENTS $$count ;$$/COMPONENTS $$((count - 1)) ;/" $(COMPACT_BASELINE_DEF) > $$bad/no_sram.def
	test $$(grep -c ' RM_IHPSG13_1P_512x64_c2_bm_bist ' $$bad/no_sram.def) -eq 7
	sed -e '/u_lane\.u_bank[01]\.u_macro RM_/s/^\( *- .* ( [0-9]* \)522480 ) N ;$$/\1502480 ) N ;/' \
	  -e 's/^\( *- PLACEMENT RECT ( [0-9]* \)482480 ) ( \([0-9]*\) 522480 ) ;$$/\1462480 ) ( \2 502480 ) ;/' \
	  -e 's/^\( *- PLACEMENT RECT ( [0-9]* \)522480 ) ( \([0-9]*\) 713820 ) ;$$/\1502480 ) ( \2 693820 ) ;/' \
	  $(COMPACT_BASELINE_DEF) > $$bad/row_moved.def
	test $$(grep -c ' 502480 ) N ;$$' $$bad/row_moved.def) -eq 2
	test $$(grep -c '^ *- PLACEMENT RECT .* 502480 )' $$bad/row_moved.def) -eq 3
	status=0
	for case in no_sram row_moved; do
	  if $(COMPACT_REGIONS) baseline $$bad/$$case.def $$bad/$$case.rst --pin-halo $(COMPACT_BASELINE_HALO) \
	      > $$bad/$$case.log 2>&1; then
	    echo "compact-baseline-bad: passed $$bad/$$case.def"
	    status=1
	  fi
	done
	grep -q '^regions: FAIL 7 macros (' $$bad/no_sram.log || { cat $$bad/no_sram.log; status=1; }
	grep -q '^regions: FAIL band A between macro rows (um) is 299.80' $$bad/row_moved.log \
	  || { cat $$bad/row_moved.log; status=1; }
	test $$status -eq 0
	echo "compact-baseline-bad: refused one SRAM removed: $$(grep -m1 '^regions: FAIL' $$bad/no_sram.log)"
	echo "compact-baseline-bad: refused row 1 moved 20 um: $$(grep -m1 '^regions: FAIL' $$bad/row_moved.log)"

# Worst paths of 4.0 class by class against 1.3, with the gating checks of the inferred gates as a class of their
# own: make compact-worst-paths RUN=F27 COMMIT=abc1234. The base is 1.3's sign-off output on the layout of run F14.
COMPACT_BASE_SIGNOFF ?= $(CHANGE3)/signoff/pxc_change3
COMPACT_BASE_RUN := F14
COMPACT_BASE_COMMIT := f9734a4

.PHONY: compact-worst-paths compact-power-record compact-power-record-bad

compact-worst-paths:
	set -e
	test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "worst paths: give RUN and COMMIT"; exit 1; }
	python3 runs/worst_paths.py --compare $(COMPACT_BASE_SIGNOFF) $(COMPACT_BASE_RUN) $(COMPACT_BASE_COMMIT) \
	  $(COMPACT_SIGNOFF_OUT) $(RUN) $(COMMIT) runs/compact_worst_paths.rst

# Power of 1.3 and 4.0 by group and by unit, from the sign-off runs alone: runs/compact_power.rst.
COMPACT_POWER := $(COMPACT)/power
compact-power-record:
	set -e
	python3 power/signoff_units.py $(COMPACT_BASE_SIGNOFF) $(COMPACT_POWER)/1.3
	python3 power/signoff_units.py $(COMPACT_SIGNOFF_OUT) $(COMPACT_POWER)/4.0
	python3 power/compare.py runs/compact_power.rst "Power of releases 1.3 and 4.0" \
	  "Power in mW at the typical corner over the workload's stream window, from the sign-off runs: 1.3 on the layout of run F14 and 4.0 in its record run. The units add up each run's instance power (power/signoff_units.py) and meet its group figures within 0.1%." \
	  --groups "By group, sign-off" 1.3=$(COMPACT_BASE_SIGNOFF) 4.0=$(COMPACT_SIGNOFF_OUT) \
	  --units "By unit, sign-off" 1.3=$(COMPACT_POWER)/1.3 4.0=$(COMPACT_POWER)/4.0

# the units must refuse a copy of 4.0's power output with one clock buffer left out of its instances
compact-power-record-bad:
	set -e
	bad=$(COMPACT)/bad/power
	rm -rf $$bad
	mkdir -p $$bad/power
	cp $(COMPACT_SIGNOFF_OUT)/report.json $$bad/
	cp $(COMPACT_SIGNOFF_OUT)/power/clocks.log $$bad/power/
	awk '$$2 == "sg13g2_buf_16" && !dropped { dropped = 1; next } { print }' \
	  $(COMPACT_SIGNOFF_OUT)/power/instances.tsv > $$bad/power/instances.tsv
	if cmp -s $$bad/power/instances.tsv $(COMPACT_SIGNOFF_OUT)/power/instances.tsv; then
	  echo "signoff units: the copy was not made"
	  exit 1
	fi
	if python3 power/signoff_units.py $$bad $$bad/units > $$bad/units.log 2>&1; then
	  echo "signoff units: passed a run with a clock buffer left out"
	  exit 1
	fi
	cat $$bad/units.log
	grep -q '^signoff units: FAIL instances of group clock add up to' $$bad/units.log

# The band table must refuse a copy of the placed 4.0 layout in which every unnamed cell of synthesis stands twice
# on its site, which lifts both bands above the placer's target. The layout is first read as it is.
.PHONY: compact-bands-bad
compact-bands-bad:
	set -e
	$(call compact_need,$(COMPACT)/detail/pxc.def)
	bad=$(COMPACT)/bad/bands
	rm -rf $$bad
	mkdir -p $$bad
	$(COMPACT_REGIONS) bands $(COMPACT)/detail/pxc.def $$bad/unchanged.rst --pin-halo $(COMPACT_HALO) \
	  > $$bad/unchanged.log || { cat $$bad/unchanged.log; exit 1; }
	awk '/^COMPONENTS [0-9]+ ;$$/ { section = 1 } /^END COMPONENTS/ { section = 0 } \
	  { print } section && /^ *- _[0-9]+_ sg13g2_/ { sub(/- _/, "- _0"); print; copies++ } \
	  END { if (!copies) exit 1 }' $(COMPACT)/detail/pxc.def > $$bad/doubled.def
	declared=$$(sed -n 's/^COMPONENTS \([0-9]*\) ;$$/\1/p' $(COMPACT)/detail/pxc.def)
	copies=$$(grep -c "^ *- _0[0-9]*_ sg13g2_" $$bad/doubled.def)
	sed -i "s/^COMPONENTS $$declared ;$$/COMPONENTS $$((declared + copies)) ;/" $$bad/doubled.def
	grep -q "^COMPONENTS $$((declared + copies)) ;$$" $$bad/doubled.def
	if $(COMPACT_REGIONS) bands $$bad/doubled.def $$bad/doubled.rst --pin-halo $(COMPACT_HALO) > $$bad/doubled.log 2>&1; then
	  echo "compact-bands-bad: passed the layout with its cells doubled"
	  exit 1
	fi
	grep -m 2 'FAIL' $$bad/doubled.log
	grep -q '^regions: FAIL .*density at global placement' $$bad/doubled.log
