# Hand-off views of release 4.1, their check and their comparison with those of 1.4.
COMPACT_VIEWS := $(COMPACT)/views
# 4.0 keeps 1.3's pins on a new outline, so the comparison lists the outline and pin positions instead of failing
COMPACT_COMPARE := grade133lp/compare_views.py --moves

.PHONY: compact-views compact-views-check compact-views-check-bad compact-views-compare compact-views-compare-bad

# the top module stays pxc, so a chip takes these views or those of 1.3
$(eval $(call grade_views,$(COMPACT),$(COMPACT_SETTINGS)))

compact-views: compact-final
	$(MAKE) --no-print-directory $(COMPACT_VIEWS)/pxc.lef

# each timing model against the layout, by the views check of the latest release
COMPACT_VIEWS_CHECK_VARIABLES = VIEWS_ROOT=$(COMPACT_VIEWS) VIEWS_LAYOUT=$(COMPACT)/final/pxc.odb \
	VIEWS_SETTINGS='$(COMPACT_SETTINGS)'

compact-views-check compact-views-check-bad: compact-%: $(COMPACT)/design.json
	$(COMPACT_MAKE) $* $(COMPACT_VIEWS_CHECK_VARIABLES)

# the 4.1 views against those of 1.4: pin names, directions and layers, the supply pins, both SDC files and the
# Liberty arcs equal, with the outline, every pin move and every arc that moves by more than 2% listed
compact-views-compare: $(CHANGE4_VIEWS)/pxc.lef $(COMPACT_VIEWS)/pxc.lef
	python3 $(COMPACT_COMPARE) $(CHANGE4_VIEWS) $(COMPACT_VIEWS) $(COMPACT)/views-compare

# The comparison must pass the 4.0 views against themselves with nothing listed, pass and list a copy with one arc
# 5% slower and one with clk_core moved 4.2 um along its edge, and refuse a copy with reg_ack on Metal4,
# res_valid as an input, a changed setup uncertainty in the functional SDC or a missing setup arc.
compact-views-compare-bad: $(COMPACT_VIEWS)/pxc.lef
	$(call views_against_themselves,$(COMPACT_COMPARE),$(COMPACT_VIEWS),$(COMPACT)/bad/views,4.0)
	if grep '^compare lef: listed\|^compare lef: moved\|^compare liberty: moved' $$bad/same.log; then
	  echo "compare views: the 4.0 views list differences against themselves"
	  exit 1
	fi
	grep '^compare views: pass' $$bad/same.log \
	  | grep -q ' 0 of [0-9]* moved by more than 2%, .* 0 of [0-9]* signal pins moved$$'
	views=$(COMPACT_VIEWS)
	copies="slower moved layer direction line arc"
	for copy in $$copies; do
	  mkdir -p $$bad/$$copy
	  cp $$views/pxc.lef $$views/pxc_*.sdc $$views/pxc_*.lib $$bad/$$copy/
	done

	# the broken copies
	$(call edit_liberty_arc,cell_rise,slower,$$views/pxc_slow.lib,$$bad/slower/pxc_slow.lib)
	awk '/^  PIN clk_core$$/ { pin = 1 } pin && /^ *RECT / { $$3 = $$3 + 4.2; $$5 = $$5 + 4.2; pin = 0 } { print }' \
	  $$views/pxc.lef > $$bad/moved/pxc.lef
	awk '/^  PIN reg_ack$$/ { pin = 1 } /^  END reg_ack$$/ { pin = 0 } \
	  pin { sub(/^ *LAYER Metal[23] ;/, "      LAYER Metal4 ;") } { print }' $$views/pxc.lef > $$bad/layer/pxc.lef
	sed '/^  PIN res_valid$$/,/^  END res_valid$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' $$views/pxc.lef \
	  > $$bad/direction/pxc.lef
	sed -i '0,/^set_clock_uncertainty -setup 0.2500 clk_core/s//set_clock_uncertainty -setup 0.3000 clk_core/' \
	  $$bad/line/pxc_func.sdc
	$(call edit_liberty_arc,timing_type : setup_rising;,drop,$$views/pxc_fast.lib,$$bad/arc/pxc_fast.lib)

	# each copy passes or fails as it must, with its own line in the log
	for copy in $$copies; do
	  made=0
	  for file in $$bad/$$copy/pxc*; do cmp -s $$file $$views/$${file##*/} || made=1; done
	  [ $$made -eq 1 ] || { echo "compare views: the $$copy copy was not made"; exit 1; }
	  case $$copy in
	    slower) wanted=0 expected='^compare liberty: moved .* slow .* +5\.0%$$' ;;
	    moved) wanted=0 expected='^compare lef: moved clk_core west .* by 4\.200 um$$' ;;
	    layer) wanted=1 expected='FAIL lef pin reg_ack shapes (layer, width, height)' ;;
	    direction) wanted=1 expected='FAIL lef pin res_valid direction: OUTPUT against INPUT' ;;
	    line) wanted=1 expected='FAIL sdc func: a change that the period does not explain' ;;
	    arc) wanted=1 expected='FAIL liberty fast: arc .* only in the old view' ;;
	  esac
	  refused=0
	  python3 $(COMPACT_COMPARE) $$views $$bad/$$copy $$bad/$$copy/out > $$bad/$$copy.log 2>&1 || refused=1
	  if [ $$refused -ne $$wanted ]; then
	    grep -h -m 5 'FAIL' $$bad/$$copy.log
	    echo "compare views: the $$copy copy was $$([ $$refused -eq 1 ] && echo refused || echo passed)"
	    exit 1
	  fi
	  grep -m 1 "$$expected" $$bad/$$copy.log \
	    || { echo "compare views: no line '$$expected' for the $$copy copy"; exit 1; }
	done
	grep -q '^compare liberty: slow: 1 of [0-9]* arcs moved by more than 2%' $$bad/slower.log
	grep -q '^compare lef: listed: 1 of [0-9]* signal pins moved' $$bad/moved.log
	echo "compare views: listed an arc 5% slower and a moved pin, and refused a pin on another layer, a pin of another" \
	  "direction, a changed SDC line and a missing arc"
