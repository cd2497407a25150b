# expect: chain 9: scan_out[9] never shows
# The top's wire from scan_in[9] to slice 1 cut at the slice's pin
[[$block findInst u_slice1] findITerm {scan_in[1]}] disconnect
