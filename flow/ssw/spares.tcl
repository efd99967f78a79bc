# Spare cell clusters of ssw

# Place one cluster of spare cells in rows of at most this width, um
set spare_row_width 34.0

# Find every spare cell, by its name prefix
proc spare_insts {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    set inst
  }
}

# Find the spans of the rows at each height, in database units
proc row_spans {} {
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $spans
}

# Test whether a box lies wholly on rows and clear of every blockage
proc cluster_fits {spans blockages x0 y0 x1 row_count row_height} {
  for {set row 0} {$row < $row_count} {incr row} {
    set y [expr {$y0 + $row * $row_height}]
    if {![dict exists $spans $y]} { return 0 }
    set covered 0
    foreach span [dict get $spans $y] {
      lassign $span start end
      if {$start <= $x0 && $x1 <= $end} { set covered 1 }
    }
    if {!$covered} { return 0 }
  }
  set y1 [expr {$y0 + $row_count * $row_height}]
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
  }
  return 1
}

# Lay out the cells of one cluster in rows: a list of {master row x} with x
# in sites from the cluster's west edge
proc cluster_layout {mix site_width} {
  global spare_row_width
  set db [ord::get_db]
  set layout {}
  set row 0
  set used 0.0
  foreach {master count} $mix {
    set width [ord::dbu_to_microns [[$db findMaster $master] getWidth]]
    for {set k 0} {$k < $count} {incr k} {
      if {$used > 0 && $used + $width > $spare_row_width} {
        incr row
        set used 0.0
      }
      lappend layout [list $master $k $row [expr {round($used / $site_width)}]]
      set used [expr {$used + $width}]
    }
  }
  return $layout
}

# The size of one cluster of a mix: its layout, its rows and its width in
# database units
proc cluster_size {mix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set layout [cluster_layout $mix [ord::dbu_to_microns $site_width]]
  set row_count [expr {[tcl::mathfunc::max {*}[lmap cell $layout {lindex $cell 2}]] + 1}]
  set cluster_width 0
  foreach cell $layout {
    lassign $cell master k row site
    set end [expr {$site * $site_width + [[$db findMaster $master] getWidth]}]
    set cluster_width [expr {max($cluster_width, $end)}]
  }
  return [list $layout $row_count $cluster_width]
}

# The blockages of the block as boxes
proc blockage_boxes {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The nearest place to a point where a cluster lies on rows and off every
# box, searched outward from the point: {x0 y0 distance}, or empty
proc cluster_place {spans blockages centre_x centre_y row_count cluster_width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set best ""
  set best_distance 0
  set row_total [expr {([$core yMax] - [$core yMin]) / $row_height}]
  set site_total [expr {([$core xMax] - [$core xMin]) / $site_width}]
  set reach [expr {round(400000.0 / $site_width)}]
  set centre_site [expr {round(($centre_x - $cluster_width / 2.0 - [$core xMin]) / $site_width)}]
  set centre_row [expr {round(($centre_y - $row_count * $row_height / 2.0 - [$core yMin]) / $row_height)}]
  for {set shift_row -40} {$shift_row <= 40} {incr shift_row} {
    set row_index [expr {$centre_row + $shift_row}]
    if {$row_index < 0 || $row_index + $row_count > $row_total} continue
    set y0 [expr {[$core yMin] + $row_index * $row_height}]
    foreach direction {1 -1} {
      for {set shift_site 0} {$shift_site <= $reach} {incr shift_site 5} {
        set site [expr {$centre_site + $direction * $shift_site}]
        if {$site < 0 || $site * $site_width + $cluster_width > $site_total * $site_width} break
        set x0 [expr {[$core xMin] + $site * $site_width}]
        set distance [expr {abs($x0 + $cluster_width / 2.0 - $centre_x) + abs($y0 + $row_count * $row_height / 2.0 - $centre_y)}]
        if {$best ne "" && $distance >= $best_distance} break
        if {[cluster_fits $spans $blockages $x0 $y0 [expr {$x0 + $cluster_width}] $row_count $row_height]} {
          set best [list $x0 $y0]
          set best_distance $distance
          break
        }
      }
    }
  }
  if {$best eq ""} { return "" }
  return [list {*}$best $best_distance]
}

# Make cluster number index of a layout at (x0, y0), fixed there. Inputs
# are tied low, flop resets high, and outputs stay open. Every cell is
# don't-touch, so that buffer and tie cell removal and the repairs skip it,
# except the flops, which the clock tree builder must be free to reach.
# Their clock and scan input are joined after global placement. Returns the
# cluster's cell area in um2.
proc create_spare_cluster {index x0 y0 layout spans} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set scan_enable [$block findNet scan_en]
  set area 0.0

  # Make the cluster's tie cells and their nets
  set prefix [format spare_c%02d $index]
  set low_nets {}
  set high_net ""
  set members {}
  foreach cell $layout {
    lassign $cell master k row site
    set name "${prefix}_[string range $master 7 end]_$k"
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend members $inst
    set y [expr {$y0 + $row * $row_height}]
    foreach span [dict get $spans $y] {
      lassign $span start end orient
      if {$start <= $x0 && $x0 < $end} { $inst setOrient $orient }
    }
    $inst setLocation [expr {$x0 + $site * $site_width}] $y
    $inst setPlacementStatus FIRM
    set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns $row_height]}]
    if {$master eq "sg13g2_tielo"} {
      set net [odb::dbNet_create $block "${prefix}_lo_$k"]
      [$inst findITerm L_LO] connect $net
      lappend low_nets [list $net 0]
    } elseif {$master eq "sg13g2_tiehi"} {
      set high_net [odb::dbNet_create $block "${prefix}_hi_$k"]
      [$inst findITerm L_HI] connect $high_net
    }
  }

  # Tie the inputs, eight to a tie cell
  set tie_index 0
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      $inst setDoNotTouch 1
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      set pin [[$term getMTerm] getName]
      if {$pin in {CLK SCD}} continue
      if {$pin eq "SCE"} {
        $term connect $scan_enable
        continue
      }
      if {$pin eq "RESET_B"} {
        $term connect $high_net
        continue
      }
      lassign [lindex $low_nets $tie_index] net loads
      if {$loads == 8} {
        incr tie_index
        lassign [lindex $low_nets $tie_index] net loads
      }
      if {$net eq ""} { error "$prefix: too few tie cells for its inputs" }
      $term connect $net
      lset low_nets $tie_index 1 [expr {$loads + 1}]
    }
    if {![string match sg13g2_sdf* $master]} { $inst setDoNotTouch 1 }
  }
  foreach entry $low_nets {
    [lindex $entry 0] setDoNotTouch 1
  }
  $high_net setDoNotTouch 1
  return $area
}

