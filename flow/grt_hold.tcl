# Hold is repaired after the tree, on placement estimates, and after
# routing, on the level's own extraction. Hold repair on the global route's
# estimate added some 240 buffers to the slice, where the routed ECO then
# needed 8 without it, so at this stage only setup is repaired.
set ::env(HOLD_SLACK_MARGIN) -1000
