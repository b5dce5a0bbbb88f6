# Holds a placed bam to its floorplan and scan targets. Run in openroad with
# CHECK_DEF, CHECK_OUTLINE (outline.mk), CHECK_CONFIG (flow/config.mk) and
# CHECK_LEFS (technology first) set. Exits 1 on the first missing input and
# after all checks if any failed.

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  puts "ok   $text"
}

# Inputs
foreach name {CHECK_DEF CHECK_OUTLINE CHECK_CONFIG CHECK_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_OUTLINE) $::env(CHECK_CONFIG) $::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}

# Settings of the flow, from lines 'export NAME = VALUE'
proc read_settings {file} {
  set settings {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}
set outline [read_settings $::env(CHECK_OUTLINE)]
set config [read_settings $::env(CHECK_CONFIG)]
foreach name {BAM_NOTCH BAM_CELL_AREA BAM_MACRO_AREA DIE_AREA} {
  if {![dict exists $outline $name]} {
    puts "FAIL $::env(CHECK_OUTLINE) has no $name"
    exit 1
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
lassign [dict get $outline BAM_NOTCH] notch_x notch_y notch_right notch_top

# Outline: 1.3:1 box, notch of 40% x 45% in the northeast corner
if {abs($width / $height - 1.3) > 0.01} {
  fail "aspect ratio [format %.3f [expr {$width / $height}]], not 1.3"
} else {
  pass "aspect ratio [format %.3f [expr {$width / $height}]]"
}
set notch_width_share [expr {($width - $notch_x) / $width}]
set notch_height_share [expr {($height - $notch_y) / $height}]
if {abs($notch_width_share - 0.40) > 0.01 || abs($notch_height_share - 0.45) > 0.01
    || abs($notch_right - $width) > 0.01 || abs($notch_top - $height) > 0.01} {
  fail "notch is [format {%.1f%% x %.1f%%} [expr {100 * $notch_width_share}] [expr {100 * $notch_height_share}]] of the box, not 40% x 45% in the northeast corner"
} else {
  pass "notch [format {%.1f%% x %.1f%%} [expr {100 * $notch_width_share}] [expr {100 * $notch_height_share}]] of the box"
}

# Utilization of the L from the synthesized area, and as placed
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set synthesized [expr {([dict get $outline BAM_CELL_AREA] + [dict get $outline BAM_MACRO_AREA]) / $l_area}]
# The outline was fixed at RTL freeze from 50%. Release 2.0's record logic
# and fourth lane raise it on that outline, within the specification's 55%.
if {$synthesized < 0.47 || $synthesized > 0.55} {
  fail "utilization of the L is [format %.1f%% [expr {100 * $synthesized}]] at synthesis, not 47% to 55%"
} else {
  pass "utilization of the L [format %.1f%% [expr {100 * $synthesized}]] at synthesis"
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set slvt 0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  lappend cells $inst
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr counted
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts "     placed: $counted cells of [format %.1f $cell_area] um2, utilization of the L [format %.1f%% [expr {100 * ($cell_area + $macro_area) / $l_area}]]"

# Barred cells: the flow's list, less the scan flip-flops and clock gates
# that the flow itself puts in or keeps
if {[info exists ::env(CHECK_DONT_USE)]} {
  set barred 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match ICG* $master]} continue
    foreach pattern $::env(CHECK_DONT_USE) {
      if {[string match $pattern $master]} {
        incr barred
        if {$barred <= 3} {
          puts "     [$inst getName] is a barred $master"
        }
        break
      }
    }
  }
  if {$barred} {
    fail "$barred cells of barred masters"
  } else {
    pass "no cell of a barred master"
  }
}

# SLVT share
set share [expr {$counted ? double($slvt) / $counted : 0}]
if {$share > 0.35} {
  fail "SLVT is [format %.1f%% [expr {100 * $share}]] of the cells, over 35%"
} else {
  pass "SLVT [format %.1f%% [expr {100 * $share}]] of the cells"
}

# Notch: hard placement blockage, an obstruction on every routing layer, and
# nothing placed or drawn in it
set nx1 [expr {round($notch_x * $dbu)}]
set ny1 [expr {round($notch_y * $dbu)}]
set nx2 [expr {round($notch_right * $dbu)}]
set ny2 [expr {round($notch_top * $dbu)}]
set tolerance [expr {round(0.06 * $dbu)}]
proc covers {box x1 y1 x2 y2 tolerance} {
  expr {[$box xMin] <= $x1 + $tolerance && [$box yMin] <= $y1 + $tolerance
        && [$box xMax] >= $x2 - $tolerance && [$box yMax] >= $y2 - $tolerance}
}
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $nx1 $ny1 $nx2 $ny2 $tolerance]} {
    set blocked 1
  }
}
if {$blocked} {
  pass "notch has a hard placement blockage"
} else {
  fail "notch has no hard placement blockage"
}
set missing 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers $box $nx1 $ny1 $nx2 $ny2 $tolerance]} {
      set found 1
    }
  }
  if {!$found} {
    fail "notch has no routing obstruction on [$layer getName]"
    incr missing
  }
}
if {!$missing} {
  pass "notch has an obstruction on every routing layer"
}
proc inside_notch {box} {
  upvar #0 nx1 nx1 ny1 ny1 nx2 nx2 ny2 ny2 tolerance tolerance
  expr {[$box xMax] > $nx1 + $tolerance && [$box yMax] > $ny1 + $tolerance
        && [$box xMin] < $nx2 - $tolerance && [$box yMin] < $ny2 - $tolerance}
}
set intruders 0
foreach inst [$block getInsts] {
  if {[inside_notch [$inst getBBox]]} {
    incr intruders
  }
}
set shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [inside_notch $box]} {
        incr shapes
        if {$shapes <= 5} {
          puts "     [$net getName] shape on [[$box getTechLayer] getName] at ([um [$box xMin]], [um [$box yMin]]) ([um [$box xMax]], [um [$box yMax]])"
        }
      }
    }
  }
}
if {$intruders || $shapes} {
  fail "notch holds $intruders instances and $shapes supply shapes"
} else {
  pass "notch is empty"
}

