// SEC-DED decoder
module lpm_ecc_decode #(
  parameter int DATA_BITS = 89,
  parameter int CHECK_BITS = 7
) (
  input  logic [DATA_BITS+CHECK_BITS:0]     code,
  output logic [DATA_BITS-1:0]              data,
  output logic                              corrected,
  output logic                              uncorrectable
);

  typedef int position_t [DATA_BITS];

  // Hamming position of each data bit, skipping powers of two
  function automatic position_t data_positions();
    position_t result;
    int position;
    position = 1;
    for (int d = 0; d < DATA_BITS; d++) begin
      position++;
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      result[d] = position;
    end
    return result;
  endfunction

  localparam position_t POSITION = data_positions();
  localparam int LAST_POSITION = POSITION[DATA_BITS-1];

  logic [DATA_BITS-1:0] data_in;
  logic [CHECK_BITS-1:0] check_in;
  logic [CHECK_BITS-1:0] syndrome;
  logic parity_error;
  logic [DATA_BITS-1:0] flip;
  logic syndrome_hits_data;
  logic syndrome_names_check;

  assign data_in = code[DATA_BITS-1:0];
  assign check_in = code[DATA_BITS+CHECK_BITS-1:DATA_BITS];
  assign parity_error = ^code;

  // recompute check bits
  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++) begin
      syndrome[j] = check_in[j];
      for (int d = 0; d < DATA_BITS; d++) begin
        if (((POSITION[d] >> j) & 1) == 1) begin
          syndrome[j] = syndrome[j] ^ data_in[d];
        end
      end
    end
  end

  // locate a single data-bit error
  always_comb begin
    for (int d = 0; d < DATA_BITS; d++) begin
      flip[d] = parity_error && (syndrome == CHECK_BITS'(POSITION[d]));
    end
  end

  // decode from the syndrome alone, which is shallower than OR-ing the flips
  assign syndrome_hits_data = (syndrome <= CHECK_BITS'(LAST_POSITION)) && !syndrome_names_check;
  assign syndrome_names_check = (syndrome & (syndrome - 1'b1)) == '0;
  assign data = data_in ^ flip;
  assign corrected = parity_error && (syndrome_hits_data || syndrome_names_check);
  assign uncorrectable = (syndrome != '0) && !parity_error
                       || parity_error && !syndrome_hits_data && !syndrome_names_check;

endmodule