# Place the clusters on a staggered grid over the core, each moved to the
# nearest place where it lies on rows and off every blockage, and fix them.
# The grid's rows hold columns + 1 and columns clusters in turn, the shorter
# ones offset by half a column, so that the clusters form a diamond lattice,
# which covers Manhattan distance with the fewest. The outer rows stand 0.3
# of a row pitch in from the core's edges.
proc place_spare_clusters {columns rows mix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spans [row_spans]
  set blockages [blockage_boxes]
  lassign [cluster_size $mix] layout row_count cluster_width

  # List the grid points
  set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set step_y [expr {([$core yMax] - [$core yMin]) / ($rows - 0.4)}]
  set points {}
  for {set grid_row 0} {$grid_row < $rows} {incr grid_row} {
    set centre_y [expr {[$core yMin] + ($grid_row + 0.3) * $step_y}]
    if {$grid_row % 2 == 0} {
      for {set column 0} {$column <= $columns} {incr column} {
        set centre_x [expr {[$core xMin] + $column * $step_x}]
        set centre_x [expr {min(max($centre_x, [$core xMin] + $cluster_width / 2.0), [$core xMax] - $cluster_width / 2.0)}]
        lappend points [list $centre_x $centre_y]
      }
    } else {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {[$core xMin] + ($column + 0.5) * $step_x}] $centre_y]
      }
    }
  }

  set cluster 0
  set area 0.0
  foreach point $points {
    lassign $point centre_x centre_y
    set place [cluster_place $spans $blockages $centre_x $centre_y $row_count $cluster_width]
    if {$place eq ""} {
      error "no place for spare cluster $cluster near ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y]) um"
    }
    lassign $place x0 y0 best_distance
    set area [expr {$area + [create_spare_cluster $cluster $x0 $y0 $layout $spans]}]
    puts [format "spares: %s at (%.2f, %.2f) um, %.0f um from its grid point" [format spare_c%02d $cluster] \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns [expr {round($best_distance)}]]]
    incr cluster
  }
  puts [format "spares: %d clusters of %d cells, %.0f um2 in all" $cluster [llength $layout] $area]
}

# Place more clusters beside registers, after global placement, where the
# read values of a later metal revision's new registers are spliced in: as
# near as each fits to the centre of the registers' placed cells, on rows
# and off every blockage, every fixed cell and the clusters already placed,
# and fix them. The placed cells under them are moved off by the detailed
# placement.
proc place_register_clusters {count patterns mix} {
  set block [ord::get_db_block]
  set spans [row_spans]
  lassign [cluster_size $mix] layout row_count cluster_width

  # Find the registers and their centre
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend points [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
        break
      }
    }
  }
  if {[llength $points] == 0} { error "no register matches $patterns for the register clusters" }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {round($sum_x / double([llength $points]))}]
  set centre_y [expr {round($sum_y / double([llength $points]))}]

  # Keep off the blockages, the fixed cells and the spare clusters
  set boxes [blockage_boxes]
  set index 0
  foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
      if {[regexp {^spare_c([0-9]+)_} [$inst getName] -> number]} {
        set index [expr {max($index, [scan $number %d] + 1)}]
      }
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set area 0.0
  for {set k 0} {$k < $count} {incr k} {
    set place [cluster_place $spans $boxes $centre_x $centre_y $row_count $cluster_width]
    if {$place eq ""} {
      error "no place for a register cluster near ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y]) um"
    }
    lassign $place x0 y0 distance
    set area [expr {$area + [create_spare_cluster $index $x0 $y0 $layout $spans]}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lappend boxes [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $row_count * $row_height}]]
    puts [format "spares: %s at (%.2f, %.2f) um, %.0f um from the centre of %d registers" [format spare_c%02d $index] \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns [expr {round($distance)}]] [llength $points]]
    incr index
  }
  puts [format "spares: %d register clusters, %.0f um2" $count $area]
}

# Clock each spare flop from the clock net of the nearest flop behind a
# clock gate of clk, so that it stops at idle with its neighbours
proc clock_spare_flops {gated_flops} {
  set clocked 0
  foreach inst [spare_insts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach entry $gated_flops {
      lassign $entry flop flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "no gated flop to clock [$inst getName] from" }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    incr clocked
  }
  puts "spares: $clocked spare flops clocked from their nearest gated flop's clock"
}
