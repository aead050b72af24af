// Reset synchroniser
module lpm_reset_sync #(
  parameter int STAGES = 2,
  parameter int HOLD_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst,
  output logic ready
);

  localparam int COUNT_BITS = $clog2(HOLD_CYCLES);

  logic                  pin_synced;
  logic [COUNT_BITS-1:0] count;
  logic                  release_now;

  // synchronise the raw pin
  lpm_sync #(
    .STAGES     (STAGES),
    .RESET_VALUE(1'b0)
  ) u_pin_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (rst_n_pin),
    .q  (pin_synced)
  );

  // hold the reset after the pin rises
  always_ff @(posedge clk) begin
    if (!pin_synced) begin
      count <= '0;
    end else if (count != COUNT_BITS'(HOLD_CYCLES - 1)) begin
      count <= count + 1'b1;
    end
  end

  assign release_now = pin_synced && (count == COUNT_BITS'(HOLD_CYCLES - 1));

  // ready is the complement of rst, both straight from flops
  always_ff @(posedge clk) begin
    rst <= !release_now;
    ready <= release_now;
  end

endmodule
