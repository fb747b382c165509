# The lane clock mux was fixed at the centre in the floorplan; nothing else is held.

# Every input keeps its own buffer through the repairs of all later stages, and near misses are
# priced like any other miss. These are the layout tool's own settings.
source $::env(LAYOUT_HOOKS)/place_lane.tcl
