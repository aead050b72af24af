// Two-clock FIFO RAM wrapper
module lpm_fifo_ram (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // hold the macro idle during scan shift
  logic macro_wen;
  logic macro_ren;

  assign macro_wen = write_en && !scan_en;
  assign macro_ren = read_en && !scan_en;

  fakeregfile_64x64 u_macro (
    .wclk     (write_clk),
    .wen_in   (macro_wen),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rclk     (read_clk),
    .ren_in   (macro_ren),
    .raddr_in (read_addr),
    .rdata_out(read_data)
  );

endmodule
