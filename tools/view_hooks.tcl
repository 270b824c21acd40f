# Router settings of the hand-off views, sourced by flow/views.tcl

# The hand-off models must time the block as the open timer of sign-off
# does, and that one times the inputs of a gate that share a net one by one.
proc time_as_signoff {} {
  set_joint_inputs 0
}
