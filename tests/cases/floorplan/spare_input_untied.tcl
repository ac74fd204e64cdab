# expect: spare spare_0_nand2_0 has A not tied low
# One input of a free spare is taken off its tie net and left on a net of
# the design, with the spare's output still open, so the spare is neither
# free nor in use.
set block [ord::get_db_block]
set spare [$block findInst spare_0_nand2_0]
set pin [$spare findITerm A]
$pin disconnect
foreach other [$block getNets] {
    if {![$other isSpecial] && ![string match spare_* [$other getName]] && [llength [$other getITerms]] > 1} {
        $pin connect $other
        break
    }
}
