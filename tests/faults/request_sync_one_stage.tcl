# deliberate test bug: the core reads the APB request straight from the first
# synchronizer stage, so the request crosses through one flip-flop only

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

# Both stages give their state inverted on QN
set first [[$block findInst {u_regs.u_request_sync.stage1$_DFF_P_}] findITerm QN]
set second [[$block findInst {u_regs.u_request_sync.stage2$_DFF_P_}] findITerm QN]
set first_net [$first getNet]
set second_net [$second getNet]

# Logic loads of the second stage move to the first; the scan path stays
set moved 0
foreach iterm [$second_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
  $iterm disconnect
  $iterm connect $first_net
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [$first_net getName]"
  incr moved
}
if {$moved == 0} {
  error "the second stage drives no logic"
}

write_def $def
