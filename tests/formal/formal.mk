BUILD ?= build
FORMAL_BUILD := $(BUILD)/formal
FORMAL_REG_PORT ?= rtl/pxc_reg_port.sv
FORMAL_JOB := tests/formal/handshake.sby
FORMAL_CHECKS ?= prove live bmc
FORMAL_REACH ?= reach_answer reach_race reach_abandon reach_late_error reach_confirm_drop \
	reach_error_after_access reach_answer_across_reset reach_served_after_reset reach_refused_at_take

.PHONY: formal-handshake formal-handshake-bad

# a check passes only on PASS and a reachability case only on a counterexample trace, so an
# undecided, crashed or missing run fails the target
formal-handshake:
	mkdir -p $(FORMAL_BUILD)
	status=0
	run() {
	  work=$(abspath $(FORMAL_BUILD))/handshake_$$1
	  ( cd $(dir $(FORMAL_JOB)) && FORMAL_REG_PORT=$(abspath $(FORMAL_REG_PORT)) \
	    sby -f $(notdir $(FORMAL_JOB)) -d $$work $$1 ) > $$work.log 2>&1
	  result=$$?
	  time=$$(grep -o 'Elapsed clock time.*' $$work.log | tail -1 | sed 's/.*(\([0-9]*\))$$/\1/')
	}
	for task in $(FORMAL_CHECKS); do
	  run $$task
	  if [ $$result -eq 0 ] && grep -q '^PASS' $$work/status 2>/dev/null; then
	    echo "formal-handshake: $$task PASS in $$time s, $$(grep -o 'engine_0 ([^)]*)' $$work.log | head -1)"
	  else
	    echo "formal-handshake: $$task FAILS (sby exit $$result, see $$work.log)"
	    grep -h 'summary:' $$work.log | tail -5
	    status=1
	  fi
	done
	for task in $(FORMAL_REACH); do
	  run $$task
	  if [ $$result -eq 2 ] && grep -q '^FAIL' $$work/status 2>/dev/null && test -s $$work/engine_0/trace.vcd; then
	    echo "formal-handshake: $$task reached at $$(grep -o 'step [0-9]*$$' $$work.log | tail -1) in $$time s"
	  else
	    echo "formal-handshake: $$task NOT REACHED (sby exit $$result, see $$work.log)"
	    status=1
	  fi
	done
	exit $$status

# the port without its extra cycle after an acknowledge must give a counterexample
FORMAL_BAD_PORT := $(FORMAL_BUILD)/bad/pxc_reg_port.sv

formal-handshake-bad:
	mkdir -p $(dir $(FORMAL_BAD_PORT))
	sed -e 's/port_state <= PORT_CHECK;/port_state <= PORT_IDLE;/' \
	    -e 's/assign answer = port_state == PORT_CHECK && core_ready_seen;/assign answer = port_state == PORT_WAIT \&\& agree \&\& core_ready_seen;/' \
	    rtl/pxc_reg_port.sv > $(FORMAL_BAD_PORT)
	changed=$$(diff rtl/pxc_reg_port.sv $(FORMAL_BAD_PORT) | grep -c '^>')
	if [ "$$changed" -ne 2 ]; then
	  echo "formal-handshake-bad: the port copy has $$changed changed lines, not 2"
	  exit 1
	fi
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) formal-handshake \
	  FORMAL_BUILD=$(FORMAL_BUILD)/bad FORMAL_REG_PORT=$(FORMAL_BAD_PORT) FORMAL_CHECKS=prove FORMAL_REACH= \
	  > $(FORMAL_BUILD)/bad/result.txt 2>&1
	result=$$?
	cat $(FORMAL_BUILD)/bad/result.txt
	work=$(FORMAL_BUILD)/bad/handshake_prove
	if [ $$result -ne 0 ] && grep -q '^FAIL' $$work/status && test -s $$work/engine_0/trace.vcd; then
	  echo "formal-handshake-bad: counterexample in $$work/engine_0/trace.vcd, as required"
	  grep -h 'failed assertion' $$work.log
	else
	  echo "formal-handshake-bad: the broken port was not caught"
	  exit 1
	fi
