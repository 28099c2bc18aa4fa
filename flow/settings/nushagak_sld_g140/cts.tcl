source flow/settings/cts.tcl

# Each SRAM's clock lead, sized from its own read and input slack at
# sign-off of the grade's first layout (run record speed_grade_140): the
# middle of the window in which both keep the flow's 0.1 ns, but no more
# than 0.2 ns above its lower end, where the read has 0.3 ns at sign-off.
set sram_clock_leads {
  g_lane[0].u_lane.u_accumulator_ram.u_macro      0.73
  g_lane[1].u_lane.u_accumulator_ram.u_macro      0.73
  g_lane[2].u_lane.u_accumulator_ram.u_macro      0.82
  g_lane[3].u_lane.u_accumulator_ram.u_macro      0.86
  g_lane[4].u_lane.u_accumulator_ram.u_macro      0.73
  g_lane[5].u_lane.u_accumulator_ram.u_macro      0.82
  g_lane[6].u_lane.u_accumulator_ram.u_macro      0.73
  g_lane[7].u_lane.u_accumulator_ram.u_macro      0.85
  u_integrator.g_history[0].u_history_ram.u_macro 0.86
  u_integrator.g_history[1].u_history_ram.u_macro 0.75
  u_integrator.g_history[2].u_history_ram.u_macro 0.82
  u_integrator.g_history[3].u_history_ram.u_macro 0.73
  u_integrator.u_background_ram.u_macro           0.75
  u_integrator.u_boxcar_ram.u_macro               0.77
  u_noise.u_noise_ram.u_macro                     0.83
}

# built to within half a pad buffer's delay on the tree as built
set sram_clock_tolerance 0.035
set sram_clock_refine 1
