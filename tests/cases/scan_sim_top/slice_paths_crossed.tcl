# expect: chain 4: scan_out[4] never shows
# The top feeds slice 0's first two chains from each other's ports
set first [[$block findInst u_slice0] findITerm {scan_in[0]}]
set second [[$block findInst u_slice0] findITerm {scan_in[1]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
