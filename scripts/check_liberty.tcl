# Timing model of bam against a full run of the timer on the routed layout at
# one corner: setup and hold at every input and clock-to-output at every
# output, grouped by interface. CHECK_LIBS, CHECK_DB (or CHECK_LEFS and
# CHECK_DEF), CHECK_SPEF, CHECK_SDC, CHECK_LIBERTY and CHECK_CORNER come from
# the environment.
set tolerance 3.0
set corner $::env(CHECK_CORNER)

proc fail_run {message} {
  puts "check_liberty: ERROR at $::corner, $message"
  exit 2
}

# Model: the first entry of each table, where the clock and the data pin
# both switch with zero slew, and the output delays' load axis
proc read_model {path} {
  if {[catch {open $path} stream]} {
    fail_run "cannot read $path"
  }
  set model {}
  set templates {}
  set template ""
  set pin ""
  set arc ""
  set table ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
      continue
    }
    if {$template ne "" && [regexp {^\s*index_(\d)\("([^"]*)"\)} $line -> index values]} {
      dict set templates $template $index [split $values ,]
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set template ""
      dict set model $pin arcs {}
      continue
    }
    if {$pin eq ""} continue
    if {[regexp {^\s*capacitance : ([-\d.]+);} $line -> value]} {
      dict set model $pin capacitance $value
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set arc [dict create related "" type "" early 0]
    } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> related]} {
      dict set arc related $related
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      dict set arc type $type
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
      dict set arc early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> table table_template]} {
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]*)"} $line -> row]} {
      dict set arc tables $table [list $table_template [split $row ,]]
      set table ""
    }
    if {$arc ne "" && [regexp {^      \}\s*$} $line]} {
      dict with model $pin {
        lappend arcs $arc
      }
      set arc ""
    }
  }
  close $stream
  return [list $model $templates]
}

# Value of a row of a table at x along the given index, linear between points
proc interpolate {points row x} {
  if {[llength $points] != [llength $row]} {
    fail_run "a table row and its index differ in length"
  }
  if {[llength $row] == 1} {
    return [lindex $row 0]
  }
  set last [expr {[llength $points] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $points $i+1]} break
  }
  set x0 [lindex $points $i]
  set x1 [lindex $points $i+1]
  set y0 [lindex $row $i]
  set y1 [lindex $row $i+1]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

lassign [read_model $::env(CHECK_LIBERTY)] model templates
if {![dict size $model]} {
  fail_run "no pins in $::env(CHECK_LIBERTY)"
}

# Model figures of each pin: worst setup and hold over rise and fall, and the
# late and early clock-to-output at the given external load
proc model_value {pin kind load} {
  global model templates
  if {![dict exists $model $pin]} {
    return ""
  }
  set values {}
  foreach arc [dict get $model $pin arcs] {
    set type [dict get $arc type]
    switch $kind {
      setup { set wanted [expr {$type eq "setup_rising"}] }
      hold { set wanted [expr {$type eq "hold_rising"}] }
      late { set wanted [expr {$type eq "rising_edge" && ![dict get $arc early]}] }
      early { set wanted [expr {$type eq "rising_edge" && [dict get $arc early]}] }
    }
    if {!$wanted} continue
    if {![dict exists $arc tables]} {
      fail_run "$type arc of $pin has no table"
    }
    dict for {table entry} [dict get $arc tables] {
      lassign $entry template row
      if {$template eq "scalar"} {
        fail_run "scalar $table of $pin, which this check does not read"
      }
      if {![string match *transition* $table]} {
        set first [lindex [dict get $templates $template 1] 0]
        if {$first != 0} {
          fail_run "$table of $pin starts at a clock slew of $first, not 0"
        }
      }
      if {$kind in {setup hold}} {
        lappend values [lindex $row 0]
      } elseif {[string match cell_* $table]} {
        set total [expr {[dict get $model $pin capacitance] + $load}]
        lappend values [interpolate [dict get $templates $template 2] $row $total]
      }
    }
  }
  if {![llength $values]} {
    return ""
  }
  if {$kind eq "early"} {
    return [tcl::mathfunc::min {*}$values]
  }
  return [tcl::mathfunc::max {*}$values]
}

# The routed layout with the corner's parasitics, from the database or,
# for a timer that cannot read it, from the DEF
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# Bounds that the constraints put on ports, and the outputs' load
set constraints [read [open $::env(CHECK_SDC)]]
set bounds {}
foreach {- value ports} [regexp -all -inline {set_max_delay\s+([\d.]+)\s+-from\s+\[get_ports\s+\{([^\}]*)\}\]} $constraints] {
  foreach port $ports {
    dict set bounds $port $value
  }
}
if {![regexp {set_load\s+([\d.]+)\s+\[all_outputs\]} $constraints -> load]} {
  fail_run "no set_load on all outputs in $::env(CHECK_SDC)"
}

