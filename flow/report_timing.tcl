# Timing, clock figures, cell counts and area of a saved stage. REPORT_DB,
# REPORT_SDC, the corner libraries, REPORT_CLOCKED and REPORT_PARASITICS come
# from the environment, and the reports go into REPORT_DIR.
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::env(REPORT_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_DB)

# Parasitics come before the SDC, whose port budgets take their reference
# pins from the clock arrivals as they stand when it is read
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built $::env(REPORT_CLOCKED)
read_sdc $::env(REPORT_SDC)

set report $::env(REPORT_DIR)
file mkdir $report
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report/setup_paths.txt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $report/hold_paths_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/limits.txt

# Worst slack at one corner, over the worst path of every group
proc worst {kind corner} {
  with_output_to_variable text {report_checks -path_delay $kind -corner $corner -group_path_count 1 -digits 1}
  set slacks [lmap {- slack} [regexp -all -inline {(-?[\d.]+)\s+slack} $text] { set slack }]
  if {![llength $slacks]} {
    return none
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Cells without taps and fill
set block [ord::get_db_block]
set cells 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $report/summary.txt w]
puts $summary "setup_wns_ps [worst max slow]"
with_output_to_variable tns {report_tns -max -digits 1}
puts $summary "setup_tns_ps [lindex $tns end]"
puts $summary "hold_wns_ss_ps [worst min slow]"
puts $summary "hold_wns_ff_ps [worst min fast]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "slvt_cells $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"

# Clock figures once the tree is built: latency and slew at the register
# clock pins, the banks' own registers, and the lead of each macro clock pin
# over the mean of its unit's registers (the top-level instance, such as one
# bank). Arrivals are midway between early and late, as for the port budgets.
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
if {$::env(REPORT_CLOCKED)} {
  report_clock_skew -setup > $report/clock_skew.txt
  set registers {}
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name in {clk rclk wclk}} {
        lappend macro_pins [get_pins "[string map {\\ {}} [$inst getName]]/$pin_name"]
      }
    }
  }
  set clock_report [open $report/clock.txt w]
  foreach corner {slow typical fast} {
    set units {}
    set slew 0.0
    foreach pin $registers {
      set time [arrival $pin $corner]
      if {$time eq ""} continue
      dict lappend units [lindex [split [get_full_name $pin] .] 0] $time
      dict lappend units all $time
      with_output_to_variable text {report_slews -corner $corner -digits 2 $pin}
      foreach value [regexp -all -inline {\d+\.\d+} $text] {
        set slew [expr {max($slew, $value)}]
      }
    }
    set all [dict get $units all]
    set banks [lmap unit [dict keys $units] { expr {[string match g_bank* $unit] ? [mean [dict get $units $unit]] : [continue]} }]
    puts $clock_report "$corner: [llength $all] registers on clk, latency [format {%.1f to %.1f, mean %.1f} [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all]] ps, widest spread [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]] ps, clock pin slew up to [format %.1f $slew] ps"
    puts $clock_report "$corner: bank registers, mean latency of each bank from [format %.1f [tcl::mathfunc::min {*}$banks]] to [format %.1f [tcl::mathfunc::max {*}$banks]] ps"
    set leads {}
    foreach pin $macro_pins {
      set name [get_full_name $pin]
      set unit [lindex [split $name .] 0]
      set time [arrival $pin $corner]
      set lead [expr {[mean [dict get $units $unit]] - $time}]
      lappend leads $lead
      puts $clock_report [format "%s: %-48s %7.1f ps, %5.1f ps ahead of %s" $corner $name $time $lead $unit]
    }
    puts $summary "clock_latency_${corner}_ps [format %.1f [mean $all]]"
    puts $summary "clock_spread_${corner}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]"
    puts $summary "clock_slew_${corner}_ps [format %.1f $slew]"
    puts $summary "sram_lead_${corner}_ps [format {%.1f to %.1f} [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]"
  }
  close $clock_report
  with_output_to_variable text {report_clock_skew -setup -clock clk}
  regexp {(-?[\d.]+) setup skew} $text -> skew
  puts $summary "clock_skew_setup_ps $skew"
}
close $summary
puts [read [open $report/summary.txt]]
