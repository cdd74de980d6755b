# Setup is repaired on the placed wires before the placement is judged, so
# that the key and reset nets that fan out across a level are buffered for
# timing and not for slew alone. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
