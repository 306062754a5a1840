set placed_utilization_band {0.30 0.40}
