# deliberate test bug: the spare OA21 of the retry-limit ECO takes the
# complement of limit bit 0 at its AND input and the NAND's output at its OR
# input, so the decremented limit is wrong at limit 4

# ECO layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
set def build/orfs/results/asap7/bam/eco/6_final.def
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/$macro.lef
}
read_def $def
set block [ord::get_db_block]

set spare [$block findInst spare_g068_oa21x2_0]
if {$spare eq "NULL"} {
  error "no spare_g068_oa21x2_0"
}
set first [$spare findITerm A2]
set second [$spare findITerm B]
set first_net [$first getNet]
set second_net [$second getNet]
$spare setDoNotTouch 0
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "spare_g068_oa21x2_0: A2 on [$second_net getName], B on [$first_net getName]"

write_def $def
