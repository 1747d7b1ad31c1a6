# Timer settings of the hand-off SDC check

# Time each arc from its own input where one net drives two pins of a cell, as sign-off's timer does
set_joint_inputs 0
