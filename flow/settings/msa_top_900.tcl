# FLOORPLAN
# The 1.2 die, so that the grade drops into the same chip floorplan. The top's
# cells then fill the spine to 50.4% against the 50% that sizes it.
set die_width          247.104
