// Class way datapath
module lpm_class_way
  import lpm_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,

  input  logic [1:0]                         sram_enable,
  input  logic [1:0]                         sram_write,
  input  logic [BUCKET_BITS-1:0]             sram_address,
  input  logic [ENTRY_CODE_BITS-1:0]         write_code,

  input  logic                               compare_enable,
  input  logic [KEY_BITS-1:0]                key,

  output logic [1:0][ENTRY_BITS-1:0]         entry,
  output logic [1:0]                         corrected,
  output logic [1:0]                         uncorrectable,
  output logic [1:0]                         match
);

  localparam int WORD_BITS = 128;

  logic [1:0][WORD_BITS-1:0] read_word;
  logic [1:0][ENTRY_CODE_BITS-1:0] read_code;
  logic [1:0][ENTRY_BITS-1:0] decoded;
  logic [1:0] decoded_corrected;
  logic [1:0] decoded_uncorrectable;

  for (genvar s = 0; s < 2; s++) begin : g_slot

    lpm_sram_256x128 u_sram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (sram_enable[s]),
      .we     (sram_write[s]),
      .addr   (sram_address),
      .wdata  ({{(WORD_BITS - ENTRY_CODE_BITS){1'b0}}, write_code}),
      .rdata  (read_word[s])
    );

    // register the read bits at the macro pins
    always_ff @(posedge clk) begin
      read_code[s] <= read_word[s][ENTRY_CODE_BITS-1:0];
    end

    // correct, the last check bit is the overall parity
    lpm_ecc_decode #(
      .DATA_BITS (ENTRY_BITS),
      .CHECK_BITS(ENTRY_CHECK_BITS - 1)
    ) u_decode (
      .code         (read_code[s]),
      .data         (decoded[s]),
      .corrected    (decoded_corrected[s]),
      .uncorrectable(decoded_uncorrectable[s])
    );

    always_ff @(posedge clk) begin
      entry[s] <= decoded[s];
      corrected[s] <= decoded_corrected[s];
      uncorrectable[s] <= decoded_uncorrectable[s];
    end

    // compare with the masked key
    assign match[s] = compare_enable
                   && entry[s][ENTRY_VALID]
                   && !uncorrectable[s]
                   && entry[s][ENTRY_VALID-1:ENTRY_KEY_LSB] == key;

  end

endmodule
