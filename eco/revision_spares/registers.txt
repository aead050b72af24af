# released registers whose next state the patch changes: the revision byte of the ID read
changed u_apb_port.prdata[0]$_SDFFE_PP0P_
changed u_apb_port.prdata[1]$_SDFFE_PP0P_
changed u_apb_port.prdata[2]$_SDFFE_PP0P_
changed u_apb_port.prdata[3]$_SDFFE_PP0P_
changed u_apb_port.prdata[4]$_SDFFE_PP0P_
changed u_apb_port.prdata[5]$_SDFFE_PP0P_
changed u_apb_port.prdata[6]$_SDFFE_PP0P_
changed u_apb_port.prdata[7]$_SDFFE_PP0P_
