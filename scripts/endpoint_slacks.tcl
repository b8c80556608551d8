source flow/settings.tcl
set report $::env(REPORT)
file mkdir [file dirname $report]

# The parasitics come first, as in the session that wrote the constraint views, because the constraints choose the
# clock pins that stand for the mean clock arrival from the timing at hand. They are read again after the
# constraints, whose loads they must follow.
read_corner_views_alone slow
read_db $build_dir/final/$design.odb
read_spef $build_dir/views/${design}_slow.spef
set clock_tree_built 1
read_sdc $::env(SDC)
read_spef $build_dir/views/${design}_slow.spef

# ENDPOINTS
# Late and early slack at every register input and every output
set out [open $report w]
set slacks [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set line [format "%s %s" [get_property $pin slack_max] [get_property $pin slack_min]]
    dict set slacks [get_full_name $pin] $line
    puts $out "[get_full_name $pin] $line"
}
close $out
if {![dict size $slacks]} {
    error "no endpoint is timed"
}

# COMPARISON
# With REFERENCE, every endpoint must have exactly the slacks of that list
if {[info exists ::env(REFERENCE)]} {
    set in [open $::env(REFERENCE)]
    set reference [dict create]
    foreach line [split [string trim [read $in]] \n] {
        if {![regexp {^(.*) (\S+ \S+)$} $line -> name figures]} {
            error "unread line in $::env(REFERENCE): $line"
        }
        dict set reference $name $figures
    }
    close $in
    set differ {}
    dict for {name line} $reference {
        if {![dict exists $slacks $name] || [dict get $slacks $name] ne $line} {
            lappend differ $name
        }
    }
    foreach name [dict keys $slacks] {
        if {![dict exists $reference $name]} {
            lappend differ $name
        }
    }
    puts "endpoints [dict size $slacks], against [dict size $reference] with $::env(REFERENCE)"
    if {[llength $differ]} {
        error "[llength $differ] endpoints time otherwise with $::env(SDC), such as [lrange $differ 0 2]"
    }
    puts "constraints check: passed on $::env(SDC)"
}
