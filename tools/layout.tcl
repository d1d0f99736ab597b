# Steps that need the layout tool's own commands or options, called from the flow's stage scripts

# The tree builder spends skew on data paths unless -max_skew bounds it. With buffers_only, it
# builds of buffers alone, so that a clock port keeps a buffer for its first cell, and it copies
# no gate of the clock network.
# A list of cells, where given, is all that the tree may be built of.
proc build_clock_tree {leaf_size max_skew {buffers_only 0} {cells {}}} {
  set cell_option {}
  if {[llength $cells]} {
    set cell_option [list -buf_list $cells]
  }
  if {$buffers_only} {
    clock_tree_synthesis -sink_clustering_size $leaf_size -max_skew $max_skew -no_inverters -no_gate_clones {*}$cell_option
  } else {
    clock_tree_synthesis -sink_clustering_size $leaf_size -max_skew $max_skew {*}$cell_option
  }
}

# Repair in laypnr also buffers long nets and slow edges against crosstalk, which sign-off,
# timing by Liberty tables alone, does not judge. Its aim at such a sign-off turns that off. The
# setting is kept in the database, so later stages keep it.
proc aim_at_table_signoff {} {
  set_signoff_aim -placed
}

# opens, dead ends and rings in the routed metal
proc count_wiring_faults {} {
  return [check_wiring]
}

# router markers that remain after detailed routing, cured where the router can
proc finish_routing {} {
  return [finish_route]
}

# Abstract of a block whose layers below the supply straps are closed, but for the
# real shapes within the edge band, where the pins are reached.
proc write_block_abstract {file edge} {
  write_abstract_lef -edge_detail $edge $file
}

# The view writers put the tool's version on the first line. It is dropped, so that the
# committed copies of the views change only with the layout.
proc version_line {line} {
  return [string match *generated-by:* $line]
}

proc drop_version_line {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regsub {^[^\n]*generated-by:[^\n]*\n} $text {} text]} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }
}

# Setup repair in laypnr sizes and buffers the whole design for slack in hand once the worst
# path comes near its aim, even where every path meets. -few_cells keeps it to the paths that
# fail the margin.
# It weighs area against period, 1.2 % of area for 1 % of period by default, and stops where a
# step costs more (RSZ-9933). A weight, where given, holds for this repair alone.
proc repair_failing_setup {margin {area_per_period {}}} {
  if {$area_per_period ne ""} {
    set_opt_config -area_per_period $area_per_period
  }
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -few_cells
  if {$area_per_period ne ""} {
    set_opt_config -area_per_period 1.2
  }
}
