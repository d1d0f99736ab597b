# Extraction of a routed level with the parasitics that sign-off times
#
# The platform's setRC.tcl gives the cuts about 2 ohms for the wire estimates, and each stage's
# database keeps that. The technology LEF gives them 20 (Via1 to Via4), 22 (Cont), 4 (TopVia1)
# and 2.2 (TopVia2), which sign-off's extraction uses, so they are read from it again here.

# The LEF is read line by line. A pattern from LAYER to "END name" ran on to the vias named after
# the layer (END Via1_DC2R), so Via2 to TopVia2 kept the platform's 2 ohms and less.
proc kit_cut_resistances {} {
    set cuts {}
    set layer ""
    set channel [open $::env(TECH_LEF)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer eq ""} {
            continue
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
            dict set cuts $layer ""
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $channel
    if {[dict size $cuts] == 0} {
        error "extraction: no cut layer in $::env(TECH_LEF)"
    }
    dict for {name ohms} $cuts {
        if {$ohms eq ""} { error "extraction: cut layer $name has no resistance in $::env(TECH_LEF)" }
    }
    return $cuts
}

# The wire estimates of placement, trees and global routing take the LEF's resistance for the
# contacts and Via1 only and keep the platform's for the cuts above. With the LEF's 20 ohms on
# Via2 to Via4, the global-route estimates read the top's hold 0.37 ns worse than at placement
# and took 1,017 more hold buffers than the routed layout needs (trial P3 in
# runs/release_2_3.rst). The routed extraction takes every cut from the LEF, as sign-off does.
proc estimate_cut_resistances {} {
    return [dict filter [kit_cut_resistances] key Cont Via1]
}

proc extract_routed {rules spef} {
    dict for {name ohms} [kit_cut_resistances] {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}

# Sign-off times the slow corner with 12% more wire capacitance than the extraction and the fast
# corner with 12% less. Each corner reads a copy of the SPEF with that scale in its unit.
proc read_corner_parasitics {spef scales} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    foreach {corner scale} $scales {
        set scaled $text
        if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
            error "extraction: no *C_UNIT 1 PF line in $spef"
        }
        set copy [file rootname $spef]_$corner.spef
        set channel [open $copy w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $copy
        file delete $copy
    }
}

# The wire estimates of the platform's setRC.tcl, each corner's capacitance scaled as sign-off
# scales it. An empty corner name sets the values for every corner.
proc scale_estimates {scales} {
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $channel] "\n"]
    close $channel
    set count 0
    foreach line $lines {
        if {![regexp {^set_(layer|wire)_rc (-layer \S+|-signal|-clock) -resistance (\S+) -capacitance (\S+)$} \
                  $line -> kind what resistance capacitance]} continue
        foreach {corner scale} $scales {
            set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
            set_${kind}_rc {*}$what -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$options
        }
        incr count
    }
    if {$count != 7} {
        error "extraction: expected 7 wire values in setRC.tcl, read $count"
    }
}
