// Update slot timer
module lpm_slot_timer (
  input  logic clk,
  input  logic rst,
  input  logic halt,
  input  logic tables_ready,
  output logic slot,
  output logic lk_ready,
  output logic uq_grant
);

  localparam logic [2:0] GRANT_COUNT = 3'd4;
  localparam logic [2:0] LAST_LOOKUP_COUNT = 3'd6;

  logic [2:0] count;

  // count the eight-cycle frame
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  // flag the slot cycle, count 7
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
    end else begin
      slot <= count == LAST_LOOKUP_COUNT;
    end
  end

  // refuse lookups in the slot cycle and until the tables are clear
  always_ff @(posedge clk) begin
    lk_ready <= !halt && tables_ready && count != LAST_LOOKUP_COUNT;
  end

  // grant the update partition two cycles ahead of the slot
  always_ff @(posedge clk) begin
    uq_grant <= !halt && tables_ready && count == GRANT_COUNT;
  end

endmodule
