# The lane clock mux was fixed at the centre in the floorplan; nothing else is held.
