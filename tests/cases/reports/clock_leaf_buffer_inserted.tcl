# check: clock_tree
# env: CLOCK_CORNER=fast CLOCK_MODE=func
# expect: clock nets have no extracted parasitics
# A buffer goes in front of one flop's clock pin. Its new net has no
# parasitics in the SPEF.
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
set clock_pin [$flop findITerm CLK]
set leaf_net [$clock_pin getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] extra_clock_buffer]
set net [odb::dbNet_create $block extra_clock_net]
$net setSigType CLOCK
$clock_pin disconnect
[$buffer findITerm A] connect $leaf_net
[$buffer findITerm Y] connect $net
$clock_pin connect $net
lassign [$flop getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
