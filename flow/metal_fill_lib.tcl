# Metal fill of a routed level: procedures that both levels' fill stages share
#
# The kit's density rules (IHP SG13G2 layout rules, sections 5.16 to 5.26) ask for 35 to 60% of
# each of Metal1 to Metal5 over the whole layout and 25 to 75% in every 800 x 800 um window, and
# 25 to 70% of TopMetal1 and TopMetal2. The fill shapes are floating metal on the layers' filler
# datatype. They keep the filler rules of sections 5.18, 5.23 and 5.26: Metal(n) filler 1 to 5 um
# wide, 0.42 um apart and from drawn metal; TopMetal filler 5 to 10 um wide, 3 um apart and from
# drawn metal.
#
# Metal1 to Metal5 are filled by flow/fill_shapes.py on the merged layout (density_fill's own
# grid packing reached no more than 24% on the tile's Metal2, which needs 26%). The shapes come
# back as rectangles and are added to the database as fill. Where fill must keep further away
# than the rules' distance to drawn metal (clock nets, nets of the paths nearest the timing
# bound, the next level's areas), the stage writes keep-out boxes that the script takes out of
# the room for fill.

proc fill_keepout_begin {file} {
  set ::fill_keepout_channel [open $file w]
  set ::fill_topmetal_obstacles {}
  set ::fill_keepout_count 0
}

# A keep-out box on a layer, in database units.
proc fill_keepout_box {layer x1 y1 x2 y2} {
  puts $::fill_keepout_channel [format "%s %d %d %d %d" [$layer getName] $x1 $y1 $x2 $y2]
  incr ::fill_keepout_count
}

proc fill_keepout_end {} {
  close $::fill_keepout_channel
  puts "metal fill: $::fill_keepout_count keep-out boxes"
}

# The routing layers from Metal1 up, in order.
proc fill_routing_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers $layer }
  }
  return $layers
}

# Keep-out around every wire segment of a net: on the wire's own layer the box is the segment
# grown by $same um on each side, on the routing layers just below and above it the segment
# grown by $adjacent um, so that no fill lies over or under the wire. The Metal5 segments are kept
# for the TopMetal1 fill as obstacles with that clearance.
proc fill_keepout_net {net same adjacent} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set layers [fill_routing_layers]
  set grow_same [ord::microns_to_dbu $same]
  set grow_adjacent [ord::microns_to_dbu $adjacent]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set boxes 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    if {![string match Metal* [$layer getName]]} continue
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    fill_keepout_box $layer [expr {$x1 - $grow_same}] [expr {$y1 - $grow_same}] \
      [expr {$x2 + $grow_same}] [expr {$y2 + $grow_same}]
    if {[$layer getName] eq "Metal5"} {
      lappend ::fill_topmetal_obstacles [list [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
        [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] $adjacent]
    }
    set index [lsearch -exact $layers $layer]
    foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$neighbour < 0 || $neighbour >= [llength $layers]} continue
      if {![string match Metal* [[lindex $layers $neighbour] getName]]} continue
      fill_keepout_box [lindex $layers $neighbour] [expr {$x1 - $grow_adjacent}] [expr {$y1 - $grow_adjacent}] \
        [expr {$x2 + $grow_adjacent}] [expr {$y2 + $grow_adjacent}]
    }
    incr boxes
  }
  return $boxes
}

# Nets of the clock trees: the tree builder marks them CLOCK.
proc fill_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  return $nets
}

# Nets on the setup paths whose slack at the corner is under the limit, on the flow's own
# extraction. Paths from the ports in $skip_from (scan enable, which sign-off's modes hold
# constant) are left out.
proc fill_critical_nets {corner limit skip_from} {
  set block [ord::get_db_block]
  set names {}
  set ends 0
  foreach path_end [find_timing_paths -path_delay max -corner $corner -slack_max $limit \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    if {[lsearch -exact $skip_from $start] >= 0} continue
    incr ends
    foreach point $points {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { dict set names [get_full_name $net] 1 }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend nets $net }
  }
  puts [format "metal fill: %d nets on the paths to %d endpoints under %.3f ns of setup slack at %s" \
          [llength $nets] $ends $limit $corner]
  return $nets
}

