// Deliberately damaged case: the root clock gates of every partition are held open
module idle_power_open_gates;

  // force each root gate's enable high for the whole run
  initial begin
    force lpm_tb.dut.u_class0.\u_clkgate.u_icg .ENA = 1'b1;
    force lpm_tb.dut.u_class1.\u_clkgate.u_icg .ENA = 1'b1;
    force lpm_tb.dut.u_class2.\u_clkgate.u_icg .ENA = 1'b1;
    force lpm_tb.dut.u_class3.\u_clkgate.u_icg .ENA = 1'b1;
    force lpm_tb.dut.u_update.\u_clkgate.u_icg .ENA = 1'b1;
    $display("power case: root clock gates of u_class0 to u_class3 and u_update held open");
  end

endmodule
