# ECO database from the spliced DEF, as the flow's final report takes it
#   ECO_LEFS ECO_SPLICED_DEF ECO_DB, run by the router

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# Supply rules of the grid, which the DEF does not carry either
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Spare cells that are still tied off get dont_touch back, with their tie
# cells and tie nets, to keep later repair off them
set kept 0
foreach net [$block getNets] {
  if {![regexp {^(spare_g\d+)_lo$} [$net getName] -> group]} continue
  set spare 1
  foreach iterm [$net getITerms] {
    if {![string match ${group}_* [[$iterm getInst] getName]]} {
      set spare 0
    }
  }
  if {!$spare} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set tied 1
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne $net} {
        set tied 0
      }
    }
    if {$tied && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 70 "ECO database: $kept spare cells dont_touch"

write_db $::env(ECO_DB)