# Port groups by interface, each with the clock of its budget
set groups {
  rx_* rx clk
  txr_* txr clk
  rty_* rty clk
  apb_* apb pclk
  scan_in\\[15\\] scan_pclk pclk
  scan_out\\[15\\] scan_pclk pclk
  scan_* scan clk
  test_mode scan clk
  rst_n reset clk
  presetn reset pclk
}
proc group_of {name} {
  foreach {pattern group clock} $::groups {
    if {[string match $pattern $name]} {
      return [list $group $clock]
    }
  }
  fail_run "port $name belongs to no interface group"
}

# The model's arcs count from the clock pin and leave clock uncertainty to
# the top, so the timer gets each port at zero delay from its clock's source
# and no uncertainty.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
set outputs {}
foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
  set object [get_ports $port]
  if {$port in $clock_ports || [get_property $object direction] ni {input output}} continue
  set clock [lindex [group_of $port] 1]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
    lappend inputs [list $port $clock]
  } else {
    set_output_delay 0 -clock $clock $object
    lappend outputs [list $port $clock]
  }
}

# Compare one figure of one port, and keep the group's worst of each
set faults {}
set compared 0
set worst {}
proc compare {port kind timed} {
  global faults compared worst load tolerance
  set modelled [model_value $port $kind $load]
  set group [lindex [group_of $port] 0]
  if {$timed eq "" && $modelled eq ""} {
    return
  }
  if {$timed eq ""} {
    lappend faults "$port: the model has a $kind arc of [format %.1f $modelled] ps that the timer does not see"
    return
  }
  if {$modelled eq ""} {
    lappend faults "$port: the timer gives $kind [format %.1f $timed] ps and the model has no arc"
    return
  }
  incr compared
  set gap [expr {abs($modelled - $timed)}]
  if {$gap > $tolerance} {
    lappend faults "$port: $kind [format %.1f $modelled] ps in the model, [format %.1f $timed] ps timed"
  }
  set pick [expr {$kind eq "early" ? "min" : "max"}]
  foreach {source value} [list model $modelled timer $timed] {
    set key [list $group $kind $source]
    if {![dict exists $worst $key]} {
      dict set worst $key $value
    } else {
      dict set worst $key [tcl::mathfunc::$pick [dict get $worst $key] $value]
    }
  }
}

# Setup and hold at the inputs, as constrained, derates included
foreach entry $inputs {
  lassign $entry port clock
  set object [get_ports $port]
  set edge [expr {[dict exists $bounds $port] ? [dict get $bounds $port] : [get_property [get_clocks $clock] period]}]
  set slack [get_property $object slack_max]
  compare $port setup [expr {$slack eq "INF" ? "" : $edge - $slack}]
  set slack [get_property $object slack_min]
  compare $port hold [expr {$slack eq "INF" ? "" : -$slack}]
}

# Clock-to-output without derates: the model's delay arcs are nominal, and
# the top derates them as it derates any cell
unset_timing_derate
foreach entry $outputs {
  lassign $entry port clock
  set object [get_ports $port]
  set slack [get_property $object slack_max]
  compare $port late [expr {$slack eq "INF" ? "" : [get_property [get_clocks $clock] period] - $slack}]
  set slack [get_property $object slack_min]
  compare $port early [expr {$slack eq "INF" ? "" : $slack}]
}

# Report by group
puts [format "check_liberty: %s, %d figures of %d inputs and %d outputs compared, tolerance %.1f ps" \
  $corner $compared [llength $inputs] [llength $outputs] $tolerance]
puts [format "  %-10s %-6s %10s %10s" group figure model timed]
foreach key [lsort [dict keys $worst]] {
  lassign $key group kind source
  if {$source ne "model"} continue
  puts [format "  %-10s %-6s %10.1f %10.1f" $group $kind [dict get $worst $key] [dict get $worst [list $group $kind timer]]]
}
foreach fault [lrange $faults 0 39] {
  puts "  $fault"
}
if {[llength $faults] > 40} {
  puts "  and [expr {[llength $faults] - 40}] more"
}
if {!$compared} {
  fail_run "nothing was compared"
}
if {[llength $faults]} {
  puts "check_liberty: FAIL at $corner, [llength $faults] faults"
  exit 1
}
puts "check_liberty: PASS at $corner"
