# expect: u_slice5 is not a linked link_slice
# One copy of the slice left out of the top
sed -i '/u_slice5 /d; s/(link_4)/(link_5)/' "$design/fabric_ingress.v"
