// Update command sequencer
module lpm_sequencer
  import lpm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            cmd_valid,
  input  logic [127:0]                    cmd_data,
  output logic                            cmd_ready,

  input  logic                            rsp_room,
  output logic                            rsp_valid,
  output logic [63:0]                     rsp_data,
  output logic                            busy,
  input  logic                            tbl_ready,
  input  logic                            uq_grant,

  output logic                            uq_valid,
  output logic [1:0]                      uq_class,
  output logic [2:0]                      uq_op,
  output logic [2:0]                      uq_way,
  output logic [BUCKET_BITS-1:0]          uq_bucket,
  output logic                            uq_slot,
  output logic [1:0]                      uq_stash,
  output logic [ENTRY_CODE_BITS-1:0]      uq_data,
  input  logic                            ua_valid,
  input  logic [UA_BITS-1:0]              ua_data,

  output logic [CLASSES*LEN_BITS-1:0]     cfg_len,

  output logic                            tbl_valid,
  output logic [1:0]                      tbl_op,
  output logic [INDEX_BITS-1:0]           tbl_addr,
  output logic [RECORD_CODE_BITS-1:0]     tbl_wdata,
  input  logic                            tbl_rvalid,
  input  logic [RECORD_BITS-1:0]          tbl_rdata,
  input  logic [1:0]                      tbl_rerr
);

  localparam int NODE_BITS = $clog2(NODES);
  localparam int SLOTS = 2 * WAYS;
  localparam int FLIP_BITS = 7;
  localparam int MOVE_BITS = 7;
  localparam int COUNTER_BITS = 32;
  localparam logic [6:0] MAX_LENGTH = 7'd64;

  typedef enum logic [4:0] {
    S_IDLE,
    S_DECODE,
    S_DISPATCH,
    S_WAIT,
    S_WRITE,
    S_FOUND,
    S_SEARCH_START,
    S_EXPAND_READ,
    S_EXPAND_CHECK,
    S_EXPAND_DRAIN,
    S_REPLAY_NODE,
    S_REPLAY_PARENT,
    S_REPLAY_MOVE,
    S_REPLAY_STEP,
    S_REFILL_NEXT,
    S_REFILL_SEARCH,
    S_REFILL_CHECK,
    S_REFILL_CLEAR,
    S_RESPOND
  } state_t;

  state_t state;
  state_t wait_return;
  state_t write_return;

  // command fields
  logic [3:0]                  opcode;
  logic [1:0]                  class_number;
  logic [LEN_BITS-1:0]         class_length;
  logic                        default_valid;
  logic [INDEX_BITS-1:0]       index;
  logic [FLIP_BITS-1:0]        flip_a;
  logic                        flip_a_enable;
  logic [FLIP_BITS-1:0]        flip_b;
  logic                        flip_b_enable;
  logic [KEY_BITS-1:0]         key;
  logic [KEY_BITS-1:0]         masked_key;
  logic                        bad_command;

  // operation in flight
  logic                        request;
  logic                        request_table;
  logic                        waiting_table;
  logic [UA_BITS-1:0]          answer;

  // write target
  logic [ENTRY_BITS-1:0]       write_entry;
  logic                        target_stash;
  logic [WAY_BITS-1:0]         target_way;
  logic [BUCKET_BITS-1:0]      target_bucket;
  logic                        target_slot;
  logic [1:0]                  target_stash_index;

  // search state
  logic [NODE_BITS-1:0]        expand_index;
  logic [WAY_BITS-1:0]         expand_way;
  logic [BUCKET_BITS-1:0]      expand_bucket;
  logic [STASH_ENTRIES-1:0]    stash_free;
  logic [STASH_ENTRIES-1:0]    refill_pending;
  logic [1:0]                  refill_entry;

  // replay state
  logic [NODE_BITS-1:0]        current;
  logic                        free_slot;
  logic [WAY_BITS-1:0]         current_way;
  logic [BUCKET_BITS-1:0]      current_bucket;
  logic [NODE_BITS-1:0]        current_parent;
  logic                        current_slot;
  logic [WAY_BITS-1:0]         parent_way;
  logic [BUCKET_BITS-1:0]      parent_bucket;

  // response fields
  logic [3:0]                  response_status;
  logic                        response_in_stash;
  logic [WAY_BITS-1:0]         response_way;
  logic [BUCKET_BITS-1:0]      response_bucket;
  logic                        response_slot;
  logic [1:0]                  response_stash;
  logic [INDEX_BITS-1:0]       response_index;
  logic                        error_seen;
  logic [WAY_BITS-1:0]         error_way;
  logic [BUCKET_BITS-1:0]      error_bucket;
  logic                        error_slot;
  logic [MOVE_BITS-1:0]        moves;
  logic [31:0]                 response_value;
  logic                        record_uncorrectable;
  logic                        record_corrected;

  logic [COUNTERS-1:0][COUNTER_BITS-1:0] counter;
  logic [COUNTERS-1:0]         count_event;
  logic [COUNTERS-1:0]         count_carry;

  // candidate generator
  logic                        expanding;
  logic                        start_expansion;
  logic                        candidate_slot;
  logic [WAY_BITS-1:0]         candidate_way;
  logic [WAY_BITS-1:0]         engine_way;
  logic [NODE_BITS-1:0]        engine_parent;
  logic                        candidate_valid;
  logic [KEY_BITS-1:0]         hash_key;
  logic [WAYS-1:0][BUCKET_BITS-1:0] hash_bucket;
  logic [BUCKET_BITS-1:0]      candidate_bucket;
  logic                        testing;
  logic                        expansion_idle;

  // node table access
  logic                        load_roots;
  logic [NODE_BITS-1:0]        read_index;
  logic                        read_present;
  logic [WAY_BITS-1:0]         read_way;
  logic [BUCKET_BITS-1:0]      read_bucket;
  logic [NODE_BITS-1:0]        read_parent;
  logic                        read_slot;

  // fields of a search answer
  logic                        found;
  logic                        found_in_stash;
  logic [WAY_BITS-1:0]         found_way;
  logic                        found_slot;
  logic [1:0]                  found_stash;
  logic [INDEX_BITS-1:0]       found_index;
  logic [WAYS-1:0][BUCKET_BITS-1:0] own_bucket;
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0]            slot_error;
  logic [STASH_ENTRIES-1:0]    stash_valid;
  logic [SLOTS-1:0]            slot_free;
  logic                        any_free;
  logic [WAY_BITS-1:0]         free_way;
  logic                        free_way_slot;
  logic                        any_error;
  logic [WAY_BITS-1:0]         first_error_way;
  logic                        first_error_slot;
  logic [1:0]                  lowest_free_stash;
  logic [1:0]                  lowest_pending;
  logic [BUCKET_BITS-1:0]      found_bucket;
  logic [BUCKET_BITS-1:0]      free_bucket;
  logic [BUCKET_BITS-1:0]      first_error_bucket;
  logic [COUNTER_BITS-1:0]     counter_value;

  // fields of a bucket answer
  logic [ENTRY_BITS-1:0]       bucket_entry [2];
  logic [1:0]                  bucket_error;
  logic [1:0]                  bucket_free;
  logic [1:0]                  bucket_expandable;

  // encoders
  logic [ENTRY_CODE_BITS-1:0]  entry_code;
  logic [ENTRY_CODE_BITS-1:0]  flip_mask;
  logic [RECORD_CODE_BITS-1:0] record_code;
  logic [KEY_BITS-1:0]         masked_now;
  logic [ENTRY_BITS-1:0]       new_entry;
  logic                        data_response;

  // decode a search answer
  assign found = answer[0];
  assign found_in_stash = answer[1];
  assign found_way = answer[4:2];
  assign found_slot = answer[5];
  assign found_stash = answer[7:6];
  assign found_index = answer[19:8];
  assign stash_valid = answer[83:80];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      own_bucket[w] = answer[20 + 8 * w +: 8];
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = answer[60 + s];
      slot_error[s] = answer[70 + s];
    end
  end

  assign slot_free = ~slot_valid & ~slot_error;
  assign any_free = |slot_free;
  assign any_error = |slot_error;

  // pick the first free and the first damaged slot in way, slot order
  always_comb begin
    free_way = '0;
    free_way_slot = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_way = WAY_BITS'(s / 2);
        free_way_slot = 1'(s % 2);
      end
    end
  end

  always_comb begin
    first_error_way = '0;
    first_error_slot = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_error[s]) begin
        first_error_way = WAY_BITS'(s / 2);
        first_error_slot = 1'(s % 2);
      end
    end
  end

  // look up the own buckets of the chosen ways
  always_comb begin
    found_bucket = '0;
    free_bucket = '0;
    first_error_bucket = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (found_way == WAY_BITS'(w)) begin
        found_bucket = own_bucket[w];
      end
      if (free_way == WAY_BITS'(w)) begin
        free_bucket = own_bucket[w];
      end
      if (first_error_way == WAY_BITS'(w)) begin
        first_error_bucket = own_bucket[w];
      end
    end
  end

  // pick stash entries in order
  always_comb begin
    lowest_free_stash = '0;
    lowest_pending = '0;
    for (int e = STASH_ENTRIES - 1; e >= 0; e--) begin
      if (stash_free[e]) begin
        lowest_free_stash = 2'(e);
      end
      if (refill_pending[e]) begin
        lowest_pending = 2'(e);
      end
    end
  end

  // decode a bucket answer
  assign bucket_entry[0] = answer[ENTRY_BITS-1:0];
  assign bucket_entry[1] = answer[2*ENTRY_BITS-1:ENTRY_BITS];
  assign bucket_error = answer[2*ENTRY_BITS+1:2*ENTRY_BITS];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      bucket_free[s] = !bucket_entry[s][ENTRY_VALID] && !bucket_error[s];
      bucket_expandable[s] = bucket_entry[s][ENTRY_VALID] && !bucket_error[s];
    end
  end

  // select the class length by constant slices, which every reader of the RTL sizes alike
  always_comb begin
    class_length = cfg_len[LEN_BITS-1:0];
    for (int c = 1; c < CLASSES; c++) begin
      if (class_number == 2'(c)) begin
        class_length = cfg_len[c * LEN_BITS +: LEN_BITS];
      end
    end
  end

  // mask the command key by the class length
  lpm_key_mask u_key_mask (
    .key    (key),
    .len    (class_length),
    .masked (masked_now)
  );

  assign new_entry = {1'b1, masked_key, index};

  // encode entries and records
  lpm_ecc_encode #(
    .DATA_BITS  (ENTRY_BITS),
    .CHECK_BITS (ENTRY_CHECK_BITS - 1)
  ) u_entry_encode (
    .data (write_entry),
    .code (entry_code)
  );

  lpm_ecc_encode #(
    .DATA_BITS  (RECORD_BITS),
    .CHECK_BITS (RECORD_CHECK_BITS - 1)
  ) u_record_encode (
    .data (key[RECORD_BITS-1:0]),
    .code (record_code)
  );

  // build the injected error mask
  always_comb begin
    flip_mask = '0;
    for (int b = 0; b < ENTRY_CODE_BITS; b++) begin
      flip_mask[b] = (flip_a_enable && flip_a == FLIP_BITS'(b)) ^ (flip_b_enable && flip_b == FLIP_BITS'(b));
    end
  end

  // command checks
  always_comb begin
    bad_command = 1'b0;
    case (opcode)
      CMD_INSERT, CMD_DELETE, CMD_SEARCH, CMD_WRITE_DEFAULT, CMD_READ_RECORD: begin
        bad_command = 1'b0;
      end
      CMD_WRITE_RECORD: begin
        bad_command = flip_a_enable && flip_a >= FLIP_BITS'(RECORD_CODE_BITS)
                   || flip_b_enable && flip_b >= FLIP_BITS'(RECORD_CODE_BITS);
      end
      CMD_SET_LENGTH: begin
        bad_command = index[6:0] > MAX_LENGTH;
      end
      CMD_READ_COUNTER: begin
        bad_command = index[3:0] >= 4'(COUNTERS);
      end
      CMD_INJECT_ENTRY: begin
        bad_command = flip_a_enable && flip_a >= FLIP_BITS'(ENTRY_CODE_BITS)
                   || flip_b_enable && flip_b >= FLIP_BITS'(ENTRY_CODE_BITS);
      end
      CMD_CLEAR_SLOT: begin
        bad_command = index[2:0] >= 3'(WAYS);
      end
      default: begin
        bad_command = 1'b1;
      end
    endcase
  end

  assign data_response = opcode == CMD_READ_RECORD || opcode == CMD_READ_COUNTER;

  // take a command only when its response is sure to fit
  assign cmd_ready = state == S_IDLE && cmd_valid && rsp_room && tbl_ready;
  assign busy = state != S_IDLE || rsp_valid;

  // select the node to read
  always_comb begin
    case (state)
      S_EXPAND_CHECK, S_EXPAND_DRAIN: begin
        read_index = expand_index + 1'b1;
      end
      S_REPLAY_NODE: begin
        read_index = current;
      end
      S_REPLAY_PARENT: begin
        read_index = current_parent;
      end
      default: begin
        read_index = expand_index;
      end
    endcase
  end

  assign load_roots = state == S_SEARCH_START;
  assign start_expansion = state == S_EXPAND_CHECK
                        && !(expand_index >= NODE_BITS'(WAYS) && |bucket_free);

  lpm_node_table u_node_table (
    .clk              (clk),
    .rst              (rst),
    .load_roots       (load_roots),
    .root_bucket      (own_bucket),
    .candidate_valid  (candidate_valid),
    .candidate_way    (candidate_way),
    .candidate_bucket (candidate_bucket),
    .candidate_parent (engine_parent),
    .candidate_slot   (candidate_slot),
    .testing          (testing),
    .read_index       (read_index),
    .read_present     (read_present),
    .read_way         (read_way),
    .read_bucket      (read_bucket),
    .read_parent      (read_parent),
    .read_slot        (read_slot)
  );

  // Walk the two entries of the expanded bucket and offer one other way per
  // cycle. The entries are read from the answer register, which is safe
  // because the next bucket answer returns at least ten cycles after the next
  // read is issued, and the walk takes 2 * WAYS cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      expanding <= 1'b0;
      candidate_slot <= 1'b0;
      candidate_way <= '0;
      engine_way <= '0;
      engine_parent <= '0;
    end else if (start_expansion) begin
      expanding <= 1'b1;
      candidate_slot <= 1'b0;
      candidate_way <= '0;
      engine_way <= expand_way;
      engine_parent <= expand_index;
    end else if (expanding) begin
      if (candidate_way == WAY_BITS'(WAYS - 1)) begin
        candidate_way <= '0;
        candidate_slot <= 1'b1;
        if (candidate_slot) begin
          expanding <= 1'b0;
        end
      end else begin
        candidate_way <= candidate_way + 1'b1;
      end
    end
  end

  assign hash_key = bucket_entry[candidate_slot][ENTRY_KEY_LSB +: KEY_BITS];

  lpm_hash u_hash (
    .masked (hash_key),
    .bucket (hash_bucket)
  );

  always_comb begin
    candidate_bucket = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (candidate_way == WAY_BITS'(w)) begin
        candidate_bucket = hash_bucket[w];
      end
    end
  end

  assign candidate_valid = expanding && bucket_expandable[candidate_slot] && candidate_way != engine_way;
  assign expansion_idle = !expanding && !testing;

  // capture answers
  always_ff @(posedge clk) begin
    if (state == S_WAIT && !waiting_table && ua_valid) begin
      answer <= ua_data;
    end
  end

  // Count in two halves with the carry registered between them. A counter is
  // read at least three cycles after its last event, so the upper half has
  // settled by then.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        counter[i] <= '0;
        count_carry[i] <= 1'b0;
      end else begin
        count_carry[i] <= count_event[i] && &counter[i][COUNTER_BITS/2-1:0];
        if (count_event[i]) begin
          counter[i][COUNTER_BITS/2-1:0] <= counter[i][COUNTER_BITS/2-1:0] + 1'b1;
        end
        if (count_carry[i]) begin
          counter[i][COUNTER_BITS-1:COUNTER_BITS/2] <= counter[i][COUNTER_BITS-1:COUNTER_BITS/2] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    counter_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (index[3:0] == 4'(i)) begin
        counter_value = counter[i];
      end
    end
  end

  // class and table ports
  always_ff @(posedge clk) begin
    if (rst) begin
      uq_valid <= 1'b0;
      tbl_valid <= 1'b0;
    end else begin
      uq_valid <= uq_grant && request && !request_table;
      tbl_valid <= uq_grant && request && request_table;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      wait_return <= S_IDLE;
      write_return <= S_IDLE;
      opcode <= '0;
      class_number <= '0;
      default_valid <= 1'b0;
      index <= '0;
      flip_a <= '0;
      flip_a_enable <= 1'b0;
      flip_b <= '0;
      flip_b_enable <= 1'b0;
      key <= '0;
      masked_key <= '0;
      request <= 1'b0;
      request_table <= 1'b0;
      waiting_table <= 1'b0;
      write_entry <= '0;
      target_stash <= 1'b0;
      target_way <= '0;
      target_bucket <= '0;
      target_slot <= 1'b0;
      target_stash_index <= '0;
      expand_index <= '0;
      expand_way <= '0;
      expand_bucket <= '0;
      stash_free <= '0;
      refill_pending <= '0;
      refill_entry <= '0;
      current <= '0;
      free_slot <= 1'b0;
      current_way <= '0;
      current_bucket <= '0;
      current_parent <= '0;
      current_slot <= 1'b0;
      parent_way <= '0;
      parent_bucket <= '0;
      response_status <= '0;
      response_in_stash <= 1'b0;
      response_way <= '0;
      response_bucket <= '0;
      response_slot <= 1'b0;
      response_stash <= '0;
      response_index <= '0;
      error_seen <= 1'b0;
      error_way <= '0;
      error_bucket <= '0;
      error_slot <= 1'b0;
      moves <= '0;
      response_value <= '0;
      record_uncorrectable <= 1'b0;
      record_corrected <= 1'b0;
      count_event <= '0;
      cfg_len <= {7'd16, 7'd32, 7'd48, 7'd64};
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      uq_class <= '0;
      uq_op <= '0;
      uq_way <= '0;
      uq_bucket <= '0;
      uq_slot <= 1'b0;
      uq_stash <= '0;
      uq_data <= '0;
      tbl_op <= '0;
      tbl_addr <= '0;
      tbl_wdata <= '0;
    end else begin
      rsp_valid <= 1'b0;
      count_event <= '0;

      // hand the pending operation to its slot
      if (uq_grant && request) begin
        request <= 1'b0;
      end

      case (state)

        // latch the command
        S_IDLE: begin
          if (cmd_ready) begin
            opcode <= cmd_data[3:0];
            class_number <= cmd_data[5:4];
            default_valid <= cmd_data[6];
            index <= cmd_data[19:8];
            flip_a <= cmd_data[26:20];
            flip_a_enable <= cmd_data[27];
            flip_b <= cmd_data[34:28];
            flip_b_enable <= cmd_data[35];
            key <= cmd_data[127:52];
            state <= S_DECODE;
          end
        end

        // mask the key and clear the response
        S_DECODE: begin
          masked_key <= masked_now;
          uq_class <= class_number;
          response_status <= bad_command ? ST_BAD_COMMAND : ST_OK;
          response_in_stash <= 1'b0;
          response_way <= '0;
          response_bucket <= '0;
          response_slot <= 1'b0;
          response_stash <= '0;
          response_index <= '0;
          error_seen <= 1'b0;
          error_way <= '0;
          error_bucket <= '0;
          error_slot <= 1'b0;
          moves <= '0;
          response_value <= '0;
          record_uncorrectable <= 1'b0;
          record_corrected <= 1'b0;
          state <= S_DISPATCH;
        end

        S_DISPATCH: begin
          if (response_status == ST_BAD_COMMAND) begin
            state <= S_RESPOND;
          end else begin
            case (opcode)
              CMD_INSERT, CMD_DELETE, CMD_SEARCH, CMD_INJECT_ENTRY: begin
                uq_op <= UQ_SEARCH;
                uq_data <= ENTRY_CODE_BITS'(masked_key);
                request <= 1'b1;
                request_table <= 1'b0;
                waiting_table <= 1'b0;
                wait_return <= S_FOUND;
                state <= S_WAIT;
              end
              CMD_WRITE_DEFAULT: begin
                tbl_op <= TBL_WRITE_DEFAULT;
                tbl_addr <= key[KEY_BITS-1:ADDR_BITS];
                tbl_wdata <= RECORD_CODE_BITS'({default_valid, 3'b000, index});
                request <= 1'b1;
                request_table <= 1'b1;
                waiting_table <= 1'b1;
                wait_return <= S_RESPOND;
                state <= S_WAIT;
              end
              CMD_WRITE_RECORD: begin
                tbl_op <= TBL_WRITE_RECORD;
                tbl_addr <= index;
                tbl_wdata <= record_code ^ flip_mask[RECORD_CODE_BITS-1:0];
                request <= 1'b1;
                request_table <= 1'b1;
                waiting_table <= 1'b1;
                wait_return <= S_RESPOND;
                state <= S_WAIT;
              end
              CMD_READ_RECORD: begin
                tbl_op <= TBL_READ_RECORD;
                tbl_addr <= index;
                request <= 1'b1;
                request_table <= 1'b1;
                waiting_table <= 1'b1;
                wait_return <= S_RESPOND;
                state <= S_WAIT;
              end
              CMD_SET_LENGTH: begin
                for (int c = 0; c < CLASSES; c++) begin
                  if (class_number == 2'(c)) begin
                    cfg_len[c * LEN_BITS +: LEN_BITS] <= index[LEN_BITS-1:0];
                  end
                end
                state <= S_RESPOND;
              end
              CMD_READ_COUNTER: begin
                response_value <= counter_value;
                state <= S_RESPOND;
              end
              CMD_CLEAR_SLOT: begin
                write_entry <= '0;
                target_stash <= 1'b0;
                target_way <= index[2:0];
                target_bucket <= index[10:3];
                target_slot <= index[11];
                response_way <= index[2:0];
                response_bucket <= index[10:3];
                response_slot <= index[11];
                write_return <= S_RESPOND;
                state <= S_WRITE;
              end
              default: begin
                state <= S_RESPOND;
              end
            endcase
          end
        end

        // wait for the answer of the operation in flight
        S_WAIT: begin
          if (waiting_table && tbl_rvalid) begin
            if (opcode == CMD_READ_RECORD) begin
              response_value <= tbl_rdata;
              record_uncorrectable <= tbl_rerr[1];
              record_corrected <= tbl_rerr[0];
            end
            state <= wait_return;
          end
          if (!waiting_table && ua_valid) begin
            state <= wait_return;
          end
        end

        // write one table slot or stash entry
        S_WRITE: begin
          uq_op <= target_stash ? UQ_WRITE_STASH : UQ_WRITE_SLOT;
          uq_way <= target_way;
          uq_bucket <= target_bucket;
          uq_slot <= target_slot;
          uq_stash <= target_stash_index;
          if (target_stash) begin
            uq_data <= ENTRY_CODE_BITS'(write_entry);
          end else if (opcode == CMD_INJECT_ENTRY) begin
            uq_data <= entry_code ^ flip_mask;
          end else begin
            uq_data <= entry_code;
          end
          request <= 1'b1;
          request_table <= 1'b0;
          waiting_table <= 1'b0;
          wait_return <= write_return;
          state <= S_WAIT;
        end

        // act on the search for the command key
        S_FOUND: begin
          if (any_error) begin
            error_seen <= 1'b1;
            error_way <= first_error_way;
            error_bucket <= first_error_bucket;
            error_slot <= first_error_slot;
          end
          if (found) begin
            response_in_stash <= found_in_stash;
            response_way <= found_in_stash ? '0 : found_way;
            response_bucket <= found_in_stash ? '0 : found_bucket;
            response_slot <= found_in_stash ? 1'b0 : found_slot;
            response_stash <= found_in_stash ? found_stash : 2'b00;
            if (opcode != CMD_INJECT_ENTRY) begin
              response_index <= found_index;
            end
          end
          target_stash <= found_in_stash;
          target_way <= found_way;
          target_bucket <= found_bucket;
          target_slot <= found_slot;
          target_stash_index <= found_stash;
          write_return <= S_RESPOND;
          case (opcode)
            CMD_SEARCH: begin
              response_status <= found ? ST_OK : ST_NOT_FOUND;
              state <= S_RESPOND;
            end
            CMD_DELETE: begin
              write_entry <= '0;
              refill_pending <= stash_valid;
              if (!found_in_stash) begin
                write_return <= S_REFILL_NEXT;
              end
              response_status <= found ? ST_OK : ST_NOT_FOUND;
              state <= found ? S_WRITE : S_RESPOND;
            end
            CMD_INJECT_ENTRY: begin
              write_entry <= {1'b1, masked_key, found_index};
              if (!found) begin
                response_status <= ST_NOT_FOUND;
                state <= S_RESPOND;
              end else if (found_in_stash) begin
                response_status <= ST_IN_STASH;
                state <= S_RESPOND;
              end else begin
                state <= S_WRITE;
              end
            end
            default: begin
              write_entry <= new_entry;
              stash_free <= ~stash_valid;
              expand_index <= '0;
              if (found) begin
                response_status <= ST_UPDATED;
                state <= S_WRITE;
              end else if (any_free) begin
                target_stash <= 1'b0;
                target_way <= free_way;
                target_bucket <= free_bucket;
                target_slot <= free_way_slot;
                response_status <= ST_INSERTED;
                response_way <= free_way;
                response_bucket <= free_bucket;
                response_slot <= free_way_slot;
                state <= S_WRITE;
              end else begin
                state <= S_SEARCH_START;
              end
            end
          endcase
        end

        // record the own buckets as the roots
        S_SEARCH_START: begin
          state <= S_EXPAND_READ;
        end

        // read the bucket of the next node
        S_EXPAND_READ: begin
          expand_way <= read_way;
          expand_bucket <= read_bucket;
          uq_op <= UQ_READ_BUCKET;
          uq_way <= read_way;
          uq_bucket <= read_bucket;
          request <= 1'b1;
          request_table <= 1'b0;
          waiting_table <= 1'b0;
          wait_return <= S_EXPAND_CHECK;
          state <= S_WAIT;
        end

        // end at a free slot, else expand and move on
        S_EXPAND_CHECK: begin
          if (!error_seen && |bucket_error) begin
            error_seen <= 1'b1;
            error_way <= expand_way;
            error_bucket <= expand_bucket;
            error_slot <= !bucket_error[0];
          end
          if (expand_index >= NODE_BITS'(WAYS) && |bucket_free) begin
            current <= expand_index;
            free_slot <= !bucket_free[0];
            state <= S_REPLAY_NODE;
          end else if (read_present) begin
            expand_index <= expand_index + 1'b1;
            state <= S_EXPAND_READ;
          end else begin
            state <= S_EXPAND_DRAIN;
          end
        end

        // let the last candidates settle, then go on or give up
        S_EXPAND_DRAIN: begin
          if (expansion_idle) begin
            if (read_present) begin
              expand_index <= expand_index + 1'b1;
              state <= S_EXPAND_READ;
            end else if (|stash_free) begin
              write_entry <= new_entry;
              target_stash <= 1'b1;
              target_stash_index <= lowest_free_stash;
              response_status <= ST_STASHED;
              response_in_stash <= 1'b1;
              response_stash <= lowest_free_stash;
              write_return <= S_RESPOND;
              state <= S_WRITE;
            end else begin
              response_status <= ST_FULL;
              state <= S_RESPOND;
            end
          end
        end

        // fetch the node on the path
        S_REPLAY_NODE: begin
          current_way <= read_way;
          current_bucket <= read_bucket;
          current_parent <= read_parent;
          current_slot <= read_slot;
          state <= S_REPLAY_PARENT;
        end

        // read the parent bucket for the entry to move
        S_REPLAY_PARENT: begin
          parent_way <= read_way;
          parent_bucket <= read_bucket;
          uq_op <= UQ_READ_BUCKET;
          uq_way <= read_way;
          uq_bucket <= read_bucket;
          request <= 1'b1;
          request_table <= 1'b0;
          waiting_table <= 1'b0;
          wait_return <= S_REPLAY_MOVE;
          state <= S_WAIT;
        end

        // copy the entry into the free slot of the child
        S_REPLAY_MOVE: begin
          write_entry <= bucket_entry[current_slot];
          target_stash <= 1'b0;
          target_way <= current_way;
          target_bucket <= current_bucket;
          target_slot <= free_slot;
          write_return <= S_REPLAY_STEP;
          state <= S_WRITE;
        end

        // step to the parent, writing the new entry at the root
        S_REPLAY_STEP: begin
          moves <= moves + 1'b1;
          count_event[3] <= 1'b1;
          free_slot <= current_slot;
          current <= current_parent;
          if (current_parent < NODE_BITS'(WAYS)) begin
            write_entry <= new_entry;
            target_way <= parent_way;
            target_bucket <= parent_bucket;
            target_slot <= current_slot;
            response_status <= ST_INSERTED;
            response_way <= parent_way;
            response_bucket <= parent_bucket;
            response_slot <= current_slot;
            write_return <= S_RESPOND;
            state <= S_WRITE;
          end else begin
            state <= S_REPLAY_NODE;
          end
        end

        // try each stash entry once after a delete
        S_REFILL_NEXT: begin
          if (|refill_pending) begin
            refill_entry <= lowest_pending;
            refill_pending[lowest_pending] <= 1'b0;
            uq_op <= UQ_READ_STASH;
            uq_stash <= lowest_pending;
            request <= 1'b1;
            request_table <= 1'b0;
            waiting_table <= 1'b0;
            wait_return <= S_REFILL_SEARCH;
            state <= S_WAIT;
          end else begin
            state <= S_RESPOND;
          end
        end

        // search the buckets of the stash entry
        S_REFILL_SEARCH: begin
          write_entry <= answer[ENTRY_BITS-1:0];
          uq_op <= UQ_SEARCH;
          uq_data <= ENTRY_CODE_BITS'(answer[ENTRY_KEY_LSB +: KEY_BITS]);
          request <= 1'b1;
          request_table <= 1'b0;
          waiting_table <= 1'b0;
          wait_return <= S_REFILL_CHECK;
          state <= S_WAIT;
        end

        // move the entry to the first free slot
        S_REFILL_CHECK: begin
          target_stash <= 1'b0;
          target_way <= free_way;
          target_bucket <= free_bucket;
          target_slot <= free_way_slot;
          write_return <= S_REFILL_CLEAR;
          state <= any_free ? S_WRITE : S_REFILL_NEXT;
        end

        // clear the stash entry after its copy is in the table
        S_REFILL_CLEAR: begin
          write_entry <= '0;
          target_stash <= 1'b1;
          target_stash_index <= refill_entry;
          count_event[4] <= 1'b1;
          write_return <= S_REFILL_NEXT;
          state <= S_WRITE;
        end

        // write the response and count the command
        S_RESPOND: begin
          rsp_valid <= 1'b1;
          if (data_response) begin
            rsp_data <= {response_value, 22'd0, record_corrected, record_uncorrectable, response_status, opcode};
          end else begin
            rsp_data <= {9'd0, moves, error_slot, error_bucket, error_way, error_seen,
                         response_index, response_stash, response_slot, response_bucket,
                         response_way, response_in_stash, response_status, opcode};
          end
          count_event[0] <= 1'b1;
          count_event[1] <= response_status == ST_INSERTED || response_status == ST_STASHED;
          count_event[2] <= response_status == ST_FULL;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end

      endcase
    end
  end

endmodule
