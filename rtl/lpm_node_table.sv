// Kick-out search node table
module lpm_node_table
  import lpm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                load_roots,
  input  logic [WAYS-1:0][BUCKET_BITS-1:0]    root_bucket,

  input  logic                                candidate_valid,
  input  logic [WAY_BITS-1:0]                 candidate_way,
  input  logic [BUCKET_BITS-1:0]              candidate_bucket,
  input  logic [$clog2(NODES)-1:0]            candidate_parent,
  input  logic                                candidate_slot,
  output logic                                testing,

  input  logic [$clog2(NODES)-1:0]            read_index,
  output logic                                read_present,
  output logic [WAY_BITS-1:0]                 read_way,
  output logic [BUCKET_BITS-1:0]              read_bucket,
  output logic [$clog2(NODES)-1:0]            read_parent,
  output logic                                read_slot
);

  localparam int NODE_BITS = $clog2(NODES);
  localparam int WAY_INDEX_BITS = (WAYS > 1) ? $clog2(WAYS) : 1;
  localparam int COPIES = 8;
  localparam int ROWS_PER_COPY = (NODES + COPIES - 1) / COPIES;

  logic [NODES-1:0]                         present;
  logic [NODES-1:0][WAY_INDEX_BITS-1:0]     node_way;
  logic [NODES-1:0][BUCKET_BITS-1:0]        node_bucket;
  logic [NODES-1:0][NODE_BITS-1:0]          node_parent;
  logic [NODES-1:0]                         node_slot;

  logic                                     test_valid;
  logic [COPIES-1:0][WAY_INDEX_BITS-1:0]    test_way;
  logic [COPIES-1:0][BUCKET_BITS-1:0]       test_bucket;
  logic [NODE_BITS-1:0]                     test_parent;
  logic                                     test_slot;

  logic [NODES-1:0]                         match;
  logic                                     seen;
  logic                                     advance;
  logic [NODES-1:0]                         at_tail;

  // Register the candidate ahead of the test, in one copy for each group of
  // rows. A single copy would drive every comparator and row, and its fanout
  // tree would take a third of the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      test_way[c] <= WAY_INDEX_BITS'(candidate_way);
      test_bucket[c] <= candidate_bucket;
    end
    test_parent <= candidate_parent;
    test_slot <= candidate_slot;
  end

  assign testing = test_valid;

  // compare with every recorded node
  always_comb begin
    for (int i = 0; i < NODES; i++) begin
      match[i] = present[i]
              && node_way[i] == test_way[i / ROWS_PER_COPY]
              && node_bucket[i] == test_bucket[i / ROWS_PER_COPY];
    end
  end

  assign seen = |match;
  assign advance = test_valid && !seen && !present[NODES-1];

  // locate the tail from the thermometer of present nodes
  always_comb begin
    at_tail[0] = !present[0];
    for (int i = 1; i < NODES; i++) begin
      at_tail[i] = present[i-1] && !present[i];
    end
  end

  // grow the thermometer when the candidate is new
  always_ff @(posedge clk) begin
    if (rst) begin
      present <= '0;
    end else if (load_roots) begin
      present <= {{(NODES-WAYS){1'b0}}, {WAYS{1'b1}}};
    end else if (advance) begin
      present <= {present[NODES-2:0], 1'b1};
    end
  end

  // Write every candidate at the tail whether or not it is new, so that the
  // row write enables do not wait for the compare. A duplicate stays outside
  // the thermometer and is overwritten by the next candidate.
  always_ff @(posedge clk) begin
    for (int i = 0; i < NODES; i++) begin
      if (load_roots && i < WAYS) begin
        node_way[i] <= WAY_INDEX_BITS'(i);
        node_bucket[i] <= root_bucket[i];
        node_parent[i] <= '0;
        node_slot[i] <= 1'b0;
      end else if (test_valid && at_tail[i]) begin
        node_way[i] <= test_way[i / ROWS_PER_COPY];
        node_bucket[i] <= test_bucket[i / ROWS_PER_COPY];
        node_parent[i] <= test_parent;
        node_slot[i] <= test_slot;
      end
    end
  end

  // read one node
  always_comb begin
    read_present = 1'b0;
    read_way = '0;
    read_bucket = '0;
    read_parent = '0;
    read_slot = 1'b0;
    if (read_index < NODE_BITS'(NODES)) begin
      read_present = present[read_index];
      read_way = WAY_BITS'(node_way[read_index]);
      read_bucket = node_bucket[read_index];
      read_parent = node_parent[read_index];
      read_slot = node_slot[read_index];
    end
  end

endmodule
