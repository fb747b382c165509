# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS, STRAPS AND PINS
# Rails follow the rows on M1 with an M2 twin for the via stack. M5 straps feed the rails and M6
# straps are the partition's supply pins, which the top joins from above over the whole area.
# The drop is set by the rails and the single-cut stacks from M2 to M5 between M5 straps, so the
# M5 pitch decides it. With the partition drawing about 56 mW at TT, straps every 5.4 um left
# hot spots near 0.9% and every 2.16 um near 0.45%, against the partition's share of 0.5%;
# the denser pitch takes about 15% of the M5 tracks.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.54
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
