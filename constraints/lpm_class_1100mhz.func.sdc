# Class partition, 1.1 GHz grade, functional mode

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan enable is low in functional operation. Holding it removes the shift paths and the
# scan gating of the SRAM enables from this mode.
set_case_analysis 0 [get_ports scan_en]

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

# Partition ports, 160 ps inside the partition on each side
# The setup uncertainty is charged once, by the timer, so the delay is 909 - 27.3 - 160 ps.
set partition_inputs [all_inputs -no_clocks]
set partition_outputs [all_outputs]
set_input_delay {*}$core_edge -max 721.7 $partition_inputs
set_input_delay {*}$core_edge -min 0 $partition_inputs
set_output_delay {*}$core_edge -max 721.7 $partition_outputs
set_output_delay {*}$core_edge -min 0 $partition_outputs
