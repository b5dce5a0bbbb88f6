# Design rules and antennas of a finished database
#   ECO_DB ECO_REPORTS [ECO_START_DRC], run by the router
# ECO_START_DRC is the report of the same check on the start database, and
# only violations that the start lacks count. Without it the DRC report is
# only written. Release 1.1 has one violation of its own, a VSS line end
# against the notch blockage at the die edge.

read_db $::env(ECO_DB)
file mkdir $::env(ECO_REPORTS)
set drc_report $::env(ECO_REPORTS)/drc.rpt
drt::check_drc -output_file $drc_report

proc violations {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set found {}
  foreach block [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
    lappend found [string trim $block]
  }
  return $found
}

set found [violations $drc_report]
set new {}
if {[info exists ::env(ECO_START_DRC)]} {
  set start [violations $::env(ECO_START_DRC)]
  set new {}
  foreach violation $found {
    if {$violation ni $start} {
      lappend new $violation
    }
  }
}
# The kit's LEF has no antenna rules, so this count is 0 on ASAP7
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/antenna.rpt]

utl::info FLW 75 "check: [llength $found] DRC violations, [llength $new] not in the start, $antennas antenna nets"
foreach violation [lrange $new 0 4] {
  puts "new violation: [string map {"\n" " "} $violation]"
}
if {[llength $new] || $antennas} {
  utl::error FLW 76 "check failed"
}
