# ECO route of the changed nets alone
#   ECO_LEFS ECO_DEF ECO_NETS ECO_ROUTED_DEF ECO_REPORTS, run by the router

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
file mkdir $::env(ECO_REPORTS)

# Changed nets
set channel [open $::env(ECO_NETS)]
set names [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]
close $channel
set changed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 60 "ECO route: net $name is not in the design"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 61 "ECO route: net $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL"} {
    utl::warn FLW 62 "ECO route: net $name still had wires, which are routed anew"
    odb::dbWire_destroy [$net getWire]
  }
  set changed_net($name) 1
  lappend changed $net
}
utl::info FLW 63 "ECO route: [llength $changed] changed nets"

# Every other net becomes special, with its wires and vias as special wires,
# so that the router takes them as fixed shapes. Routed regular wires, even
# FIXED ones, may be moved by the router to make way.
set start [clock milliseconds]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists changed_net([$net getName])]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 64 "ECO route: $held nets held as $boxes special shapes in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# New wires on M2 to M4. M5 and up keep release 1.1's shapes exactly, and
# the macro pins sit on M4.
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -guide_file $::env(ECO_REPORTS)/eco_route.guide -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
  -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# Router violations, from its report of what is left
set violations 0
if {[file exists $::env(ECO_REPORTS)/eco_route_drc.rpt]} {
  set channel [open $::env(ECO_REPORTS)/eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
# The kit's LEF has no antenna rules, so this count is 0 on ASAP7
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/eco_antenna.rpt]

# Every changed net of two or more pins routed, on M2 to M4 with pin access
# from M1
set unrouted {}
set off_layers {}
foreach net $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [$layer getRoutingLevel]
    set layers([$layer getName]) 1
    if {$level > 4 || ($level < 2 && ![$shape isVia])} {
      lappend off_layers "[$net getName]:[$layer getName]"
    }
  }
}
utl::info FLW 65 "ECO route: layers of the new wires [lsort [array names layers]]"
utl::info FLW 66 "ECO route: $violations violations, $antennas antenna nets, [llength $unrouted] nets unrouted, [llength $off_layers] shapes off M2 to M4"
if {$violations || $antennas || [llength $unrouted] || [llength $off_layers]} {
  utl::error FLW 67 "ECO route failed: unrouted [lrange $unrouted 0 9], off layers [lrange $off_layers 0 9]"
}

write_def $::env(ECO_ROUTED_DEF)
