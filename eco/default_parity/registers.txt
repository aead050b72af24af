# new registers, each placed and clocked beside a released register
new u_default_table.carry_parity$_DFF_P_ u_default_table.carry_valid[2]$_DFF_P_
new u_default_table.carry_error[3]$_DFF_P_ u_default_table.carry_valid[3]$_DFF_P_
new u_default_table.carry_error[4]$_DFF_P_ u_default_table.carry_valid[4]$_DFF_P_
new u_default_table.carry_error[5]$_DFF_P_ u_default_table.carry_valid[5]$_DFF_P_
new u_default_table.carry_error[6]$_DFF_P_ u_default_table.carry_valid[6]$_DFF_P_
new u_default_table.carry_error[7]$_DFF_P_ u_default_table.carry_valid[7]$_DFF_P_

# released registers whose next state the patch changes
changed u_default_table.merge_entry[14]$_DFF_P_
changed u_merge.result_error$_DFF_P_
