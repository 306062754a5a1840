set pin_groups {
  {east  0.52 0.98 {lane0_*}}
}
