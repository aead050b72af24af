# Raiatea-LPM top, 1.1 GHz grade, functional mode

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk reg_clk}]

# Scan enable is low in functional operation. Holding it removes the shift paths and the
# scan gating of the SRAM enables from this mode.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The default-index and next-hop SRAMs have a typical view only, so their delays take a
# 10% derate.
set typical_macros [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set register_edge [at_mean_arrival reg_clk]

# Lookups, west edge
set lookup_inputs [get_ports {lk_valid lk_key lk_tag}]
set_input_delay {*}$core_edge -max 450 $lookup_inputs
set_input_delay {*}$core_edge -min 0 $lookup_inputs
set_output_delay {*}$core_edge -max 400 [get_ports lk_ready]
set_output_delay {*}$core_edge -min 0 [get_ports lk_ready]

# Results, east edge
set result_outputs [get_ports {rs_valid rs_tag rs_hit rs_nexthop rs_error}]
set_output_delay {*}$core_edge -max 400 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# Register port, north edge
set register_inputs [get_ports {reg_psel reg_penable reg_pwrite reg_paddr reg_pwdata}]
set register_outputs [get_ports {reg_prdata reg_pready reg_pslverr}]
set_input_delay {*}$register_edge -max 2000 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 2000 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# Scan, south edge, chains 0 to 8 on the core clock and chain 9 on the register clock
set core_scan_inputs [get_ports {scan_en scan_in[8:0]}]
set_input_delay {*}$core_edge -max 450 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 400 [get_ports scan_out[8:0]]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out[8:0]]
set_input_delay {*}$register_edge -max 450 [get_ports scan_in[9]]
set_input_delay {*}$register_edge -min 0 [get_ports scan_in[9]]
set_output_delay {*}$register_edge -max 400 [get_ports scan_out[9]]
set_output_delay {*}$register_edge -min 0 [get_ports scan_out[9]]

# Resets
# Both reset pins are asynchronous, and each enters a synchroniser of its own domain
# (reg_rst_n inside the update partition), so the wire is bounded to one core period and
# has no hold check. The zero input delay only starts the bound at the pin.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
