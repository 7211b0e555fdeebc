# Timer settings of the hand-off sessions, sourced ahead of their constraints

# laypnr times the inputs of a gate that carry one signal as switching
# together, and sign-off's timer times each input alone. On 3.0's database,
# under the functional case analysis, that took 17.1 ps off the worst setup
# at SS on sign-off's parasitics, and 50.4 ps off the old SS model's worst path.
set_joint_inputs 0
