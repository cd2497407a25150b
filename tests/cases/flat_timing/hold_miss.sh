# expect: fast shift hold misses
# A hold uncertainty longer than any clock-to-output
sed -i 's/-hold 8/-hold 80/' "$design/constraints.sdc"
