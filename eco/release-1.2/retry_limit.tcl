# Release 1.2 on release 1.1's routed database: the retry limit counts
# transmissions, and ID reads 0x0BA7_0002. Spare cells take the new logic;
# no cell is added, removed, resized or moved. The nets whose connections
# change lose their wires here and are listed for the metal-only route.
#
# Slots. at_limit = base + 1 >= limit equals base >= max(limit - 1, 0), so the
# comparator of release 1.1 stays and reads the limit decremented and held at
# 0. Each limit register's QN (nl = ~limit) feeds two inverters in a row
# before the comparator; the first now reads the decremented limit's
# complement from the spares, and every wire after it stays:
#   p    = AND2(nl1, nl0)
#   nd2  = OR2(nl2, p)              ~d2, d2 = l2 & (l1 | l0)
#   l0   = INV(nl0)
#   nd0  = AO21(nl1, nl2, l0)       ~d0, d0 = ~l0 & (l1 | l2)
#   l2   = INV(nl2)
#   q    = NAND2(l2, p)
#   nd1  = OA21(nl1, nl0, q)        ~d1, d1 = l1 & l0 | l2 & ~l1 & ~l0
#
# APB. The ID is loaded into the read data register when the answer is local:
#   prdata[0] D = AND2(D, INV(local_answer))   bit 0 of the ID goes to 0
#   prdata[1] D = OR2(D, local_answer)         bit 1 goes to 1

set db [ord::get_db]
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}

proc fail {message} {
  utl::error ECO 1 "retry limit ECO: $message"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} { fail "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || $net eq ""} { fail "[$inst getName]/$pin has no net" }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Signal loads of a net, without its driver
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

proc touch {net} {
  global touched
  if {[lsearch -exact $touched [$net getName]] < 0} { lappend touched [$net getName] }
}

# Nearest spare group to a point, among those not taken yet
proc nearest_group {x y taken} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_g[0-9]+)_tie$} $name -> group]} continue
    if {$group in $taken} continue
    lassign [center $inst] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} { fail "no spare group left" }
  return $best
}

proc centroid {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $insts]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# A spare of a group: dont_touch off on it and its tie net, its inputs off
# the tie net and onto the given nets, its output onto a new net, and
# dont_touch on again
proc use_spare {group kind inputs output_name} {
  set block [ord::get_db_block]
  set inst [find_inst ${group}_$kind]
  set tie [$block findNet ${group}_lo]
  if {$tie eq "NULL"} { fail "no tie net ${group}_lo" }
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $tie} { fail "${group}_$kind/$pin is not on the tie net" }
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  touch $tie
  set output [odb::dbNet_create $block $output_name]
  [$inst findITerm Y] connect $output
  touch $output
  $inst setDoNotTouch 1
  $tie setDoNotTouch 1
  lassign [center $inst] x y
  utl::info ECO 2 [format "%s (%s) at %.2f %.2f um drives %s" [$inst getName] [master_of $inst] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] $output_name]
  return $output
}

# Given loads of one net onto another
proc move_loads {loads from to} {
  foreach iterm $loads {
    if {[$iterm getNet] ne $from} { fail "[[$iterm getInst] getName] is no load of [$from getName]" }
    $iterm disconnect
    $iterm connect $to
  }
  touch $from
  touch $to
  return [llength $loads]
}

# Slots: each limit register drives, from QN, an inverter and the scan
# chain. The inverter's input moves to the complement of the decremented
# limit, so that the two inverters after it carry that value on their old
# wires to the comparator.
set inverters {}
for {set bit 0} {$bit < 3} {incr bit} {
  set register [find_inst "u_collector.u_slots.retry_limit\[$bit\]\$_DFF_P_"]
  set complement($bit) [pin_net $register QN]
  set first ""
  foreach iterm [net_loads $complement($bit)] {
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    if {$first ne ""} { fail "retry_limit\[$bit\] has more than one functional load" }
    set first $iterm
  }
  if {$first eq "" || ![string match INV* [master_of [$first getInst]]]} { fail "retry_limit\[$bit\] does not drive an inverter" }
  set inverter_input($bit) $first
  lappend inverters [$first getInst] $register
  utl::info ECO 3 "retry_limit\[$bit\]: complement [$complement($bit) getName] into [[$first getInst] getName]"
}

set group [nearest_group {*}[centroid $inverters] {}]
set slots_group $group
set both_low [use_spare $group and2x2_0 [list A $complement(1) B $complement(0)] eco_limit_low_zero]
set nd2 [use_spare $group or2x2_0 [list A $complement(2) B $both_low] eco_limit_dec_n2]
set limit0 [use_spare $group invx2_0 [list A $complement(0)] eco_limit0]
set nd0 [use_spare $group ao21x1_0 [list A1 $complement(1) A2 $complement(2) B $limit0] eco_limit_dec_n0]
set limit2 [use_spare $group invx2_1 [list A $complement(2)] eco_limit2]
set q [use_spare $group nand2x1_0 [list A $limit2 B $both_low] eco_limit_dec_high]
set nd1 [use_spare $group oa21x2_0 [list A1 $complement(1) A2 $complement(0) B $q] eco_limit_dec_n1]
foreach bit {0 1 2} net [list $nd0 $nd1 $nd2] {
  move_loads [list $inverter_input($bit)] $complement($bit) $net
  utl::info ECO 4 "[[$inverter_input($bit) getInst] getName] now reads [$net getName]"
}

# APB: the local answer is the OA21 at the B1 input of bit 0's OA33, the
# mux that loads the ID
set bit0 [find_inst {u_apb.apb_prdata[0]$_DFFE_PP_}]
set bit1 [find_inst {u_apb.apb_prdata[1]$_DFFE_PP_}]
set data0 [pin_net $bit0 D]
set data1 [pin_net $bit1 D]
set mux [[$data0 getFirstOutput] getInst]
if {![string match OA33* [master_of $mux]]} { fail "prdata\[0\] is not loaded by an OA33" }
set local_answer [pin_net $mux B1]
set answer_driver [[$local_answer getFirstOutput] getInst]
if {![string match OA21* [master_of $answer_driver]]} { fail "the local answer is not an OA21's output" }
utl::info ECO 5 "local answer [$local_answer getName], prdata D nets [$data0 getName] [$data1 getName]"

set group [nearest_group {*}[centroid [list $bit0 $bit1 $answer_driver]] [list $slots_group]]
set apb_group $group
set not_answer [use_spare $group invx2_0 [list A $local_answer] eco_local_answer_n]
set new0 [use_spare $group and2x2_0 [list A $data0 B $not_answer] eco_prdata_d0]
set new1 [use_spare $group or2x2_0 [list A $data1 B $local_answer] eco_prdata_d1]
foreach register [list $bit0 $bit1] old [list $data0 $data1] new [list $new0 $new1] {
  set iterm [$register findITerm D]
  $iterm disconnect
  $iterm connect $new
  touch $old
  touch $new
}

# Wires of the touched nets go; every other wire stays for the route
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
set out [open $::env(ECO_NETS_OUT) w]
foreach name $touched { puts $out $name }
close $out
utl::info ECO 6 "groups $slots_group (slots) and $apb_group (APB), [llength $touched] nets touched"

write_db $::env(ECO_DB_OUT)
write_def $::env(ECO_DEF_OUT)
