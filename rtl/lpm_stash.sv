// Class stash
module lpm_stash
  import lpm_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,

  input  logic                                     write,
  input  logic [1:0]                               write_select,
  input  logic [ENTRY_BITS-1:0]                    write_entry,

  input  logic [KEY_BITS-1:0]                      key,
  output logic [STASH_ENTRIES-1:0][ENTRY_BITS-1:0] entry,
  output logic [STASH_ENTRIES-1:0]                 match
);

  logic [STASH_ENTRIES-1:0] load;
  logic [ENTRY_BITS-1:0] load_entry;

  // Clear the entries through the write port during reset. This saves a
  // reset gate on every stored bit.
  always_comb begin
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      load[i] = reset || write && write_select == 2'(i);
    end
  end

  assign load_entry = reset ? '0 : write_entry;

  // store
  always_ff @(posedge clk) begin
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      if (load[i]) begin
        entry[i] <= load_entry;
      end
    end
  end

  // compare with the masked key
  always_comb begin
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      match[i] = entry[i][ENTRY_VALID] && entry[i][ENTRY_VALID-1:ENTRY_KEY_LSB] == key;
    end
  end

endmodule
