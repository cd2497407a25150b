# expect: slow func hold misses
# A hold uncertainty that the design meets at FF (17.4 ps of slack at 8) and not at SS (15.9 ps)
sed -i 's/-hold 8/-hold 24.6/' "$design/constraints.sdc"
