lassign $argv design_json unit out_file threads macros defines

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
}
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sighold sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ONE UNIT ALONE
# The same register policy as the block's synthesis; the unit's ports get a fifth of the core period each.
set text [read [open $design_json]]
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed
set files [lmap {whole name} [regexp -all -inline {"([^"]+)"} $listed] { set name }]
read_rtl -top $unit {*}[concat {*}[lmap name $defines { list -define $name }]] {*}$files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads
synthesize -effort medium -period 8.70
report_cell_usage -flat > $out_file
