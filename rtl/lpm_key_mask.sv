// Key mask by class length
module lpm_key_mask
  import lpm_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  input  logic [LEN_BITS-1:0] len,
  output logic [KEY_BITS-1:0] masked
);

  logic [ADDR_BITS-1:0] keep;

  // keep the upper len address bits
  always_comb begin
    for (int b = 0; b < ADDR_BITS; b++) begin
      keep[b] = len > LEN_BITS'(ADDR_BITS - 1 - b);
    end
  end

  assign masked = {key[KEY_BITS-1:ADDR_BITS], key[ADDR_BITS-1:0] & keep};

endmodule
