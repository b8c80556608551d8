source flow/settings.tcl
read_db $build_dir/final/$design.odb
set report $::env(REPORT)
file mkdir [file dirname $report]
set out [open $report w]
set block [ord::get_db_block]

# INSTANCES
foreach inst [$block getInsts] {
    puts $out "instance [$inst getName] [[$inst getMaster] getName]"
}

# SIGNAL NETS
# Each with its instance pins and ports; supply nets are not in the netlist or the parasitics.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins PIN/[$bterm getName]
    }
    puts $out "net [$net getName] [join $pins]"
}
close $out
