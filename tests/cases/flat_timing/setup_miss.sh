# expect: slow func setup misses
# The clock period cut to 100 ps
sed -i 's/-period 941/-period 100/' "$design/constraints.sdc"
