# Decap cells beside the clock tree's drivers, the strongest first. The sourcing stage places them before detailed
# routing, so that the router keeps its Metal1 clear of their shapes.
set block [ord::get_db_block]
set decap_masters [lmap name $decap_cells { [ord::get_db] findMaster $name }]

# OCCUPIED SITES
set row_ys {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_span([$box yMin]) [list [$box xMin] [$box xMax] [$box yMax]]
    lappend row_ys [$box yMin]
}
set row_ys [lsort -unique -integer $row_ys]
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    foreach y $row_ys {
        if {[lindex $row_span($y) 0 2] > [$box yMin] && $y < [$box yMax]} {
            lappend occupied($y) [list [$box xMin] [$box xMax]]
        }
    }
}

# Rows that a macro cuts stand as several segments at one height
proc free_span {y x0 x1} {
    set left $x0
    set right $x0
    foreach segment $::row_span($y) {
        lassign $segment start end
        if {$start <= $x0 && $x1 <= $end} {
            lassign $segment left right
        }
    }
    foreach interval $::occupied($y) {
        lassign $interval start end
        if {$end <= $x0 && $end > $left} { set left $end }
        if {$start >= $x1 && $start < $right} { set right $start }
    }
    return [list $left $right]
}

proc overlaps_blockage {x0 y0 x1 y1} {
    foreach box $::blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

# DRIVERS
set drivers {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_(\d+)$} $name -> strength]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    lappend drivers [list $strength $inst]
}
set drivers [lsort -integer -decreasing -index 0 $drivers]

# PLACEMENT
set count 0
set area 0
foreach entry $drivers {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set y [$box yMin]
    if {![info exists occupied($y)]} continue
    lassign [free_span $y [$box xMin] [$box xMax]] left right
    foreach side {left right} {
        foreach master $decap_masters {
            set width [$master getWidth]
            if {$side eq "left"} {
                set x [expr {[$box xMin] - $width}]
                if {$x < $left} continue
            } else {
                set x [$box xMax]
                if {$x + $width > $right} continue
            }
            if {[overlaps_blockage $x $y [expr {$x + $width}] [expr {$y + [$master getHeight]}]]} continue
            set decap [odb::dbInst_create $block $master "decap_$count"]
            $decap setOrient [$inst getOrient]
            $decap setLocation $x $y
            $decap setPlacementStatus PLACED
            lappend occupied($y) [list $x [expr {$x + $width}]]
            incr count
            set area [expr {$area + $width * [$master getHeight]}]
            break
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "decap cells: %d beside %d clock drivers, %.0f um2" $count [llength $drivers] [expr {double($area) / $dbu / $dbu}]]
global_connect
check_placement
