# Class partition, 1.1 GHz grade, scan shift mode

# Shift clock on the core clock port
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan enable is high for the whole shift, so every chain is timed from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The bucket SRAMs have a typical view only, so their delays take a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Partition ports
set partition_inputs [all_inputs -no_clocks]
set partition_outputs [all_outputs]
set_input_delay {*}$core_edge -max 4000 $partition_inputs
set_input_delay {*}$core_edge -min 0 $partition_inputs
set_output_delay {*}$core_edge -max 4000 $partition_outputs
set_output_delay {*}$core_edge -min 0 $partition_outputs
