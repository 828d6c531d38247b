# simulator runs of the project's own checks: $(call NAME,TOP,SEED) FILES PLUSARGS
# Both start every register at X. The netlist run leaves out the cells' specify blocks, whose
# delays are all zero.
FOUR_STATE_SIM = poppy sim --threads 3 --seed $(2) --top $(1) +define+FUNCTIONAL
NETLIST_SIM = poppy sim --threads 3 --seed $(2) --top $(1) +define+FUNCTIONAL -nospecify

# the bench in four states
SIMULATE = poppy sim --threads 2 +define+FUNCTIONAL

# The bench on a gate-level netlist in two states, compiled once. Each net's switching is recorded
# as SAIF once the run's own top starts the dump; the cells are the kit's models.
ACTIVITY_COMPILE = poppy verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -j 4 -O1 \
	--x-initial unique --x-assign unique +define+FUNCTIONAL --top-module $(1) --Mdir $(2)
ACTIVITY_RUN = $(1)/V$(2)
