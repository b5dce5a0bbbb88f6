# Channel floors below the banks' read-data pins. The placer filled the
# lower channels of the middle pairs with bank slices of far banks, whose
# rd_out wires then crossed up to six macros on M6, the only free horizontal
# layer over a macro, and overflowed at bank 6. A density cap there keeps
# those slices in the spine, so that their wires climb their own channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(BAM_HALO)
set depth $::env(BAM_CHANNEL_FLOOR)
# The rows' end caps stand at both edges of a channel and must stay clear
set end_cap 0.27

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {^g_bank\\?\[(\d+)} [$inst getName] -> bank] || $bank > 11} continue
  dict set boxes [expr {$bank / 2}] $bank [$inst getBBox]
}
dict for {pair banks} $boxes {
  set west [dict get $banks [expr {2 * $pair}]]
  set east [dict get $banks [expr {2 * $pair + 1}]]
  set x1 [expr {[$west xMax] / double($dbu) + $halo + $end_cap}]
  set x2 [expr {[$east xMin] / double($dbu) - $halo - $end_cap}]
  set y1 [expr {[$west yMin] / double($dbu)}]
  create_blockage -region [list $x1 $y1 $x2 [expr {$y1 + $depth}]] -max_density $::env(BAM_CHANNEL_FLOOR_DENSITY)
}
utl::info FLW 32 "[dict size $boxes] channel floors of $depth um held to $::env(BAM_CHANNEL_FLOOR_DENSITY)% density"
