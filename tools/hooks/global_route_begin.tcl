# The repair on global routes buffers long nets against crosstalk unless the
# level's settings turn that off.
if {!$::crosstalk_cures} {
  set_signoff_parts -noise_cures 0
}
