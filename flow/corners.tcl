# CORNERS
# Repair and reports after the placement see the slow and the fast corner at
# once. The libraries are read per corner here, before the common load, which
# then reads none.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
