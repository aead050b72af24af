// Core reset generator
module lpm_reset_gen (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst,
  output logic halt,
  output logic partition_rst_n
);

  localparam int STRETCH_CYCLES = 16;

  logic pin_released;
  logic [4:0] stretch_count;
  logic stretch_done;

  // synchronise the raw pin
  lpm_sync #(
    .STAGES     (3),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (rst_n_pin),
    .q  (pin_released)
  );

  // count cycles since the pin was released
  assign stretch_done = stretch_count == 5'(STRETCH_CYCLES);

  always_ff @(posedge clk) begin
    if (!pin_released) begin
      stretch_count <= '0;
    end else if (!stretch_done) begin
      stretch_count <= stretch_count + 1'b1;
    end
  end

  // hold the internal reset until the count ends
  always_ff @(posedge clk) begin
    rst <= !pin_released || !stretch_done;
  end

  // Halt takes the synchroniser output directly, one edge ahead of the
  // reset register, so that lk_ready and rs_valid fall within four edges.
  assign halt = rst || !pin_released;

  // drive the partition resets
  always_ff @(posedge clk) begin
    partition_rst_n <= !halt;
  end

endmodule
