source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $::env(DEF)

set die [ord::get_die_area]
save_image -area $die -resolution 3.0 $::env(PNG)
