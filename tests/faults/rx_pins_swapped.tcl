# deliberate test bug: rx_tdata[6] and rx_tdata[7] change places on the
# notch's inner edge, so the RX pin order is no longer the team's

# Routed database, changed in place
set database build/orfs/results/asap7/bam/base/6_final.odb
read_db $database
set block [ord::get_db_block]

# Pin shapes of both ports
set names {rx_tdata[6] rx_tdata[7]}
set shapes {}
set status {}
foreach name $names {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  lappend shapes $boxes
}

# Each port takes the other's shapes
foreach name $names boxes [lreverse $shapes] {
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  $bpin setPlacementStatus $status
  foreach box $boxes {
    odb::dbBox_create $bpin {*}$box
  }
  puts "$name now at [lrange [lindex $boxes 0] 1 end]"
}

write_db $database
