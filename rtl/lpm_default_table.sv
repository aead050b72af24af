// VRF default-index table
module lpm_default_table
  import lpm_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          halt,

  input  logic                          init_write,
  input  logic [7:0]                    init_addr,

  input  logic                          slot,
  input  logic                          lookup_valid,
  input  logic [VRF_BITS-1:0]           lookup_vrf,
  input  logic                          write_valid,
  input  logic [VRF_BITS-1:0]           write_vrf,
  input  logic [DEFAULT_ENTRY_BITS-1:0] write_entry,

  output logic                          entry_valid,
  output logic [INDEX_BITS-1:0]         entry_index,
  output logic                          write_done,
  output logic                          active
);

  localparam int WORD_ENTRIES = 16;
  localparam int WORD_BITS = WORD_ENTRIES * DEFAULT_ENTRY_BITS;
  localparam int WORDS = 256;
  localparam int WORD_ADDR_BITS = $clog2(WORDS);
  localparam int SELECT_BITS = $clog2(WORD_ENTRIES);
  localparam int CARRY_FIRST = 2;
  localparam int CARRY_LAST = 7;

  logic                          writeback;
  logic                          memory_ce;
  logic                          memory_we;
  logic [WORD_ADDR_BITS-1:0]     memory_addr;
  logic [WORD_BITS-1:0]          memory_rdata;
  logic [WORD_BITS-1:0]          hold_word;
  logic [WORD_ADDR_BITS-1:0]     hold_addr;
  logic                          pending;
  logic                          merge_read;
  logic [DEFAULT_ENTRY_BITS-1:0] merge_entry;
  logic [SELECT_BITS-1:0]        select;
  logic [WORD_ENTRIES-1:0]       merge_select;
  logic [DEFAULT_ENTRY_BITS-1:0] selected_entry;
  logic                          carry_valid [CARRY_FIRST:CARRY_LAST];
  logic [INDEX_BITS-1:0]         carry_index [CARRY_FIRST:CARRY_LAST];

  // write the merged word back in the slot after the read
  assign writeback = slot && pending;

  // choose the port operation
  assign memory_ce = init_write || writeback || write_valid || lookup_valid;
  assign memory_we = init_write || writeback;

  always_comb begin
    if (init_write) begin
      memory_addr = init_addr;
    end else if (writeback) begin
      memory_addr = hold_addr;
    end else if (write_valid) begin
      memory_addr = write_vrf[VRF_BITS-1:SELECT_BITS];
    end else begin
      memory_addr = lookup_vrf[VRF_BITS-1:SELECT_BITS];
    end
  end

  // The held word is cleared by reset, so the initialisation writes zeros.
  lpm_sram_256x256 u_memory (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (memory_ce),
    .we     (memory_we),
    .addr   (memory_addr),
    .wdata  (hold_word),
    .rdata  (memory_rdata)
  );

  // register the entry position and a pending merge
  always_ff @(posedge clk) begin
    if (halt) begin
      merge_read <= 1'b0;
    end else begin
      merge_read <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    select <= lookup_vrf[SELECT_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    merge_entry <= write_entry;
  end

  // decode the entry to replace ahead of the wide merge
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WORD_ENTRIES; entry++) begin
      merge_select[entry] <= write_vrf[SELECT_BITS-1:0] == SELECT_BITS'(entry);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      hold_addr <= write_vrf[VRF_BITS-1:SELECT_BITS];
    end
  end

  // pick the VRF's entry out of the word
  assign selected_entry = memory_rdata[select*DEFAULT_ENTRY_BITS +: DEFAULT_ENTRY_BITS];

  // register it and carry it to the merge stage
  always_ff @(posedge clk) begin
    carry_valid[CARRY_FIRST] <= selected_entry[DEFAULT_ENTRY_BITS-1];
    carry_index[CARRY_FIRST] <= selected_entry[INDEX_BITS-1:0];
    for (int stage = CARRY_FIRST + 1; stage <= CARRY_LAST; stage++) begin
      carry_valid[stage] <= carry_valid[stage-1];
      carry_index[stage] <= carry_index[stage-1];
    end
  end

  assign entry_valid = carry_valid[CARRY_LAST];
  assign entry_index = carry_index[CARRY_LAST];

  // hold the word read with the new entry in place
  always_ff @(posedge clk) begin
    if (halt) begin
      hold_word <= '0;
    end else if (merge_read) begin
      for (int entry = 0; entry < WORD_ENTRIES; entry++) begin
        if (merge_select[entry]) begin
          hold_word[entry*DEFAULT_ENTRY_BITS +: DEFAULT_ENTRY_BITS] <= merge_entry;
        end else begin
          hold_word[entry*DEFAULT_ENTRY_BITS +: DEFAULT_ENTRY_BITS] <=
            memory_rdata[entry*DEFAULT_ENTRY_BITS +: DEFAULT_ENTRY_BITS];
        end
      end
    end
  end

  // track the write-back and acknowledge it
  always_ff @(posedge clk) begin
    if (halt) begin
      pending <= 1'b0;
    end else if (merge_read) begin
      pending <= 1'b1;
    end else if (writeback) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (halt) begin
      write_done <= 1'b0;
    end else begin
      write_done <= writeback;
    end
  end

  assign active = merge_read || pending || write_done;

endmodule
