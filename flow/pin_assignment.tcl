# Signal pins from a committed assignment file (scripts/pin_assignment.py)

proc place_assigned_pins {file} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # entries
    set entries {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
        lassign $fields name edge order layer x y width height status
        if {[llength $fields] != 9 || $status ni {placed fixed}} {
            error "pins: cannot read the line '$line' of $file"
        }
        if {[dict exists $entries $name]} { error "pins: $file assigns $name twice" }
        dict set entries $name [list $layer $x $y $width $height $status]
    }
    close $channel

    # every signal port has an entry, and every entry a port
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { dict set ports [$bterm getName] $bterm }
    }
    set unassigned {}
    foreach name [dict keys $ports] {
        if {![dict exists $entries $name]} { lappend unassigned $name }
    }
    set strays {}
    foreach name [dict keys $entries] {
        if {![dict exists $ports $name]} { lappend strays $name }
    }
    set problems {}
    if {[llength $unassigned]} { lappend problems "no entry in $file for the ports [join $unassigned]" }
    if {[llength $strays]} { lappend problems "no port for the entries [join $strays] of $file" }
    if {[llength $problems]} { error "pins: [join $problems {, and }]" }

    # placement, in the block's port order
    foreach name [dict keys $ports] {
        lassign [dict get $entries $name] layer x y width height status
        set placed [expr {$status eq "placed" ? "-placed_status" : ""}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] {*}$placed

        # place_pin lengthens a pin under the layer's least area, so every shape is read back.
        set bpins [[dict get $ports $name] getBPins]
        set box [[lindex $bpins 0] getBBox]
        set wanted [lmap value [list [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}] \
            [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]] { expr {round($value * $dbu)} }]
        if {[llength $bpins] != 1 || [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $wanted} {
            error "pins: $name was placed at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not at $wanted (database units)"
        }
    }
    puts "pins: [dict size $ports] placed from $file"
}
