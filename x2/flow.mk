# The derivative's layout: the flow's stages in a make of their own, with the derivative's design file, build
# folder, settings and register list. The sign-off configuration names the derivative for the early run.
X2_SETTINGS := x2/settings.tcl
X2_SLICE_REGISTERS := x2/slice/registers.txt
X2_MAKE := $(MAKE) --no-print-directory BUILD=$(X2) DESIGN_FILE=$(X2)/design.json FLOW_SETTINGS=$(X2_SETTINGS) \
	SLICE_REGISTERS=$(X2_SLICE_REGISTERS) CONFIG=$(X2_CONFIG) FLOORPLAN_FILES=
X2_STAGES := synth slice-list floorplan place detail equivalence place-report floorplan-check cts groute route eco \
	final early

.PHONY: $(addprefix x2-,$(X2_STAGES))

$(addprefix x2-,$(X2_STAGES)): x2-%: $(X2)/design.json
	$(X2_MAKE) $*
