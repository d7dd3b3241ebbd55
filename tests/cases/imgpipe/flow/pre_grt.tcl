# power recovery with two corners

# The stock power recovery reports power without a scene, which stops a run with two corners.
if {[info commands flow_report_power] eq ""} {
  rename report_power flow_report_power
  proc report_power {args} { flow_report_power -scene slow {*}$args }
}

# Power recovery downsizes drivers with no regard to slew and capacitance limits, and takes setup
# slack below the flow's margin, after the last repair. Repair both again inside the same incremental
# route, so that new buffers are legalised and routed with the rest.
if {[info commands flow_recover_power_helper] eq ""} {
  rename recover_power_helper flow_recover_power_helper
  proc recover_power_helper {} {
    flow_recover_power_helper
    repair_design_helper
    repair_timing_helper
    detailed_placement
  }
}
