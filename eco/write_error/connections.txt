# Release 1.3 connections on the 1.2 update partition
# Each line moves one pin to a net: instance/pin, then the net ("open" takes the pin off
# its net). A net that the 1.2 netlist lacks is made. Every other pin stays where it is.

# write error flag and its next state, group spare_g13 beside the access decode
spare_g13_nand2_0/A      revision_net_84
spare_g13_nand2_0/B      port_net_441277
spare_g13_nand2_0/Y      write_error_write_n
spare_g13_nor2_0/A       write_error_write_n
spare_g13_nor2_0/B       _03648_
spare_g13_nor2_0/Y       write_error_set
spare_g13_nor2_1/A       write_error_state_n
spare_g13_nor2_1/B       revision_net_37
spare_g13_nor2_1/Y       write_error_hold
spare_g13_oai21_0/A1     write_error_set
spare_g13_oai21_0/A2     write_error_hold
spare_g13_oai21_0/B      revision_net_7
spare_g13_oai21_0/Y      write_error_next_n
spare_g13_inv_0/A        write_error_next_n
spare_g13_inv_0/Y        write_error_next
spare_g13_flop_0/D       write_error_next
spare_g13_flop_0/CLK     clknet_leaf_5_reg_clk
spare_g13_flop_0/QN      write_error_state_n

# STATUS read term, driven across to group spare_g04
spare_g13_inv_1/A        write_error_state_n
spare_g13_inv_1/Y        write_error_state
spare_g13_nand2_1/A      revision_net_37
spare_g13_nand2_1/B      write_error_state
spare_g13_nand2_1/Y      write_error_read_n

# OR into the next state of prdata[4], group spare_g04 beside the register
spare_g04_inv_0/A        write_error_read_n
spare_g04_inv_0/Y        write_error_read
spare_g04_ao22_0/A1      revision_net_160
spare_g04_ao22_0/A2      revision_net_160
spare_g04_ao22_0/B1      write_error_read
spare_g04_ao22_0/B2      write_error_read
spare_g04_ao22_0/Y       write_error_prdata4_next
u_apb_port.prdata[4]$_SDFFE_PP0P_/D  write_error_prdata4_next

# revision bit 0 from its TIELO to the TIEHI beside it
u_apb_port.u_revision.u_bit0_tie/L    open
u_apb_port.u_revision.u_bit0_other/H  revision_net_59
