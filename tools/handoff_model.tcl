# Model writer settings

# Time the inputs of a gate that carry one signal one by one, as the sign-off
# timer does. The writer's default treats them as switching together, which
# put the top's early AHB arcs 6 ps and its late ones 10 ps off that timer.
set_joint_inputs 0
