# Layout tool settings for the partition's placement, kept in the database for every later stage

# Setup repair took out the buffer behind lp_dn and left the port on logic; set_dont_touch on
# buffer_ports' cells did not stop it.
set_opt_config -keep_port_buffers 1

# At global route a higher price for near misses once had every cell sized again for two ends a
# few ps short (RSZ-9969), and SLVT went from 15% to 33%.
set_opt_config -area_per_period 1.2
