source flow/settings.tcl
open_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# SWAP
# swapMaster refuses masters with more pins, so each flop is made again as its twin under the same name and wiring.
# Its scan input takes its own output until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} {
        continue
    }
    set name [$inst getName]
    set wiring {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend wiring [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    dict for {pin net} $wiring {
        [$scan findITerm $pin] connect $net
    }
    set output [$scan findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set loop [odb::dbNet_create $block "${name}_scan"]
        $output connect $loop
    }
    [$scan findITerm SCD] connect [$output getNet]
    [$scan findITerm SCE] connect $enable_net
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
    error "scan swap left $left plain flops"
}

save_stage scan_swap
