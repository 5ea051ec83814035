# Router settings for the block's timing models, sourced by flow/views.tcl
# through VIEW_HOOK (flow.mk)
#
# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default), which makes such a gate faster
# on the early side than sign-off's timer, which takes each input alone. A
# level whose settings give view_single_inputs 1 writes its models with the
# inputs taken one by one, as sign-off times the block. Other levels keep
# the default, and their models stay as they were released.
if {[info exists ::view_single_inputs] && $::view_single_inputs} {
  set_joint_inputs 0
  puts "views: inputs of a gate that carry one signal are timed one by one"
}
