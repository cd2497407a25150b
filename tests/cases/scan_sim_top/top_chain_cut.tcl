# expect: chain 3: scan_out[3] never shows
# The top's own chain 3 cut at its third flop
[[$block findInst h_2] findITerm SI] disconnect
