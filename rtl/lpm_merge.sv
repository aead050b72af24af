// Longest-match merge
module lpm_merge
  import lpm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  halt,
  input  logic [CLASSES*LEN_BITS-1:0]           cfg_len,

  input  logic                                  lookup_valid,
  input  logic [15:0]                           lookup_tag,
  input  logic                                  default_valid,
  input  logic [INDEX_BITS-1:0]                 default_index,
  input  logic [CLASSES-1:0]                    class_hit,
  input  logic [CLASSES-1:0][INDEX_BITS-1:0]    class_index,
  input  logic [CLASSES-1:0]                    class_error,

  output logic                                  result_valid,
  output logic [15:0]                           result_tag,
  output logic                                  result_hit,
  output logic [INDEX_BITS-1:0]                 result_index,
  output logic                                  result_error
);

  logic [CLASSES-1:0][LEN_BITS-1:0] length;
  logic [CLASSES-1:0][CLASSES-1:0]  outranks_next;
  logic [CLASSES-1:0][CLASSES-1:0]  outranks;
  logic [CLASSES-1:0]               over_hits;
  logic [CLASSES-1:0]               winner;
  logic                             class_found;
  logic [INDEX_BITS-1:0]            index;
  logic                             error;

  // The ranking lags cfg_len by two edges of the gated clock. The gate opens
  // seven edges before a lookup reaches this stage, and software empties a
  // class before it changes that class's length.
  always_ff @(posedge clk) begin
    length <= cfg_len;
  end

  // rank every pair of classes, the lower number first on a tie
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int d = 0; d < CLASSES; d++) begin
        if (c < d) begin
          outranks_next[c][d] = length[c] >= length[d];
        end else begin
          outranks_next[c][d] = length[c] > length[d];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    outranks <= outranks_next;
  end

  // find the classes that outrank every class with a hit
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      over_hits[c] = 1'b1;
      for (int d = 0; d < CLASSES; d++) begin
        if (d != c) begin
          over_hits[c] = over_hits[c] && (!class_hit[d] || outranks[c][d]);
        end
      end
    end
  end

  assign winner = class_hit & over_hits;
  assign class_found = |class_hit;

  // select the winning index, else the VRF default
  always_comb begin
    index = '0;
    for (int c = 0; c < CLASSES; c++) begin
      index = index | ({INDEX_BITS{winner[c]}} & class_index[c]);
    end
    index = index | ({INDEX_BITS{!class_found}} & default_index);
  end

  // report errors from classes that would have won
  assign error = |(class_error & ~class_hit & over_hits);

  always_ff @(posedge clk) begin
    if (halt) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_tag <= lookup_tag;
    result_hit <= class_found || default_valid;
    result_index <= index;
    result_error <= error;
  end

endmodule
