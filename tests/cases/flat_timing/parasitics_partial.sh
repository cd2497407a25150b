# expect: drivers without parasitics
# One net of the slice dropped from its SPEF
sed -i '/^\*D_NET chain_2 /,/^\*END/d' "$design/link_slice.spef"
