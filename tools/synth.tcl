lassign $argv design_json sdc_file out_dir threads macros defines

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LIBRARIES
# The cell library goes first, since it sets the units; the macros come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
}

# Scan twins are swapped in after the floorplan, so synthesis maps to plain flops. No latches, three-state drivers,
# or inferred clock gates; the instantiated gates stay. The delay cells are kept for hold repair in layout.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sighold sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# SOURCES
set text [read [open $design_json]]
regexp {"top"\s*:\s*"([^"]+)"} $text -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed
set files [lmap {whole name} [regexp -all -inline {"([^"]+)"} $listed] { set name }]
read_rtl -top $top {*}[concat {*}[lmap name $defines { list -define $name }]] {*}$files

# REGISTERS
# Every register of the RTL keeps its name and polarity, so the sign-off's register check and the equivalence
# check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set_dont_touch $gate
}

# BUILD
file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v

# Constraints travel with the netlist
foreach file [glob [file dirname $sdc_file]/*.sdc] {
    file copy -force $file $out_dir/
}
