# Faults planted in a copy of a timing model, each of which check_liberty.tcl
# must report: the setup of rx_tvalid 20 ps short, and no hold arc on txr_valid
lassign $argv source target
set text [read [open $source]]

proc pin_range {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in the model"
  }
  list $start [string first "\n    \}\n" $text $start]
}

# Setup of rx_tvalid: every value of its tables lowered by 20 ps
lassign [pin_range $text rx_tvalid] start end
set pin [string range $text $start $end]
set at [string first "timing_type : setup_rising;" $pin]
set head [string range $pin 0 $at-1]
set tail [string range $pin $at end]
set shifted {}
foreach line [split $tail \n] {
  if {[regexp {^ (values\(|")} $line]} {
    set line [regsub -all {(-?[\d.]+)(?=[,"])} $line {[format %.2f [expr {\1 - 20}]]}]
    set line [subst -nobackslashes -novariables $line]
  }
  lappend shifted $line
}
set text [string replace $text $start $end "$head[join $shifted \n]"]

# Hold arc of txr_valid removed
lassign [pin_range $text txr_valid] start end
set pin [string range $text $start $end]
set at [string first "timing_type : hold_rising;" $pin]
set arc_start [string last "      timing() \{" $pin $at]
set arc_end [string first "\n      \}\n" $pin $at]
set pin [string replace $pin $arc_start [expr {$arc_end + 8}] ""]
set text [string replace $text $start $end $pin]

set stream [open $target w]
puts -nonewline $stream $text
close $stream
