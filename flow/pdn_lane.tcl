# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS, STRAPS AND PINS
# Rails follow the rows on M1 with an M2 twin for the via stack. M5 straps feed the rails and M6
# straps are the partition's supply pins, which the top joins from above over the whole area.
# At about 3.5 W/mm2 the single-cut stack from M2 to M5 and the M5 to M6 vias carry most of the
# drop, so the straps are dense: every 5.4 um on M5 (7% of its tracks) and every 2.7 um on M6,
# which carries no signals here, for about 0.2% against the partition's 0.5% share.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.675
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
