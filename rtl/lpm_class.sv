// Class partition
module lpm_class
  import lpm_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out,

  input  logic [LEN_BITS-1:0]      cfg_len,

  input  logic                     lk_valid,
  input  logic [KEY_BITS-1:0]      lk_key,

  input  logic                     uq_valid,
  input  logic [2:0]               uq_op,
  input  logic [2:0]               uq_way,
  input  logic [BUCKET_BITS-1:0]   uq_bucket,
  input  logic                     uq_slot,
  input  logic [1:0]               uq_stash,
  input  logic [ENTRY_CODE_BITS-1:0] uq_data,

  output logic                     cr_valid,
  output logic                     cr_hit,
  output logic [INDEX_BITS-1:0]    cr_index,
  output logic                     cr_error,

  output logic                     ua_valid,
  output logic [UA_BITS-1:0]       ua_data
);

  localparam int SLOTS = 2 * WAYS;
  localparam int CANDIDATES = SLOTS + STASH_ENTRIES;
  localparam int HIT_WAY_BITS = $clog2(WAYS);

  // search answer fields
  localparam int ANSWER_BUCKET = 20;
  localparam int ANSWER_SLOT_VALID = 60;
  localparam int ANSWER_SLOT_UNCORRECTABLE = 70;
  localparam int ANSWER_STASH_VALID = 80;
  localparam int ANSWER_CORRECTED = 84;

  // free-running branch
  logic                       reset;
  logic                       gate_enable;
  logic                       gate_open;
  logic                       gated_clk;
  logic                       pipeline_busy;

  logic                       in_lookup_valid;
  logic [KEY_BITS-1:0]        in_key;
  logic [LEN_BITS-1:0]        in_len;
  logic                       in_op_valid;
  logic [2:0]                 in_op;
  logic [WAY_BITS-1:0]        in_way;
  logic [BUCKET_BITS-1:0]     in_bucket;
  logic                       in_slot;
  logic [1:0]                 in_stash;
  logic [ENTRY_CODE_BITS-1:0] in_data;

  // initialisation
  logic                       init_busy;
  logic [BUCKET_BITS-1:0]     init_address;

  // mask and hash
  logic                       in_search;
  logic                       in_read_bucket;
  logic                       in_write_slot;
  logic                       in_write_stash;
  logic                       hash_address;
  logic [KEY_BITS-1:0]        key_source;
  logic [KEY_BITS-1:0]        masked_key;
  logic [WAYS-1:0][BUCKET_BITS-1:0] hash_bucket;
  logic [WAYS-1:0][BUCKET_BITS-1:0] address_next;
  logic [WAYS-1:0][1:0]       enable_next;
  logic [WAYS-1:0][1:0]       write_next;
  logic [ENTRY_CODE_BITS-1:0] payload_next;

  // SRAM request registers
  logic [WAYS-1:0][BUCKET_BITS-1:0] sram_address;
  logic [WAYS-1:0][1:0]       sram_enable;
  logic [WAYS-1:0][1:0]       sram_write;
  logic [ENTRY_CODE_BITS-1:0] write_code;

  // pipeline registers, indexed by stage
  logic [6:2]                 lookup_valid;
  logic [6:2]                 op_valid;
  logic [6:2][2:0]            op;
  logic [5:2][WAY_BITS-1:0]   op_way;
  logic [5:2][1:0]            op_stash;
  logic [5:2]                 table_valid;
  logic [5:3][ENTRY_BITS-1:0] payload;
  logic [6:3][WAYS-1:0][BUCKET_BITS-1:0] bucket;

  // read and corrected entries
  logic [WAYS-1:0][1:0][ENTRY_BITS-1:0] entry;
  logic [WAYS-1:0][1:0]       corrected;
  logic [WAYS-1:0][1:0]       uncorrectable;
  logic [WAYS-1:0][1:0]       table_match;
  logic [STASH_ENTRIES-1:0][ENTRY_BITS-1:0] stash_entry;
  logic [STASH_ENTRIES-1:0]   stash_match;

  // hit select
  logic [CANDIDATES-1:0]      candidate_match;
  logic [CANDIDATES-1:0]      first_hit;
  logic                       hit_next;
  logic                       hit_in_stash_next;
  logic [HIT_WAY_BITS-1:0]    hit_way_next;
  logic                       hit_slot_next;
  logic [1:0]                 hit_stash_entry_next;
  logic [INDEX_BITS-1:0]      hit_index_next;
  logic                       read_bucket_5;
  logic                       read_stash_5;
  logic [UA_BITS-1:0]         read_answer_next;

  // stage 6 results
  logic                       hit;
  logic                       hit_in_stash;
  logic [HIT_WAY_BITS-1:0]    hit_way;
  logic                       hit_slot;
  logic [1:0]                 hit_stash_entry;
  logic [INDEX_BITS-1:0]      hit_index;
  logic                       table_error;
  logic [WAYS-1:0][1:0]       slot_valid;
  logic [WAYS-1:0][1:0]       slot_uncorrectable;
  logic [STASH_ENTRIES-1:0]   stash_valid;
  logic                       any_corrected;
  logic [UA_BITS-1:0]         read_answer;
  logic [UA_BITS-1:0]         search_answer;

  assign scan_out = '0;

  // register the reset pin
  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  // Capture the input stage. The length register stays on the free-running
  // branch, so that a new length is in place even if it arrived while the
  // gate was closed. Stage 2 applies the reset to the valid bits, which
  // keeps the pins free of logic.
  always_ff @(posedge core_clk) begin
    in_lookup_valid <= lk_valid;
    in_op_valid <= uq_valid;
    in_key <= lk_key;
    in_len <= cfg_len;
    in_op <= uq_op;
    in_way <= uq_way;
    in_bucket <= uq_bucket;
    in_slot <= uq_slot;
    in_stash <= uq_stash;
    in_data <= uq_data;
  end

  // Root clock gate. The input stage's valid bits drive the gate enable
  // without a further register, because a registered copy would open the
  // gate one cycle after the first operation has passed the hash stage.
  assign pipeline_busy = |lookup_valid
                      || |op_valid
                      || init_busy
                      || reset;

  always_ff @(posedge core_clk) begin
    gate_enable <= in_lookup_valid || in_op_valid || pipeline_busy;
  end

  assign gate_open = gate_enable || in_lookup_valid || in_op_valid;

  lpm_clkgate u_clkgate (
    .clk        (core_clk),
    .enable     (gate_open),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // clear every word after reset
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      init_busy <= 1'b1;
      init_address <= '0;
    end else if (init_busy) begin
      init_busy <= init_address != '1;
      init_address <= init_address + 1'b1;
    end
  end

  // decode the operation
  assign in_search = in_op_valid && in_op == UQ_SEARCH;
  assign in_read_bucket = in_op_valid && in_op == UQ_READ_BUCKET;
  assign in_write_slot = in_op_valid && in_op == UQ_WRITE_SLOT;
  assign in_write_stash = in_op_valid && in_op == UQ_WRITE_STASH;
  assign hash_address = !(in_read_bucket || in_write_slot);

  // mask and hash the key
  assign key_source = in_op_valid ? in_data[KEY_BITS-1:0] : in_key;

  lpm_key_mask u_key_mask (
    .key   (key_source),
    .len   (in_len),
    .masked(masked_key)
  );

  lpm_hash u_hash (
    .masked(masked_key),
    .bucket(hash_bucket)
  );

  // address the SRAMs
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < 2; s++) begin
        enable_next[w][s] = init_busy
                         || in_lookup_valid
                         || in_search
                         || in_read_bucket && in_way == WAY_BITS'(w)
                         || in_write_slot && in_way == WAY_BITS'(w) && in_slot == 1'(s);
        write_next[w][s] = init_busy
                        || in_write_slot && in_way == WAY_BITS'(w) && in_slot == 1'(s);
      end
      if (init_busy) begin
        address_next[w] = init_address;
      end else if (hash_address) begin
        address_next[w] = hash_bucket[w];
      end else begin
        address_next[w] = in_bucket;
      end
    end
  end

  // carry the code word for writes, the masked key otherwise
  always_comb begin
    payload_next = in_data;
    if (!(in_write_slot || in_write_stash)) begin
      payload_next[KEY_BITS-1:0] = masked_key;
    end
    if (init_busy) begin
      payload_next = '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sram_enable <= '0;
      sram_write <= '0;
    end else begin
      sram_enable <= enable_next;
      sram_write <= write_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    sram_address <= address_next;
    write_code <= payload_next;
  end

  // advance the pipeline
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      lookup_valid <= '0;
      op_valid <= '0;
    end else begin
      lookup_valid <= {lookup_valid[5:2], in_lookup_valid};
      op_valid <= {op_valid[5:2], in_op_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    op <= {op[5:2], in_op};
    op_way <= {op_way[4:2], in_way};
    op_stash <= {op_stash[4:2], in_stash};
    table_valid <= {table_valid[4:2], !init_busy};
    payload <= {payload[4:3], write_code[ENTRY_BITS-1:0]};
    bucket <= {bucket[5:3], sram_address};
  end

  // read, correct and compare each way
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    lpm_class_way u_way (
      .clk           (gated_clk),
      .scan_en       (scan_en),
      .sram_enable   (sram_enable[w]),
      .sram_write    (sram_write[w]),
      .sram_address  (sram_address[w]),
      .write_code    (write_code),
      .compare_enable(table_valid[5]),
      .key           (payload[5][KEY_BITS-1:0]),
      .entry         (entry[w]),
      .corrected     (corrected[w]),
      .uncorrectable (uncorrectable[w]),
      .match         (table_match[w])
    );
  end

  lpm_stash u_stash (
    .clk         (gated_clk),
    .reset       (reset),
    .write       (op_valid[5] && op[5] == UQ_WRITE_STASH),
    .write_select(op_stash[5]),
    .write_entry (payload[5]),
    .key         (payload[5][KEY_BITS-1:0]),
    .entry       (stash_entry),
    .match       (stash_match)
  );

  // keep the first match, table slots in way order then the stash
  assign candidate_match = {stash_match, table_match};

  always_comb begin
    logic found;
    found = 1'b0;
    for (int k = 0; k < CANDIDATES; k++) begin
      first_hit[k] = candidate_match[k] && !found;
      found = found || candidate_match[k];
    end
  end

  // encode the winner
  always_comb begin
    hit_next = |candidate_match;
    hit_in_stash_next = |first_hit[CANDIDATES-1:SLOTS];
    hit_way_next = '0;
    hit_slot_next = 1'b0;
    hit_stash_entry_next = '0;
    hit_index_next = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < 2; s++) begin
        hit_way_next |= first_hit[2 * w + s] ? HIT_WAY_BITS'(w) : '0;
        hit_slot_next |= first_hit[2 * w + s] && s == 1;
        hit_index_next |= first_hit[2 * w + s] ? entry[w][s][INDEX_BITS-1:0] : '0;
      end
    end
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      hit_stash_entry_next |= first_hit[SLOTS + i] ? 2'(i) : '0;
      hit_index_next |= first_hit[SLOTS + i] ? stash_entry[i][INDEX_BITS-1:0] : '0;
    end
  end

  // select a bucket or stash entry to read
  assign read_bucket_5 = op_valid[5] && op[5] == UQ_READ_BUCKET && table_valid[5];
  assign read_stash_5 = op_valid[5] && op[5] == UQ_READ_STASH;

  always_comb begin
    read_answer_next = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (read_bucket_5 && op_way[5] == WAY_BITS'(w)) begin
        read_answer_next |= {corrected[w], uncorrectable[w], entry[w]};
      end
    end
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      if (read_stash_5 && op_stash[5] == 2'(i)) begin
        read_answer_next |= UA_BITS'(stash_entry[i]);
      end
    end
  end

  // register the hit and the slot states
  always_ff @(posedge gated_clk) begin
    hit <= hit_next;
    hit_in_stash <= hit_in_stash_next;
    hit_way <= hit_way_next;
    hit_slot <= hit_slot_next;
    hit_stash_entry <= hit_stash_entry_next;
    hit_index <= hit_index_next;
    table_error <= table_valid[5] && |uncorrectable;
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < 2; s++) begin
        slot_valid[w][s] <= table_valid[5] && entry[w][s][ENTRY_VALID] && !uncorrectable[w][s];
        slot_uncorrectable[w][s] <= table_valid[5] && uncorrectable[w][s];
      end
    end
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      stash_valid[i] <= stash_entry[i][ENTRY_VALID];
    end
    any_corrected <= table_valid[5] && |corrected;
    read_answer <= read_answer_next;
  end

  // format the search answer
  always_comb begin
    search_answer = '0;
    if (op_valid[6] && op[6] == UQ_SEARCH) begin
      search_answer[0] = hit;
      search_answer[1] = hit_in_stash;
      search_answer[4:2] = WAY_BITS'(hit_way);
      search_answer[5] = hit_slot;
      search_answer[7:6] = hit_stash_entry;
      search_answer[19:8] = hit_index;
      for (int w = 0; w < WAYS; w++) begin
        search_answer[ANSWER_BUCKET + BUCKET_BITS * w +: BUCKET_BITS] = bucket[6][w];
        for (int s = 0; s < 2; s++) begin
          search_answer[ANSWER_SLOT_VALID + 2 * w + s] = slot_valid[w][s];
          search_answer[ANSWER_SLOT_UNCORRECTABLE + 2 * w + s] = slot_uncorrectable[w][s];
        end
      end
      search_answer[ANSWER_STASH_VALID +: STASH_ENTRIES] = stash_valid;
      search_answer[ANSWER_CORRECTED] = any_corrected;
    end
  end

  // drive the output registers
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      cr_valid <= 1'b0;
      cr_hit <= 1'b0;
      cr_index <= '0;
      cr_error <= 1'b0;
      ua_valid <= 1'b0;
      ua_data <= '0;
    end else begin
      cr_valid <= lookup_valid[6];
      cr_hit <= lookup_valid[6] && hit;
      cr_index <= lookup_valid[6] ? hit_index : '0;
      cr_error <= lookup_valid[6] && table_error;
      ua_valid <= op_valid[6];
      ua_data <= search_answer | read_answer;
    end
  end

endmodule
