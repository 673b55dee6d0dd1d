# VIEW HOOKS
# What the top's timing views ask of the router beyond OpenSTA's commands.

# GATE INPUTS ONE AT A TIME
# The router times the inputs of a gate that carry one signal as switching together, which OpenSTA
# does not. On the AXI4-Lite input paths through AO32 and AO332 gates that read the top's hold
# 6 to 10 ps earlier than flat timing in OpenSTA did, and the view carried it.
# The top's views are written with each input timed on its own, as OpenSTA, which the hand-off's
# flat timing uses, reads them.
proc time_gate_inputs_apart {} {
  set_joint_inputs 0
}
