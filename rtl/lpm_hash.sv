// Bucket hash, one index per way
module lpm_hash
  import lpm_pkg::*;
  import lpm_hash_pkg::*;
(
  input  logic [KEY_BITS-1:0]                 masked,
  output logic [WAYS-1:0][BUCKET_BITS-1:0]    bucket
);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < BUCKET_BITS; i++) begin
        bucket[w][i] = ^(masked & HASH_MATRIX[w * BUCKET_BITS + i]);
      end
    end
  end

endmodule
