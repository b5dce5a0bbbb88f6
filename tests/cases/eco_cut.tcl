# Stand-in for the functional edit, to try the ECO route before it exists
#   ECO_CUT_DB=<database> ECO_CUT_DEF=<DEF out> ECO_CUT_NETS=<list out>
#   [ECO_CUT_SPARE=1], run by the layout tool
# About twenty signal nets near spare group 68 lose their wires. With
# ECO_CUT_SPARE=1 the group's OR2 also takes two of those nets as inputs and
# drives one input of the group's AND2 through a new net.

read_db $::env(ECO_CUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Region and count
set region [list [expr {125 * $dbu}] [expr {145 * $dbu}] [expr {150 * $dbu}] [expr {170 * $dbu}]]
set center_x [expr {127.5 * $dbu}]
set center_y [expr {150.0 * $dbu}]
set count 20

proc inside {box region} {
  lassign $region x0 y0 x1 y1
  expr {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1}
}

# Wires above M4 would leave those layers changed once cut
proc low_wire {wire} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set layer [[$shape getVia] getTopLayer]
      } else {
        set layer [$via getTopLayer]
      }
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > 4} {
      return 0
    }
  }
  return 1
}

# Candidates: routed signal nets of two or more cell pins, wholly inside the
# region and below M5, nearest the spare group first
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} continue
  if {[string match spare_* [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {$box eq "NULL" || ![inside $box $region]} continue
  set pins_inside 1
  foreach iterm [$net getITerms] {
    if {![inside [[$iterm getInst] getBBox] $region]} {
      set pins_inside 0
      break
    }
  }
  if {!$pins_inside || ![low_wire $wire]} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $center_x}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $center_y}]
  lappend candidates [list [expr {hypot($x, $y)}] $net]
}
set chosen {}
foreach pair [lrange [lsort -real -index 0 $candidates] 0 [expr {$count - 1}]] {
  lappend chosen [lindex $pair 1]
}
if {[llength $chosen] < $count} {
  utl::error FLW 30 "ECO cut: only [llength $chosen] nets qualify"
}

# Spare OR2 into the AND2 of the same group
if {[info exists ::env(ECO_CUT_SPARE)] && $::env(ECO_CUT_SPARE)} {
  set or2 [$block findInst spare_g068_or2x2_0]
  set and2 [$block findInst spare_g068_and2x2_0]
  set tie_net [$block findNet spare_g068_lo]
  $or2 setDoNotTouch 0
  $and2 setDoNotTouch 0
  $tie_net setDoNotTouch 0
  [$or2 findITerm A] disconnect
  [$or2 findITerm A] connect [lindex $chosen 0]
  [$or2 findITerm B] disconnect
  [$or2 findITerm B] connect [lindex $chosen 1]
  set spare_net [odb::dbNet_create $block spare_g068_or_out]
  [$or2 findITerm Y] connect $spare_net
  [$and2 findITerm A] disconnect
  [$and2 findITerm A] connect $spare_net
  lappend chosen $tie_net $spare_net
}

# Cut and list
set channel [open $::env(ECO_CUT_NETS) w]
foreach net $chosen {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $channel [$net getName]
}
close $channel
utl::info FLW 31 "ECO cut: [llength $chosen] nets without wires"
write_def $::env(ECO_CUT_DEF)
