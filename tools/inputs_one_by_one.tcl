# Gate inputs timed one by one
set_joint_inputs 0
