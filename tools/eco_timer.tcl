# ECO timer settings

# Time the inputs of a gate one by one
# Sign-off's timer takes each input alone. With the layout tool's default, which lets inputs that carry one signal
# switch together, a frozen path read 25 ps slower than at sign-off, and the ECO aims at sign-off's reading.
set_joint_inputs 0
