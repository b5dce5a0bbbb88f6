# deliberate test bug: rx_tdata[6] and rx_tdata[7] change places on the
# notch's inner edge, so the RX pin order is no longer the team's

# Routed layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
set def build/orfs/results/asap7/bam/base/6_final.def
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/$macro.lef
}
read_def $def
set block [ord::get_db_block]

# Pin shapes of both ports
set names {rx_tdata[6] rx_tdata[7]}
set shapes {}
foreach name $names {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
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
  $bpin setPlacementStatus FIXED
  foreach box $boxes {
    odb::dbBox_create $bpin {*}$box
  }
  puts "$name now at [lrange [lindex $boxes 0] 1 end]"
}

write_def $def
