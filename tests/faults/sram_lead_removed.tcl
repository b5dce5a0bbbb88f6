# deliberate test bug: every SRAM clock pin is moved from its lead buffer onto
# the register tree, so the macros lose their lead and clock with the registers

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

# Tree nets of clk with the root's polarity, lead buffers left out
set tree {}
set queue [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master] || [string match sram_clock_buf_* [$inst getName]]} continue
    set parity [expr {$inverted ^ [string match INV* $master]}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $parity]
        if {!$parity} {
          dict set tree [[$output getNet] getName] 1
        }
      }
    }
  }
}

# Register clock pins on those nets, by unit
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  if {![dict exists $tree [$net getName]]} continue
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  lassign [$inst getLocation] x y
  dict lappend registers $unit [list $net $x $y]
}

# Each macro joins the tree net of the nearest register of its own unit
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend pins $iterm
    }
  }
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  set box [[lindex $pins 0] getBBox]
  set chosen ""
  set nearest 1e12
  foreach candidate [dict get $registers $unit] {
    lassign $candidate net x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$distance < $nearest} {
      set nearest $distance
      set chosen $net
    }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $chosen
  }
  puts "[$inst getName]: clock from [$chosen getName]"
  incr moved
}
puts "$moved macros moved onto the register tree"
if {$moved != 22} {
  error "expected 22 macros, found $moved"
}

write_def $def
