# Legality of a saved stage, named by CHECK_DB: legal cells, legal macros and
# every supply pin on a connected grid. Stops with an error on the first fault.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# Standard cells
check_placement -verbose

# Macros: placed and fixed, inside the die, on the manufacturing grid and
# clear of each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro $name is [$macro getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "macro $name reaches outside the die"
    incr faults
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "macro $name is off the manufacturing grid at ($x, $y)"
    incr faults
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macro $name overlaps [$other getName]"
      incr faults
    }
  }
}

# Supplies: every supply pin on its net, and each net's grid whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 5} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open} {
  incr faults
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

if {$faults} {
  utl::error FLW 20 "[llength $macros] macros and the supplies: $faults faults"
}
puts "stage check: [llength $macros] macros legal, every supply pin connected"
