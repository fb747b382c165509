source flow/common.tcl

# NETLIST
foreach lef [concat $::env(LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $results/synth.v
link_design $level
read_constraints $::env(SDC)
source $platform/setRC.tcl

# OUTLINE, MACROS, PINS AND TAPS
source flow/floorplan_$level_tag.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

report_stage 1_floorplan
write_stage 1_floorplan
