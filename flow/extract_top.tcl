set platform $::env(PLATFORM_DIR)

# LAYOUT
foreach lef [concat $::env(LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, which the extraction would take as none. Each
# cut gets the kit's figure from setRC.tcl, in ohms, as sign-off's extraction has it.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
