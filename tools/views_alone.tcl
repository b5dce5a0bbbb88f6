# Runs a project script of the timing model step (VIEWS_SCRIPT) in laypnr with
# every input of a gate timed alone.
#
# laypnr by default times the inputs of a gate that carry one signal as
# switching together (set_joint_inputs 1), and the sign-off timer, openroad,
# times each input alone. With the default, write_timing_model counted that
# correction twice on one path of release 2.0's layout (run rel30): txr_valid
# reaches port_passed through an AO32x1 whose A1 and B1 share one net. The
# timer corrected that gate's fall by 4.6 ps once, the model by about twice
# that, and the FF model asked 210.5 ps of hold at txr_valid where the timer
# asked 206.9. With every input timed alone, the writer and the timer agree
# within 1.1 ps at every port of both corners on the same layout, and the
# model is what the sign-off timer would give for the block timed flat.
set_joint_inputs 0
source $::env(VIEWS_SCRIPT)
