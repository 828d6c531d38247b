# Timing of the hand-off views and of their check, in laypnr. Sign-off times every input of a gate on its
# own. laypnr by default times inputs that carry one signal as switching together, and write_timing_model
# traces each port alone, so every gate where a port's branches meet counted as such in the model but not
# in the layout's timing: release 1.4's res_ready hold came out 14.2 ps high at slow.
set_joint_inputs 0
