// Table initialisation
module lpm_init (
  input  logic        clk,
  input  logic        rst,
  output logic        busy,
  output logic        record_write,
  output logic        default_write,
  output logic [10:0] addr,
  output logic        tbl_ready
);

  // step once through every next-hop word after the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b1;
      record_write <= 1'b0;
      addr <= '0;
    end else if (record_write) begin
      addr <= addr + 1'b1;
      record_write <= addr != '1;
      busy <= addr != '1;
    end else begin
      record_write <= busy;
    end
  end

  // clear the default table in the first 256 steps
  assign default_write = record_write && addr[10:8] == '0;

  // report clear tables to the update partition
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_ready <= 1'b0;
    end else begin
      tbl_ready <= !busy;
    end
  end

endmodule
