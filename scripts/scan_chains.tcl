# Scan chains of a placed database: length and inversions of each chain from
# scan_in to scan_out, following buffers and inverters on the way
#   SCAN_DB=<database> openroad -exit scripts/scan_chains.tcl

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chains 16
set failed 0

# Next scan input reached from a net through buffers and inverters, with the
# number of inverters passed
proc next_scan_input {net} {
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry current inversions
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          return [list $iterm $inversions]
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] [expr {$inversions + ($kind in {INV CKINV})}]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

# Port reached from a net through buffers and inverters
proc reaches_port {net port} {
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry current inversions
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list 1 $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] kind]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] [expr {$inversions + ($kind in {INV CKINV})}]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [list 0 0]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set clocks {}
  while {1} {
    set found [next_scan_input $net]
    if {$found eq {}} break
    lassign $found iterm passed
    set inst [$iterm getInst]
    incr length
    incr inversions [expr {$passed + 1}]
    dict set clocks [[[$inst findITerm CLK] getNet] getName] 1
    set net [[$inst findITerm QN] getNet]
  }
  lassign [reaches_port $net "scan_out\[$chain\]"] reached passed
  incr inversions $passed
  if {!$reached || $length == 0} {
    puts "chain $chain: broken after $length flip-flops"
    incr failed
  }
  puts "chain $chain length $length inversions $inversions clocks [llength [dict keys $clocks]]"
}
if {$failed} {
  puts "SCAN CHAINS FAIL $failed broken"
  exit 1
}
puts "SCAN CHAINS PASS"
