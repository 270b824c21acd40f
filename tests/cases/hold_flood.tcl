# Deliberate bad case for the hold-buffer check: a BUFx12f named as the hold
# repair names its buffers in front of the D pin of every third scan flop,
# some 12% of the standard-cell area.
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [incr index] % 3} { continue }
  set data [$inst findITerm D]
  set net [$data getNet]
  if {$net eq "NULL"} { continue }
  set buffer [odb::dbInst_create $block $master hold[expr {900000 + $index}]]
  set delayed [odb::dbNet_create $block hold_case_net$index]
  $data disconnect
  $data connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
}