# Fill shapes and their area by layer, beside the layout's area, into a report file; the density
# itself, with the drawn metal, is the kit's density deck's to judge.
proc fill_report {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
  set count {}
  set area {}
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr count $layer
    set a [expr {[ord::dbu_to_microns [$rect dx]] * [ord::dbu_to_microns [$rect dy]]}]
    if {[dict exists $area $layer]} {
      dict set area $layer [expr {[dict get $area $layer] + $a}]
    } else {
      dict set area $layer $a
    }
  }
  set channel [open $file w]
  puts $channel [format "layout area %.1f um2" $die_area]
  puts $channel [format "%-10s %8s %12s %8s" layer shapes area_um2 share_%]
  foreach layer [fill_routing_layers] {
    set name [$layer getName]
    if {![dict exists $count $name]} {
      puts $channel [format "%-10s %8d %12.1f %8.2f" $name 0 0 0]
      continue
    }
    puts $channel [format "%-10s %8d %12.1f %8.2f" $name [dict get $count $name] [dict get $area $name] \
                     [expr {100.0 * [dict get $area $name] / $die_area}]]
  }
  close $channel
  set channel [open $file]
  puts [read $channel]
  close $channel
}

# TopMetal fill in bands between the supply straps
#
# TopMetal1 straps run upright and TopMetal2 straps level, 37.8 um apart. The fill runs in the
# bands between them as columns of squares up to 10 um, 3.05 um apart and from the straps: the
# kit's TopMetal filler is 5 to 10 um wide and 3 um from other TopMetal and other filler
# (sections 5.23 and 5.26); 3.05 is the distance that the kit's own fill script keeps. Each band
# takes as many columns as fit at 5 um or more, of equal width.
#
# axis: x where the straps run upright (bands are x ranges), y where they run level.
# blocked: sorted {low high} ranges in um across the bands where fill may not come (the straps).
# region: {x1 y1 x2 y2} in um that the fill stays inside.
# obstacles: {x1 y1 x2 y2} boxes in um on the layer, or {x1 y1 x2 y2 clearance}; a fill square
# that comes within the clearance of one (by default the fill distance) is left out.
set tm_fill_min 5.0
set tm_fill_max 10.0
set tm_fill_space 3.05

