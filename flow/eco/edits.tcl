# Netlist edits of an ECO on a routed database, sourced before the change's own edits.tcl

set eco_touched {}
set eco_added {}

proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_touched $net] < 0} {
    lappend ::eco_touched $net
  }
}

proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_pin {instance pin} {
  set iterm [[eco_instance $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $instance has no pin $pin"
  }
  return $iterm
}

# A change names each spare it uses by name, cell and place, so that it stops on a base that
# differs from the one it was written for.
proc eco_spare {name master x y} {
  set inst [eco_instance $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] inst_x inst_y
  set found [list [[$inst getMaster] getName] [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}]]
  if {[[$inst getMaster] getName] ne $master || $inst_x != round($x * $dbu) || $inst_y != round($y * $dbu)} {
    error "ECO: spare $name is $found, expected $master at $x $y"
  }
  if {![string match spare_* $name]} {
    error "ECO: $name is not a spare cell"
  }
  return $inst
}

# The same for a connection of the base that the change reads or cuts.
proc eco_expect {instance pin net_name} {
  set net [[eco_pin $instance $pin] getNet]
  set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
  if {$found ne $net_name} {
    error "ECO: $instance/$pin is on $found, expected $net_name"
  }
}

# A net that the change names is made if it does not exist yet.
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The spare stage marks spare gates and their tie nets dont_touch. A spare that an edit
# reaches is logic like any other and loses its mark, while a tie net keeps its own, since
# it still holds the other spares' inputs.
proc eco_rewire {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  set held {}
  foreach touched [list $old $net] {
    if {$touched ne "NULL"} {
      dict set held $touched [$touched isDoNotTouch]
      $touched setDoNotTouch 0
      eco_touch $touched
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  dict for {touched mark} $held {
    $touched setDoNotTouch $mark
  }
}

proc eco_disconnect {instance pin} {
  eco_rewire [eco_pin $instance $pin] NULL
}

# Moves a pin from its net, a spare's tie net for instance, onto another.
proc eco_connect {instance pin net_name} {
  eco_rewire [eco_pin $instance $pin] [eco_net $net_name]
}

# New cells start at the given point, in microns, and are legalized among the locked ones.
proc eco_add_cell {master_name name x y} {
  if {$::eco_kind ne "cells"} {
    error "ECO: a metal-only change adds no cell ($name)"
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_added $inst
  return $inst
}

# name, cell, place and orientation of every instance
proc eco_cell_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $record]
}
