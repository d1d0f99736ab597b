# Utilization of the floorplan's regions, found again from the macros' places

proc region_boxes {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set tables {}
    set banks {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            RM_IHPSG13_1P_256x64_c2_bm_bist { lappend banks [list [$inst getName] [$inst getBBox]] }
            RM_IHPSG13_1P_512x64_c2_bm_bist { lappend tables [$inst getBBox] }
        }
    }
    set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
    set north [[$block findInst u_tile0] getBBox]
    set south [[$block findInst u_tile2] getBBox]
    set column_right [[lindex $banks 0] xMax]
    set boxes {}

    # each bank lies right above its lane's table
    set lane 0
    foreach bank $banks {
        foreach table $tables {
            if {[$table yMax] < [$bank yMin] && [$bank yMin] - [$table yMax] < [$table dy]} {
                lappend boxes [list "lane $lane strip" [$core xMin] [$table yMax] $column_right [$bank yMin]]
            }
        }
        incr lane
    }
    set above {}
    set below {}
    foreach box [concat $tables $banks] {
        if {[$box yMin] > [$south yMax]} { lappend above [$box yMin] }
        if {[$box yMax] <= [$south yMax]} { lappend below [$box yMax] }
    }
    set above [lsort -integer $above]
    set below [lsort -integer $below]
    lappend boxes [list "input section" [$core xMin] [lindex $below end] $column_right [lindex $above 0]]
    lappend boxes [list "channel" $column_right [$core yMin] [$north xMin] [$core yMax]]
    lappend boxes [list "spine" [$north xMin] [$south yMax] [$core xMax] [$north yMin]]
    return $boxes
}

proc report_regions {file} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set report [open $file w]
    puts $report [format "%-18s %10s %10s %6s" region rows_um2 cells_um2 util]
    foreach box [region_boxes] {
        lassign $box name x1 y1 x2 y2
        set rows 0.0
        foreach row [$block getRows] {
            set r [$row getBBox]
            set dx [expr {min($x2, [$r xMax]) - max($x1, [$r xMin])}]
            set dy [expr {min($y2, [$r yMax]) - max($y1, [$r yMin])}]
            if {$dx > 0 && $dy > 0} { set rows [expr {$rows + double($dx) * $dy}] }
        }
        set cells 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set b [$inst getBBox]
            set x [expr {([$b xMin] + [$b xMax]) / 2}]
            set y [expr {([$b yMin] + [$b yMax]) / 2}]
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set cells [expr {$cells + double([$b dx]) * [$b dy]}]
            }
        }
        set area [expr {$dbu * $dbu}]
        puts $report [format "%-18s %10.0f %10.0f %5.1f%%" $name [expr {$rows / $area}] [expr {$cells / $area}] \
            [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
    }
    close $report
}
