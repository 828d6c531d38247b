# Worst paths of release 2.1 class by class against release 2.0, followed by the excerpt of 2.1's run:
# make grade133lp-worst-paths RUN=F24 COMMIT=abc1234 BASE_RUN=F17 BASE_COMMIT=d977299. Both runs must have a
# verdict, since the timing folders of a run that is still going may be half written.
GRADE133LP_WORST_PATHS_BASE ?= $(GRADE133)/signoff/pxc133
GRADE133LP_WORST_PATHS_OUT ?= $(GRADE133LP)/signoff/pxc133lp
GRADE133LP_WORST_PATHS_REPORTS := report.json timing/func/slow_1p08V_125C/sta.tsv \
	timing/func/slow_1p08V_125C/setup.rpt timing/func/fast_1p32V_m40C/sta.tsv timing/shift/fast_1p32V_m40C/sta.tsv

.PHONY: grade133lp-worst-paths grade133lp-worst-paths-bad

grade133lp-worst-paths:
	set -e
	test -n "$(RUN)" -a -n "$(COMMIT)" -a -n "$(BASE_RUN)" -a -n "$(BASE_COMMIT)" || \
	  { echo "worst paths: give RUN, COMMIT, BASE_RUN and BASE_COMMIT"; exit 1; }
	python3 runs/worst_paths.py --compare $(GRADE133LP_WORST_PATHS_BASE) $(BASE_RUN) $(BASE_COMMIT) \
	  $(GRADE133LP_WORST_PATHS_OUT) $(RUN) $(COMMIT) runs/grade133lp_worst_paths.rst

# The comparison must refuse a copy of the run whose first SRAM read from lane 0's bank 0 ends in lane 1's
# capture row, a path that fits no class. The copy is first read as it is.
grade133lp-worst-paths-bad:
	set -e
	bad=$(GRADE133LP)/bad/worst-paths
	rm -rf $$bad
	for report in $(GRADE133LP_WORST_PATHS_REPORTS); do
	  mkdir -p $$bad/$$(dirname $$report)
	  cp $(GRADE133LP_WORST_PATHS_OUT)/$$report $$bad/$$report
	done
	python3 runs/worst_paths.py --compare $(GRADE133LP_WORST_PATHS_BASE) base base $$bad copy copy $$bad/copy.rst \
	  > $$bad/copy.log
	read='^slack\t.*g_lane\[0\]\.u_lane\.u_bank0\.u_macro\/A_DOUT'
	sed -i "0,/$$read/{/$$read/s/g_lane\[0\]\.u_lane\.capture_bank0\[/g_lane[1].u_lane.capture_bank0[/}" \
	  $$bad/timing/func/slow_1p08V_125C/sta.tsv
	if python3 runs/worst_paths.py --compare $(GRADE133LP_WORST_PATHS_BASE) base base $$bad crossed crossed \
	  $$bad/crossed.rst > $$bad/crossed.log 2>&1; then
	  echo "worst paths: passed a read into another lane's capture row"
	  exit 1
	fi
	cat $$bad/crossed.log
	grep -q '^worst paths: 1 of .* paths in func at slow_1p08V_125C of run crossed fit no class$$' $$bad/crossed.log
	grep -q 'u_bank0\.u_macro/A_DOUT\[[0-9]*\] -> g_lane\[1\]\.u_lane\.capture_bank0\[' $$bad/crossed.log