proc tm_band_fill {layer_name axis blocked region obstacles} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} { error "metal fill: no layer $layer_name" }
  lassign $region rx1 ry1 rx2 ry2
  if {$axis eq "x"} {
    set across_low $rx1; set across_high $rx2; set along_low $ry1; set along_high $ry2
  } else {
    set across_low $ry1; set across_high $ry2; set along_low $rx1; set along_high $rx2
  }
  set space $::tm_fill_space
  # free ranges across the bands
  set free {}
  set cursor $across_low
  foreach range [lsort -real -index 0 $blocked] {
    lassign $range low high
    if {$low - $space > $cursor} { lappend free [list $cursor [expr {$low - $space}]] }
    set cursor [expr {max($cursor, $high + $space)}]
  }
  if {$across_high > $cursor} { lappend free [list $cursor $across_high] }
  # squares along the bands
  set pieces {}
  set along [expr {$along_low}]
  while {$along + $::tm_fill_min <= $along_high} {
    set length [expr {min($::tm_fill_max, $along_high - $along)}]
    lappend pieces [list $along [expr {$along + $length}]]
    set along [expr {$along + $length + $space}]
  }
  # obstacles by 50 um bins, each with its clearance
  set bin 50.0
  set bins {}
  foreach obstacle $obstacles {
    lassign $obstacle ox1 oy1 ox2 oy2 clearance
    if {$clearance eq ""} { set clearance $space }
    set box [list [expr {$ox1 - $clearance}] [expr {$oy1 - $clearance}] [expr {$ox2 + $clearance}] [expr {$oy2 + $clearance}]]
    for {set bx [expr {int(floor([lindex $box 0] / $bin))}]} {$bx <= int(floor([lindex $box 2] / $bin))} {incr bx} {
      for {set by [expr {int(floor([lindex $box 1] / $bin))}]} {$by <= int(floor([lindex $box 3] / $bin))} {incr by} {
        dict lappend bins "$bx,$by" $box
      }
    }
  }
  set grid 0.005
  set made 0
  set dropped 0
  foreach range $free {
    lassign $range low high
    set width [expr {$high - $low}]
    if {$width < $::tm_fill_min} continue
    set columns [expr {int(ceil(($width + $space) / ($::tm_fill_max + $space)))}]
    set column [expr {($width - ($columns - 1) * $space) / $columns}]
    if {$column < $::tm_fill_min} {
      incr columns -1
      set column $::tm_fill_max
    }
    set column [expr {floor($column / $grid) * $grid}]
    for {set i 0} {$i < $columns} {incr i} {
      set c1 [expr {$low + $i * ($column + $space)}]
      set c2 [expr {$c1 + $column}]
      foreach piece $pieces {
        lassign $piece a1 a2
        if {$axis eq "x"} {
          set box [list $c1 $a1 $c2 $a2]
        } else {
          set box [list $a1 $c1 $a2 $c2]
        }
        lassign $box x1 y1 x2 y2
        set hit 0
        for {set bx [expr {int(floor($x1 / $bin))}]} {!$hit && $bx <= int(floor($x2 / $bin))} {incr bx} {
          for {set by [expr {int(floor($y1 / $bin))}]} {!$hit && $by <= int(floor($y2 / $bin))} {incr by} {
            if {![dict exists $bins "$bx,$by"]} continue
            foreach obstacle [dict get $bins "$bx,$by"] {
              lassign $obstacle ox1 oy1 ox2 oy2
              if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} { incr dropped; continue }
        set dbu {}
        foreach value $box { lappend dbu [expr {5 * round([ord::microns_to_dbu $value] / 5.0)}] }
        odb::dbFill_create $block 0 0 $layer {*}$dbu
        incr made
      }
    }
  }
  puts "metal fill: $made $layer_name squares in [llength $free] bands, $dropped left out beside other $layer_name shapes"
  return $made
}

# Metal1 to Metal5 fill by flow/fill_shapes.py, one KLayout run a layer, as many side by side as
# the stage has threads, on the DEF of the stage's input and the keep-out file; the rectangles are
# added to the database.
proc fill_metal_layers {def rules keepout cells} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $rules]
  set layers [lmap {match layer} [regexp -all -inline {"(Metal[1-5])"\s*:} [read $channel]] { set layer }]
  close $channel
  set waiting $layers
  set running {}
  set runs {}
  while {[llength $waiting] || [llength $running]} {
    if {[llength $waiting] && [llength $running] < max(1, $::env(THREADS))} {
      set layer [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      set output $::out/metal_fill_$layer.txt
      set log $::out/logs/metal_fill_$layer.log
      set command [list klayout -b -zz -r flow/fill_shapes.py -rd source=$def \
                     -rd tech=$::env(PLATFORM_DIR)/sg13g2.lyt -rd map=$::env(PLATFORM_DIR)/sg13g2.map \
                     -rd lefs=[join [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(MACRO_LEFS)]] \
                     -rd cells=[join $cells] -rd rules=$rules -rd only=$layer -rd keepout=$keepout \
                     -rd output=$output 2>@1]
      lappend running [list $layer [open "|$command" r] $output $log]
      continue
    }
    lassign [lindex $running 0] layer pipe output log
    set running [lrange $running 1 end]
    set text [read $pipe]
    set failed [catch {close $pipe} message]
    set channel [open $log w]
    puts -nonewline $channel $text
    close $channel
    if {$failed} {
      error "metal fill: fill_shapes.py failed on $layer (see $log): $message"
    }
    lappend runs $layer $pipe $output $log
  }
  foreach {layer pipe output log} $runs {
    set layer_object [$tech findLayer $layer]
    set channel [open $output]
    set count 0
    while {[gets $channel line] >= 0} {
      lassign $line name x1 y1 x2 y2
      if {$name ne $layer} { error "metal fill: $output holds a $name shape" }
      odb::dbFill_create $block 0 0 $layer_object $x1 $y1 $x2 $y2
      incr count
    }
    close $channel
    set channel [open $log]
    puts -nonewline [read $channel]
    close $channel
    puts "metal fill: $count $layer rectangles added"
  }
}
