# Deliberately broken scan chain: the tenth flip-flop of chain 3 loses its
# scan input, so the shift simulation must fail
#   SCAN_DB=<database> SCAN_BROKEN_DB=<database out>, run by the layout tool
# The chain is followed through the buffers, inverter pairs and hold buffers that repair
# puts on scan paths.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set stage 0} {$stage < 10} {incr stage} {
  set next {}
  while {$next eq {}} {
    set buffer_out {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set buffer_out [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq {} && $buffer_out eq {}} {
      puts "chain 3 ends early at stage $stage"
      exit 1
    }
    if {$next eq {}} {
      set net $buffer_out
    }
  }
  set inst [$next getInst]
  set net [[$inst findITerm QN] getNet]
}
$next disconnect
puts "scan input of [$inst getName] disconnected"
write_db $::env(SCAN_BROKEN_DB)
