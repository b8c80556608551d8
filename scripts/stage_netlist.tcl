source flow/settings.tcl
set stage $::env(STAGE)
read_views
read_db $build_dir/$stage/$design.odb
write_verilog $build_dir/$stage/$design.v
