# Abstract of bam for the floorplan of the SoC, from the final database.
# VIEWS_DB names the database and VIEWS_LEF the file written.
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc rect_text {box} {
  lassign $box x1 y1 x2 y2
  return "RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

# Rectangles of the union of adds less the union of subtracts, cut into
# vertical slabs; neighbouring slabs with the same spans are merged.
proc region_rects {adds subtracts} {
  set xs {}
  foreach box [concat $adds $subtracts] {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set open {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    set spans [slab_spans $adds $left $right]
    foreach box $subtracts {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        set spans [cut_span $spans $y1 $y2]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    if {[llength $open] && [lindex $open 2] eq $spans && [lindex $open 1] == $left} {
      lset open 1 $right
    } else {
      if {[llength $open]} {
        lappend rects {*}[slab_boxes $open]
      }
      set open [list $left $right $spans]
    }
  }
  if {[llength $open]} {
    lappend rects {*}[slab_boxes $open]
  }
  return $rects
}

proc slab_spans {adds left right} {
  set spans {}
  foreach box $adds {
    lassign $box x1 y1 x2 y2
    if {$x1 <= $left && $x2 >= $right} {
      lappend spans [list $y1 $y2]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

proc cut_span {spans low high} {
  set kept {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} {
      lappend kept $span
      continue
    }
    if {$a < $low} {
      lappend kept [list $a $low]
    }
    if {$high < $b} {
      lappend kept [list $high $b]
    }
  }
  return $kept
}

proc slab_boxes {slab} {
  lassign $slab left right spans
  lmap span $spans { list $left [lindex $span 0] $right [lindex $span 1] }
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The L: the die less the placement blockage at its northeast corner, which
# the RX frame buffer takes. The small blockages round the notch's inner
# corner keep cells back only and stay inside the L.
set die_box [box_list $die]
set notches {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend notches [box_list $box]
  }
}
if {[llength $notches] != 1} {
  utl::error FLW 40 "expected one placement blockage at the die's northeast corner for the notch, found [llength $notches]"
}
set outline [region_rects [list $die_box] $notches]

# Signal pins, each shape with its layer
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [box_list $box]]
    }
  }
  if {![llength $shapes]} {
    utl::error FLW 41 "port [$bterm getName] has no pin shape"
  }
  dict set pins [$bterm getName] [list [string toupper [$bterm getIoType]] [$bterm getSigType] $shapes]
}

# Supply pins: the straps of each rail on the two top layers
set strap_layers {M8 M9}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in $strap_layers} {
        lappend shapes [list $layer [box_list $box]]
      }
    }
  }
  if {![llength $shapes]} {
    utl::error FLW 42 "supply [$net getName] has no strap on $strap_layers"
  }
  dict set pins [$net getName] [list INOUT [$net getSigType] [lsort -dictionary $shapes]]
}

# Obstructions over the L on every routing layer up to the straps, cut back
# from each pin shape on the layer by the layer's spacing so that the top
# can reach the pin
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer [lindex $strap_layers end]] getRoutingLevel]} {
    lappend layers $layer
  }
}
set obstructions {}
foreach layer $layers {
  set name [$layer getName]
  set spacing [$layer getSpacing]
  set holes {}
  dict for {pin entry} $pins {
    foreach shape [lindex $entry 2] {
      lassign $shape shape_layer box
      if {$shape_layer ne $name} continue
      lassign $box x1 y1 x2 y2
      lappend holes [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
    }
  }
  dict set obstructions $name [region_rects $outline $holes]
}

# LEF text
set lef [open $::env(VIEWS_LEF) w]
puts $lef "# Generated by flow/views_lef.tcl (make views) from the final layout of bam; do not edit"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO bam"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN bam 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"
foreach pin [lsort -dictionary [dict keys $pins]] {
  lassign [dict get $pins $pin] direction use shapes
  puts $lef "  PIN $pin"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  set current ""
  foreach shape $shapes {
    lassign $shape layer box
    if {$layer ne $current} {
      puts $lef "      LAYER $layer ;"
      set current $layer
    }
    puts $lef "        [rect_text $box]"
  }
  puts $lef "    END"
  puts $lef "  END $pin"
}
puts $lef "  OBS"
foreach layer $layers {
  puts $lef "    LAYER [$layer getName] ;"
  foreach box [dict get $obstructions [$layer getName]] {
    puts $lef "      [rect_text $box]"
  }
}
puts $lef "  END"
puts $lef "END bam"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "abstract: [dict size $pins] pins, outline [microns [$die dx]] x [microns [$die dy]] um less the notch [lmap value [lindex $notches 0] { microns $value }]"

# RX pin order: the pins on the notch's west-facing edge, north to south
lassign [lindex $notches 0] notch_x notch_y
set rx {}
dict for {pin entry} $pins {
  foreach shape [lindex $entry 2] {
    lassign $shape layer box
    lassign $box x1 y1 x2 y2
    if {$x2 <= $notch_x && $x2 > $notch_x - $dbu && $y1 >= $notch_y} {
      lappend rx [list $pin $layer [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
  }
}
set table [open $::env(VIEWS_RX_PINS) w]
puts $table "# Generated by flow/views_lef.tcl (make views) from the final layout of bam; do not edit"
puts $table "# RX pins on the notch's west-facing edge, from north to south; centres in um"
puts $table [format "%-5s %-16s %-5s %9s %9s" order pin layer x y]
set order 0
foreach entry [lsort -integer -decreasing -index 3 $rx] {
  lassign $entry pin layer x y
  puts $table [format "%-5d %-16s %-5s %9s %9s" [incr order] $pin $layer [microns $x] [microns $y]]
}
close $table
puts "RX pin order: $order pins"
