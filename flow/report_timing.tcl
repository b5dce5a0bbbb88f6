# Timing, cell counts and area of a saved stage: REPORT_DB, REPORT_SDC and
# REPORT_LIBS from the environment, reports into REPORT_DIR
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT_DIR)
file mkdir $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/limits.txt

set block [ord::get_db_block]
set cells 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $report/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "slvt_cells $slvt"
close $summary
puts [read [open $report/summary.txt]]
