# copies of a layout with spares that break the plan, for the spare check's case
#   openroad -exit -no_init tests/cases/spare_plan.tcl with SPARE_CASE_DEF, SPARE_CASE_KIND and SPARE_CASE_OUT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $::env(SPARE_CASE_DEF)
set block [ord::get_db_block]

set spare [$block findInst spare_g0_xor2]
if {$spare eq "NULL"} {
  error "no spare_g0_xor2 in $::env(SPARE_CASE_DEF)"
}
switch $::env(SPARE_CASE_KIND) {
  missing {
    odb::dbInst_destroy $spare
  }
  untied {
    # one input of a spare on a functional net, as if a fix had half taken it
    set functional ""
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "NAND2x1_ASAP7_75t_R"} {
        set functional [[$inst findITerm Y] getNet]
        break
      }
    }
    set pin [$spare findITerm A]
    $pin disconnect
    $pin connect $functional
  }
  gated {
    # a spare flop moved to a leaf behind a bank's clock gate
    set flop ""
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set flop $inst
        break
      }
    }
    set gate [$block findInst {g_bank\[0\].u_bank.u_clock_gate}]
    if {$flop eq "" || $gate eq "NULL"} {
      error "no spare flop or bank clock gate in $::env(SPARE_CASE_DEF)"
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set leaf_net [odb::dbNet_create $block spare_case_gated_leaf]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] spare_case_gated_buffer]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $leaf_net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
  default {
    error "no case $::env(SPARE_CASE_KIND)"
  }
}
write_def $::env(SPARE_CASE_OUT)
