// SEC-DED encoder
module lpm_ecc_encode #(
  parameter int DATA_BITS = 89,
  parameter int CHECK_BITS = 7
) (
  input  logic [DATA_BITS-1:0]              data,
  output logic [DATA_BITS+CHECK_BITS:0]     code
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

  logic [CHECK_BITS-1:0] check;

  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++) begin
      check[j] = 1'b0;
      for (int d = 0; d < DATA_BITS; d++) begin
        if (((POSITION[d] >> j) & 1) == 1) begin
          check[j] = check[j] ^ data[d];
        end
      end
    end
  end

  assign code = {^{data, check}, check, data};

endmodule
