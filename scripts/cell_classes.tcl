# Cell count, area and leakage of a layout database by class. CLASSES_DB,
# CLASSES_LIBS, CLASSES_CORNER and CLASSES_OUT come from the environment, and
# CLASSES_INSTANCES, if set, names a file for the class of every instance.
proc fail {message} {
  puts stderr "cell_classes: ERROR $message"
  exit 1
}

foreach name {CLASSES_DB CLASSES_LIBS CLASSES_CORNER CLASSES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLASSES_CORNER)

# Libraries and database
foreach lib $::env(CLASSES_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
set database $::env(CLASSES_DB)
if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Kind of each master, from its LEF type, its Liberty cell and its name
proc master_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists ::kinds($name)]} {
    return $::kinds($name)
  }
  set cell [[sta::db_inst_to_sta $inst] liberty_cell]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
    set kind fill
  } elseif {$cell eq "NULL"} {
    fail "$name has no Liberty cell among CLASSES_LIBS"
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } elseif {[$cell is_buffer]} {
    set kind buffer
  } elseif {[$cell is_inverter]} {
    set kind inverter
  } elseif {[string match TIE* $name]} {
    set kind tie
  } else {
    set kind logic
  }
  set ::kinds($name) $kind
  return $kind
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock network: from every clock pin back through buffers, inverters and
# clock gates to the port or the first other cell
set pending {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
array set clock_net {}
array set clock_cell {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  if {[info exists clock_net([$net getId])]} continue
  set clock_net([$net getId]) 1
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set kind [master_kind $inst]
  if {$kind in {buffer inverter}} {
    set clock_cell([$inst getName]) 1
    set upstream [input_net $inst]
  } elseif {$kind eq "gate"} {
    set upstream NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set upstream [$iterm getNet]
      }
    }
  } else {
    continue
  }
  if {$upstream ne "NULL"} {
    lappend pending $upstream
  }
}

# Hold buffers, the repair's own names, and the first other load of each
proc is_hold {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [master_kind $inst] eq "buffer"}]
}

proc hold_ends {inst} {
  set name [$inst getName]
  if {[info exists ::hold_ends($name)]} {
    return $::hold_ends($name)
  }
  set ends {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      lappend ends port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        set ::hold_chained($name) 1
        lappend ends {*}[hold_ends $load]
        continue
      }
      set kind [master_kind $load]
      if {$kind eq "macro"} {
        lappend ends macro
      } elseif {$kind eq "register" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend ends scan
      } else {
        lappend ends data
      }
    }
  }
  set ::hold_ends($name) [lsort -unique $ends]
  return $::hold_ends($name)
}

proc driven_by_register {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [master_kind [$driver getInst]] eq "register"}]
}

proc loads_register {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [master_kind [$iterm getInst]] eq "register" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Class of every instance
array set count {}
array set area {}
array set leakage {}
set unit_indices [dict create]
set hold_total 0

# Class of every instance, for joining with a power report
if {[info exists ::env(CLASSES_INSTANCES)]} {
  set instances [open $::env(CLASSES_INSTANCES) w]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [master_kind $inst]
  if {[string match spare_g* $name]} {
    set kind spare
  }
  switch $kind {
    register {
      regsub {[.].*} [string map {\\ {}} $name] {} unit
      if {[regsub {\[([0-9]+)\]$} $unit {[*]} unit]} {
        regexp {\[([0-9]+)\]} [string map {\\ {}} $name] -> index
        dict set unit_indices $unit $index 1
      }
      set class "register $unit"
    }
    gate {
      set class "clock gate"
    }
    buffer - inverter {
      if {[info exists clock_cell($name)]} {
        set class "clock $kind"
      } elseif {$kind eq "buffer" && [is_hold $inst]} {
        incr hold_total
        set ends [hold_ends $inst]
        if {[llength $ends] == 1} {
          set class "hold $ends"
        } elseif {[llength $ends] == 0} {
          set class "hold none"
        } else {
          set class "hold several"
          incr mixed([join $ends +])
        }
      } elseif {$kind eq "buffer"} {
        set class "other buffer"
      } elseif {[driven_by_register [input_net $inst]] || [loads_register [output_net $inst]]} {
        set class "inverter at register"
      } else {
        set class "other inverter"
      }
    }
    default {
      set class $kind
    }
  }
  set master [$inst getMaster]
  if {[info exists instances]} {
    puts $instances "[string map {\\ {}} $name]\t$class"
  }
  incr count($class)
  if {![info exists area($class)]} {
    set area($class) 0.0
    set leakage($class) 0.0
  }
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kind ni {tap fill decap}} {
    set power [sta::instance_power [sta::db_inst_to_sta $inst] $scene]
    set leakage($class) [expr {$leakage($class) + [lindex $power 2]}]
  }
}
if {[info exists instances]} {
  close $instances
}
set chained [array size hold_chained]

# Table
set out [open $::env(CLASSES_OUT) w]
proc line {out label cells cell_area leak} {
  set text [format "%-44s %9s %11s %11s" $label $cells $cell_area $leak]
  puts $out $text
  puts $text
}
proc row {out label class} {
  if {![info exists ::count($class)]} {
    line $out $label 0 0.0 0.000
    return
  }
  line $out $label $::count($class) [format %.1f $::area($class)] [format %.3f [expr {$::leakage($class) * 1e6}]]
}
puts $out "# Cell classes of $database"
puts $out "# Leakage from the $corner libraries at the timer's default activity"
puts "# Cell classes of $database"
puts "# Leakage from the $corner libraries at the timer's default activity"
line $out Class Cells "Area (um2)" "Leak (uW)"

set registers [lsort [lmap class [array names count {register *}] { lindex $class 1 }]]
foreach unit $registers {
  set label "register, $unit"
  if {[dict exists $unit_indices $unit]} {
    append label " ([dict size [dict get $unit_indices $unit]])"
  }
  row $out $label "register $unit"
}
row $out "clock gate" "clock gate"
row $out "clock tree buffer" "clock buffer"
row $out "clock tree inverter" "clock inverter"
row $out "hold buffer, ending on scan input" "hold scan"
row $out "hold buffer, ending on macro input" "hold macro"
row $out "hold buffer, ending on D or logic input" "hold data"
row $out "hold buffer, ending on output port" "hold port"
row $out "hold buffer, ending on several kinds" "hold several"
row $out "hold buffer, ending on nothing" "hold none"
row $out "other buffer" "other buffer"
row $out "inverter at a register" "inverter at register"
row $out "other inverter" "other inverter"
row $out "tie cell" tie
row $out "spare cell (tie cells included)" spare
row $out "other logic" logic

# Total as the stage reports count it, without taps, fill, decap and macros
set total 0
set total_area 0.0
set total_leakage 0.0
foreach class [array names count] {
  if {$class in {tap fill decap macro}} continue
  incr total $count($class)
  set total_area [expr {$total_area + $area($class)}]
  set total_leakage [expr {$total_leakage + $leakage($class)}]
}
line $out "standard cells" $total [format %.1f $total_area] [format %.3f [expr {$total_leakage * 1e6}]]
row $out "macro" macro
row $out "tap and end cap" tap
row $out "filler" fill
row $out "decap" decap

set lines [list "hold buffers $hold_total, of which $chained drive another hold buffer"]
foreach ends [lsort [array names mixed]] {
  lappend lines "hold buffers ending on $ends: $mixed($ends)"
}
foreach text $lines {
  puts $out "# $text"
  puts "# $text"
}
close $out