# Halos: no cell within 2 um of a macro
set halo [expr {round([dict get $config BAM_HALO] * $dbu)}]
set crowded 0
foreach inst $cells {
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr crowded
      if {$crowded <= 5} {
        puts "     [$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
if {$crowded} {
  fail "$crowded cells lie within 2 um of a macro"
} else {
  pass "no cell within 2 um of a macro"
}

# Macros: pins toward the logic. The kit's macros carry their pins on the west
# edge in R0. The strip outside the pin edge (2.5 to 10 um) must be free of
# macros and inside the L, and the address and control pins (north in R0)
# must face the spine.
set pin_side [dict create R0 west MX west MY east R180 east]
set turned 0
foreach macro $macros {
  set orientation [$macro getOrient]
  set name [$macro getName]
  set box [$macro getBBox]
  if {![dict exists $pin_side $orientation]} {
    fail "$name stands $orientation, with its pins on neither side edge"
    incr turned
    continue
  }
  set near [expr {round(2.5 * $dbu)}]
  set far [expr {round(10 * $dbu)}]
  set y1 [expr {[$box yMin] + [$box getDY] / 4}]
  set y2 [expr {[$box yMax] - [$box getDY] / 4}]
  if {[dict get $pin_side $orientation] eq "west"} {
    set x1 [expr {[$box xMin] - $far}]
    set x2 [expr {[$box xMin] - $near}]
  } else {
    set x1 [expr {[$box xMax] + $near}]
    set x2 [expr {[$box xMax] + $far}]
  }
  set blocked [expr {$x1 < [$die xMin] || $x2 > [$die xMax] || ($x2 > $nx1 && $y2 > $ny1)}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMax] > $x1 && [$other_box xMin] < $x2
        && [$other_box yMax] > $y1 && [$other_box yMin] < $y2} {
      set blocked 1
    }
  }
  set south [expr {[$box yMin] < [$die dy] / 2}]
  set facing [expr {$south ? $orientation in {R0 MY} : $orientation in {MX R180}}]
  if {$blocked || !$facing} {
    fail "$name stands $orientation at ([um [$box xMin]], [um [$box yMin]]), with its pins away from the logic"
    incr turned
  }
}
if {!$turned} {
  pass "[llength $macros] macros face the logic"
}

# Pins by side
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    fail "pin $name is on $layer, above the signal layers"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {round(0.5 * $dbu)}]
  if {abs($x - $nx1) <= $edge && $y >= $ny1 && $y <= $ny2} {
    set side notch
  } elseif {$y - [$die yMin] <= $edge} {
    set side south
  } elseif {$x - [$die xMin] <= $edge} {
    set side west
  } elseif {[$die xMax] - $x <= $edge} {
    set side east
  } else {
    set side north
  }
  if {[string match rx_* $name]} {
    set wanted notch
  } elseif {[string match txr_* $name] || [string match rty_* $name]} {
    set wanted south
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    fail "pin $name is on the $side side, not $wanted"
  } else {
    dict incr sides $side
  }
  if {$wanted eq "notch"} {
    lappend rx_order [list $y $name]
  }
  if {$wanted eq "south"} {
    lappend tx_x $x
  }
}
pass "pins by side: $sides"

# The TX corridor lies east of every south-row macro
set row_end 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box yMin] < [$die dy] / 2} {
    set row_end [expr {max($row_end, [$box xMax])}]
  }
}
if {[tcl::mathfunc::min {*}$tx_x] < $row_end} {
  fail "TX-side pins reach west of the corridor, to x = [um [tcl::mathfunc::min {*}$tx_x]]"
} else {
  pass "TX-side pins in the corridor east of x = [um $row_end]"
}

# RX order, north to south: byte lanes 31 to 0, each with its keep bit, then
# tuser, tlast, tvalid and tready
set expected {}
for {set lane 31} {$lane >= 0} {incr lane -1} {
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend expected "rx_tdata\[[expr {8 * $lane + $bit}]\]"
  }
  lappend expected "rx_tkeep\[$lane\]"
}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend expected "rx_tuser\[$bit\]"
}
lappend expected rx_tlast rx_tvalid rx_tready
set actual [lmap entry [lsort -integer -decreasing -index 0 $rx_order] { lindex $entry 1 }]
if {$actual ne $expected} {
  fail "RX pins are not in the documented order"
} else {
  pass "RX pins in the documented order"
}

# Routing layers of the flow
set low [dict get $config MIN_ROUTING_LAYER]
set high [dict get $config MAX_ROUTING_LAYER]
if {$high ne "M7" || [scan $low M%d] < 1} {
  fail "signal routing runs $low to $high, not within M1 to M7"
} else {
  pass "signal routing $low to $high"
}

# Scan: every plain flip-flop but the synchronizer stages is a scan
# flip-flop, each with its enable and scan input connected
set plain 0
set scan 0
set open 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] && ![regexp {\.stage[12]\$} [$inst getName]]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr open
      }
    }
  }
}
if {$plain || !$scan || $open} {
  fail "$plain plain flip-flops left, $scan scan flip-flops, $open open scan pins"
} else {
  pass "$scan scan flip-flops, none plain outside the synchronizers"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
