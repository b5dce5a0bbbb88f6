# Deliberately broken netlist: one NAND2 becomes a NOR2, so the equivalence
# check against the synthesized netlist must find a difference
#   EQUIV_DB=<database> EQUIV_BROKEN_DB=<database out>, run by the layout tool
# The gate is the first NAND2x1 by name that drives a functional input, since
# with scan_en at 0 a gate that feeds only scan inputs is never observed.

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]
set nor [[ord::get_db] findMaster NOR2x1_ASAP7_75t_R]
set chosen ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "NAND2x1_ASAP7_75t_R"} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
      set chosen $inst
      break
    }
  }
  if {$chosen ne ""} break
}
if {$chosen eq ""} {
  puts "no NAND2x1 with a functional load"
  exit 1
}
$chosen swapMaster $nor
puts "[$chosen getName] is now a NOR2x1"
write_db $::env(EQUIV_BROKEN_DB)
