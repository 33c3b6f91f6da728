# ============================================================================
# edit.tcl: two partition chains crossed at the top
# ============================================================================

# Chains 6 and 7 reach engine 1 on each other's scan input, so the pattern
# shifted into each comes out on the other's scan output.
set engine [[ord::get_db_block] findInst u_eng1]
set two [$engine findITerm "scan_in\[2\]"]
set three [$engine findITerm "scan_in\[3\]"]
set net_two [$two getNet]
set net_three [$three getNet]
$two disconnect
$three disconnect
$two connect $net_three
$three connect $net_two
puts "Crossed u_eng1 scan_in\[2\] and scan_in\[3\]."
