# simulator runs of the project's own checks: $(call NAME,TOP,SEED) FILES PLUSARGS
# Both start every register at X. The netlist run leaves out the cells' specify blocks, whose
# delays are all zero.
FOUR_STATE_SIM = poppy sim --threads 3 --seed $(2) --top $(1) +define+FUNCTIONAL
NETLIST_SIM = poppy sim --threads 3 --seed $(2) --top $(1) +define+FUNCTIONAL -nospecify

# the bench in four states
SIMULATE = poppy sim --threads 2 +define+FUNCTIONAL
