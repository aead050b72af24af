# Slow clock buffer in one class copy
# Deliberately damaged case: one leaf buffer of u_class2's tree gets 400 ps more delay, which
# the top's view of the partition cannot show, so only flat timing sees it.
set buffer [lindex [get_cells u_class2/clkbuf_leaf_*] 0]
puts "flat_timing case: 400 ps added to [get_full_name $buffer]"
set_assigned_delay -cell -from [get_pins [get_full_name $buffer]/A] -to [get_pins [get_full_name $buffer]/Y] 400
