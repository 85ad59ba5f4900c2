# Timing views of ECO 2's partition
# The place-and-route tool's timer adds a delay where two inputs of one gate carry one signal and
# switch together, as synthesis leaves them on AO32 and similar cells. The sign-off timer times such
# inputs one by one, and the top is signed off with these views, so they are written the same way.
set_joint_inputs 0
