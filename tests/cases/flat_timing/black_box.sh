# expect: has no Liberty and is a black box
# One inverter of the slice names a cell that no library has
sed -i 's/INVx1_ASAP7_75t_SL inverter_3/INVx1_ASAP7_75t_XL inverter_3/' "$design/link_slice.v"
