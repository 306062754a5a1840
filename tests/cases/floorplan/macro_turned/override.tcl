set scan_chains        1
set pin_groups {
  {west  0.02 0.98 {scan_in*}}
}
set placed_utilization_band {0.0 1.0}
