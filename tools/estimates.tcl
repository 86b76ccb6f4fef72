# the layout tool's wire estimates. Its own (forecast) model is what its tree builder and repairs are
# tuned to; on the clock trees of r12 to r14 it came up to 0.6 ns earlier than the sign-off's extraction,
# where its OpenROAD model, which times wires by the platform's values alone, came within 0.13 ns.
proc use_platform_estimates {} {
  set_estimate_model openroad
}
proc use_tool_estimates {} {
  set_estimate_model forecast
}
