# The flow's tools; tools/README.rst gives their versions and steps.
# mapping goal of synthesis: balanced, area or delay
SYNTH_MAPPING ?= balanced
# instances built for speed inside a balanced design, and the time that their paths give up for it
SYNTH_SPEED_INSTANCES ?=
SYNTH_SPEED_MARGIN ?=
# top module, from the design file of the build (flow/flow.mk)
SYNTH_TOP = $(FLOW_TOP)
# instances whose enables of SYNTH_GATE_BITS or more registers become clock gates; none by default
SYNTH_GATED_INSTANCES ?=
SYNTH_GATE_BITS ?=
# registers of those instances that keep their enable multiplexers; none by default
SYNTH_UNGATED_REGISTERS ?=
SYNTHESIS = SYNTH_MAPPING=$(SYNTH_MAPPING) SYNTH_SPEED_INSTANCES='$(SYNTH_SPEED_INSTANCES)' \
	SYNTH_SPEED_MARGIN=$(SYNTH_SPEED_MARGIN) SYNTH_TOP=$(SYNTH_TOP) \
	$(if $(SYNTH_GATED_INSTANCES),SYNTH_GATED_INSTANCES='$(SYNTH_GATED_INSTANCES)' SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) )$(if \
	$(SYNTH_UNGATED_REGISTERS),SYNTH_UNGATED_REGISTERS='$(SYNTH_UNGATED_REGISTERS)' )gatesyn tools/synth.tcl
LAYOUT := laypnr -exit
EQUIVALENCE = EQUIVALENCE_TOP=$(SYNTH_TOP) tools/equivalence.sh
RTL_EQUIVALENCE := tools/rtl_equivalence.sh
LOG_CHECK := tools/check_log.sh
PICTURE := env QT_QPA_PLATFORM=offscreen openroad -no_init -threads 8
KLAYOUT := klayout -b
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck openroad klayout

.PHONY: tools-present
tools-present:
	for tool in $(TOOL_COMMANDS); do
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }
	done
