// Root clock gate and response location testbench
`include "lpm_model.sv"

// idle window and the edges that each root gate passed
package lpm_gate_pkg;

  bit idle = 1'b0;
  string gate_name [$];
  int unsigned gate_edges [$];
  int unsigned idle_edges [$];

  function automatic int add_gate(string path);
    string name;
    name = path;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        name = path.substr(0, i - 1);
        break;
      end
    end
    gate_name.push_back(name);
    gate_edges.push_back(0);
    idle_edges.push_back(0);
    return gate_name.size() - 1;
  endfunction

  function automatic void note_edge(int gate);
    gate_edges[gate]++;
    if (idle) begin
      idle_edges[gate]++;
      if (idle_edges[gate] == 1) begin
        $display("BENCH FAIL at %0.3f ns: root clock gate %s passed an edge in the idle window", $realtime,
                 gate_name[gate]);
        $error("root clock gate %s open while the block is idle", gate_name[gate]);
      end
    end
  endfunction

endpackage

// Count the edges at the output of a clock gate cell. The bind below places one in every
// ICGx2 cell, which the design uses only for the root gates of its levels.
module lpm_gate_monitor (
  input logic gated_clk
);

  int gate = -1;

  initial begin
    gate = lpm_gate_pkg::add_gate($sformatf("%m"));
  end

  always @(posedge gated_clk) begin
    if (gate >= 0) begin
      lpm_gate_pkg::note_edge(gate);
    end
  end

endmodule

bind ICGx2_ASAP7_75t_R lpm_gate_monitor u_edge_monitor (.gated_clk(GCLK));

module lpm_gate_tb;

  import lpm_pkg::*;
  import lpm_hash_pkg::*;
  import lpm_model_pkg::*;

  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.3;
  localparam int LATENCY = 12;
  localparam int RESET_CYCLES = 40;
  localparam int INIT_LIMIT = 3000;
  localparam int POLL_LIMIT = 400;
  localparam int SETTLE_CYCLES = 64;
  localparam int IDLE_CYCLES = 2048;
  localparam int ROOT_GATES = 6;
  localparam real RUN_LIMIT_NS = 40_000.0;

  real period_ns = 1.0;
  string test_name = "idle_gates";
  int errors = 0;
  lpm_model model;
  logic [15:0] next_tag = 16'h5A00;

  // ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic lk_valid = 1'b0;
  logic [75:0] lk_key = '0;
  logic [15:0] lk_tag = '0;
  logic lk_ready;
  logic rs_valid;
  logic [15:0] rs_tag;
  logic rs_hit;
  logic [31:0] rs_nexthop;
  logic rs_error;
  logic reg_psel = 1'b0;
  logic reg_penable = 1'b0;
  logic reg_pwrite = 1'b0;
  logic [11:0] reg_paddr = '0;
  logic [31:0] reg_pwdata = '0;
  logic [31:0] reg_prdata;
  logic reg_pready;
  logic reg_pslverr;
  logic [9:0] scan_out;

  lpm_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (1'b0),
    .scan_in     (10'b0),
    .scan_out    (scan_out),
    .lk_valid    (lk_valid),
    .lk_key      (lk_key),
    .lk_tag      (lk_tag),
    .lk_ready    (lk_ready),
    .rs_valid    (rs_valid),
    .rs_tag      (rs_tag),
    .rs_hit      (rs_hit),
    .rs_nexthop  (rs_nexthop),
    .rs_error    (rs_error),
    .reg_psel    (reg_psel),
    .reg_penable (reg_penable),
    .reg_pwrite  (reg_pwrite),
    .reg_paddr   (reg_paddr),
    .reg_pwdata  (reg_pwdata),
    .reg_prdata  (reg_prdata),
    .reg_pready  (reg_pready),
    .reg_pslverr (reg_pslverr)
  );

  // clocks, asynchronous to each other
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void progress(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic string response_text(response_t word);
    string text;
    text = $sformatf("status %0d in_stash %0d way %0d bucket %0d slot %0d stash %0d index %h", word[7:4], word[8],
                     word[11:9], word[19:12], word[20], word[22:21], word[34:23]);
    return {text, $sformatf(" ue %0d moves %0d data %h", word[35], word[54:48], word[63:32])};
  endfunction

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // APB transfer, sampled just before the completing edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    logic ready;
    int waits;
    @(negedge reg_clk);
    reg_psel = 1'b1;
    reg_penable = 1'b0;
    reg_pwrite = write;
    reg_paddr = address;
    reg_pwdata = data;
    waits = 0;
    forever begin
      @(negedge reg_clk);
      reg_penable = 1'b1;
      #(REG_PERIOD_NS / 2.0 - 0.2);
      ready = reg_pready;
      read_data = reg_prdata;
      error = reg_pslverr;
      @(posedge reg_clk);
      if (ready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 50) begin
        fail($sformatf("APB transfer to %h never completed", address));
        error = 1'b1;
        break;
      end
    end
    #0.1;
    reg_psel = 1'b0;
    reg_penable = 1'b0;
    if (error !== 1'b0 && error !== 1'b1) begin
      fail($sformatf("reg_pslverr unknown at %h", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  // reset both domains, then wait for lk_ready and for STATUS to show the core ready
  task automatic start_up();
    logic [31:0] status;
    logic error;
    int cycles;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_core_cycles(RESET_CYCLES);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cycles = 0;
    while (lk_ready !== 1'b1 && cycles < INIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (lk_ready !== 1'b1) begin
      fail($sformatf("lk_ready still low %0d cycles after core reset", cycles));
    end
    progress($sformatf("lk_ready high %0d cycles after core reset", cycles));
    cycles = 0;
    do begin
      apb_read(REG_STATUS, status, error);
      cycles++;
    end while (!(error === 1'b0 && status[0] === 1'b1 && status[1] === 1'b0) && cycles < POLL_LIMIT);
    if (cycles >= POLL_LIMIT) begin
      fail($sformatf("STATUS never showed core ready without flush: %h", status));
    end
    progress("register port ready");
  endtask

  // push one command and read its response, checked against the model
  task automatic run_command(input command_t command, output response_t response);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] status;
    logic error;
    response_t expected;
    int polls;
    for (int i = 0; i < 4; i++) begin
      apb_write(REG_CMD0 + 12'(4 * i), command[32 * i +: 32], error);
      if (error) begin
        fail($sformatf("write to CMD%0d refused", i));
      end
    end
    apb_write(REG_PUSH, 32'h0, error);
    if (error) begin
      fail($sformatf("push of command %h refused", command));
      response = '0;
      return;
    end
    void'(model.push(command));
    polls = 0;
    do begin
      apb_read(REG_STATUS, status, error);
      polls++;
    end while (status[22:16] == 0 && polls < POLL_LIMIT);
    if (polls >= POLL_LIMIT) begin
      fail($sformatf("no response to command %h", command));
    end
    apb_read(REG_RSP0, low, error);
    if (error) begin
      fail("RSP0 refused with a response waiting");
    end
    apb_read(REG_RSP1, high, error);
    if (error) begin
      fail("RSP1 refused with a response waiting");
    end
    response = {high, low};
    expected = model.pop();
    if (response[8] !== expected[8]) begin
      fail($sformatf("command %h: in_stash %0d, expected %0d", command, response[8], expected[8]));
    end
    if (response !== expected) begin
      fail($sformatf("command %h: response %s, expected %s", command, response_text(response),
                     response_text(expected)));
    end
  endtask

  // run a command and check the outcome that the run is built on
  task automatic expect_status(command_t command, logic [3:0] status, string what);
    response_t response;
    run_command(command, response);
    progress($sformatf("%s: %s", what, response_text(response)));
    if (response[7:4] !== status) begin
      fail($sformatf("%s ended with status %0d, the run expects %0d", what, response[7:4], status));
    end
  endtask

  // one lookup, with its result 12 cycles after acceptance
  task automatic lookup(key_t key);
    lookup_result_t results [$];
    logic ready;
    logic [15:0] tag;
    bit matched;
    int waits;
    tag = next_tag;
    next_tag++;
    @(negedge core_clk);
    lk_valid = 1'b1;
    lk_key = key;
    lk_tag = tag;
    waits = 0;
    forever begin
      ready = lk_ready;
      @(posedge core_clk);
      if (ready === 1'b1) begin
        break;
      end
      @(negedge core_clk);
      waits++;
      if (waits > 16) begin
        fail("lk_ready stayed low");
        break;
      end
    end
    model.lookup_results(key, results);
    for (int edge_count = 1; edge_count <= LATENCY + 1; edge_count++) begin
      @(negedge core_clk);
      lk_valid = 1'b0;
      if (edge_count <= LATENCY && rs_valid !== 1'b0) begin
        fail($sformatf("rs_valid %b %0d cycles after the lookup of tag %h", rs_valid, edge_count - 1, tag));
      end
    end
    if (rs_valid !== 1'b1 || rs_tag !== tag) begin
      fail($sformatf("no result for tag %h after %0d cycles (rs_valid %b, rs_tag %h)", tag, LATENCY, rs_valid,
                     rs_tag));
      return;
    end
    matched = 0;
    foreach (results[i]) begin
      if ({rs_hit, rs_error, rs_nexthop} === results[i]) begin
        matched = 1;
      end
    end
    if (!matched) begin
      fail($sformatf("lookup of %h gave hit %b error %b nexthop %h, expected hit %b error %b nexthop %h", key,
                     rs_hit, rs_error, rs_nexthop, results[0].hit, results[0].error, results[0].nexthop));
    end
  endtask

  function automatic logic [31:0] record_value(int index);
    return 32'h3C00_0000 ^ (32'(index) * 32'h0001_0203);
  endfunction

  // Keys whose masked keys differ by a vector in the null space of the class's hash rows
  // share every bucket. The rows are reduced over GF(2), and each free column gives one vector.
  function automatic void sharing_keys(key_t base, int count, output key_t keys [$]);
    key_t rows [WAYS * BUCKET_BITS];
    int pivot_column [WAYS * BUCKET_BITS];
    bit is_pivot [KEY_BITS];
    key_t swap;
    key_t step;
    int rank;
    int found;
    keys.delete();
    for (int r = 0; r < WAYS * BUCKET_BITS; r++) begin
      rows[r] = HASH_MATRIX[r];
    end
    for (int column = 0; column < KEY_BITS; column++) begin
      is_pivot[column] = 1'b0;
    end

    // reduce to row echelon form, pivots from the top bit down
    rank = 0;
    for (int column = KEY_BITS - 1; column >= 0; column--) begin
      found = -1;
      for (int r = rank; r < WAYS * BUCKET_BITS; r++) begin
        if (found < 0 && rows[r][column]) begin
          found = r;
        end
      end
      if (found >= 0) begin
        swap = rows[found];
        rows[found] = rows[rank];
        rows[rank] = swap;
        for (int r = 0; r < WAYS * BUCKET_BITS; r++) begin
          if (r != rank && rows[r][column]) begin
            rows[r] ^= rows[rank];
          end
        end
        pivot_column[rank] = column;
        is_pivot[column] = 1'b1;
        rank++;
      end
    end

    // take one null-space vector per free column
    keys.push_back(base);
    for (int column = 0; column < KEY_BITS && keys.size() < count; column++) begin
      if (!is_pivot[column]) begin
        step = '0;
        step[column] = 1'b1;
        for (int r = 0; r < rank; r++) begin
          if (rows[r][column]) begin
            step[pivot_column[r]] = 1'b1;
          end
        end
        keys.push_back(base ^ step);
      end
    end
    foreach (keys[k]) begin
      for (int w = 0; w < WAYS; w++) begin
        if (bucket_of(keys[k], w) != bucket_of(base, w)) begin
          fail($sformatf("key %h does not share bucket %0d of way %0d", keys[k], bucket_of(base, w), w));
        end
      end
    end
  endfunction

  // Every root gate must be closed while the block is idle. The window opens 64 cycles after
  // the last result and the last response, as in the workload run's idle window.
  task automatic run_idle_gates();
    key_t keys [CLASSES];
    key_t fresh;
    int unsigned edges_before [$];
    response_t response;

    start_up();
    progress("tables: records, a default and one route per class");
    for (int i = 1; i <= 6; i++) begin
      run_command(make_command(CMD_WRITE_RECORD, 0, 12'(i), key_t'(record_value(i))), response);
    end
    expect_status(make_command(CMD_WRITE_DEFAULT, 0, 12'd6, {12'h0C3, 64'h0}, 1'b1), ST_OK, "default of VRF 0C3");
    for (int c = 0; c < CLASSES; c++) begin
      keys[c] = {12'h0C3, 64'h9E37_79B9_7F4A_7C15 * 64'(c + 3)};
      expect_status(make_command(CMD_INSERT, c, 12'(c + 1), keys[c]), ST_INSERTED,
                    $sformatf("insert into class %0d", c));
    end
    for (int c = 0; c < CLASSES; c++) begin
      lookup(keys[c]);
    end
    lookup({12'h0C3, 64'h0123_4567_89AB_CDEF});
    lookup({12'h0C4, 64'h0123_4567_89AB_CDEF});

    progress($sformatf("%0d root clock gates found", lpm_gate_pkg::gate_name.size()));
    if (lpm_gate_pkg::gate_name.size() != ROOT_GATES) begin
      fail($sformatf("%0d root clock gates found, the design has one per level (%0d)",
                     lpm_gate_pkg::gate_name.size(), ROOT_GATES));
    end

    progress($sformatf("idle window: %0d cycles after %0d settling cycles, no lookup and no command",
                       IDLE_CYCLES, SETTLE_CYCLES));
    wait_core_cycles(SETTLE_CYCLES);
    @(negedge core_clk);
    lpm_gate_pkg::idle = 1'b1;
    wait_core_cycles(IDLE_CYCLES);
    @(negedge core_clk);
    lpm_gate_pkg::idle = 1'b0;
    foreach (lpm_gate_pkg::gate_name[g]) begin
      progress($sformatf("%s: %0d edges in the idle window, %0d in all", lpm_gate_pkg::gate_name[g],
                         lpm_gate_pkg::idle_edges[g], lpm_gate_pkg::gate_edges[g]));
      if (lpm_gate_pkg::idle_edges[g] != 0) begin
        fail($sformatf("root clock gate %s passed %0d of %0d idle edges", lpm_gate_pkg::gate_name[g],
                       lpm_gate_pkg::idle_edges[g], IDLE_CYCLES));
      end
      edges_before.push_back(lpm_gate_pkg::gate_edges[g]);
    end

    // every gate opens again for the first command and lookup
    progress("first command and lookups after the idle window");
    fresh = {12'h0C3, 64'hDEAD_BEEF_0BAD_F00D};
    expect_status(make_command(CMD_INSERT, 2, 12'd5, fresh), ST_INSERTED, "insert after idle");
    lookup(fresh);
    lookup(keys[0]);
    expect_status(make_command(CMD_SEARCH, 2, 12'd0, fresh), ST_OK, "search after idle");
    foreach (lpm_gate_pkg::gate_name[g]) begin
      if (lpm_gate_pkg::gate_edges[g] == edges_before[g]) begin
        fail($sformatf("root clock gate %s passed no edge for the command and lookups after idle",
                       lpm_gate_pkg::gate_name[g]));
      end
    end
  endtask

  // The location fields of a response describe the entry that the command found or wrote, and
  // are zero for a miss, also while the class's stash holds entries.
  task automatic run_stash_location();
    key_t keys [$];
    key_t far;
    response_t response;

    start_up();
    for (int i = 1; i <= 12; i++) begin
      run_command(make_command(CMD_WRITE_RECORD, 0, 12'(i), key_t'(record_value(i))), response);
    end
    sharing_keys(76'h0A5_3B1F_6C2D_9E48_7A05, 11, keys);
    if (keys.size() != 11) begin
      fail($sformatf("%0d keys share the buckets, the run needs 11", keys.size()));
      return;
    end

    progress("fill the four buckets of class 0, then the stash");
    for (int k = 0; k < 2 * WAYS; k++) begin
      expect_status(make_command(CMD_INSERT, 0, 12'(k + 1), keys[k]), ST_INSERTED, $sformatf("insert key %0d", k));
    end
    expect_status(make_command(CMD_INSERT, 0, 12'd9, keys[8]), ST_STASHED, "insert key 8");

    progress("misses and a table insert while the stash holds an entry");
    expect_status(make_command(CMD_SEARCH, 0, 12'd0, keys[9]), ST_NOT_FOUND, "search absent key 9");
    expect_status(make_command(CMD_DELETE, 0, 12'd0, keys[9]), ST_NOT_FOUND, "delete absent key 9");
    expect_status(make_command(CMD_INJECT_ENTRY, 0, 12'd0, keys[9]), ST_NOT_FOUND, "inject into absent key 9");
    far = {12'h0A5, 64'h0000_0000_0000_0001};
    expect_status(make_command(CMD_INSERT, 0, 12'd10, far), ST_INSERTED, "insert key in other buckets");
    expect_status(make_command(CMD_SEARCH, 0, 12'd0, far), ST_OK, "search key in other buckets");

    progress("hits in the stash");
    expect_status(make_command(CMD_SEARCH, 0, 12'd0, keys[8]), ST_OK, "search stashed key 8");
    expect_status(make_command(CMD_INSERT, 0, 12'd11, keys[8]), ST_UPDATED, "rewrite stashed key 8");
    expect_status(make_command(CMD_INJECT_ENTRY, 0, 12'd0, keys[8]), ST_IN_STASH, "inject into stashed key 8");
    expect_status(make_command(CMD_INSERT, 0, 12'd12, keys[9]), ST_STASHED, "insert key 9");
    expect_status(make_command(CMD_SEARCH, 0, 12'd0, keys[10]), ST_NOT_FOUND, "search absent key 10");
    expect_status(make_command(CMD_SEARCH, 1, 12'd0, keys[8]), ST_NOT_FOUND, "search key 8 in class 1");
    foreach (keys[k]) begin
      lookup(keys[k]);
    end
    lookup(far);

    progress("delete a table entry, so that the stash refills it");
    expect_status(make_command(CMD_DELETE, 0, 12'd0, keys[3]), ST_OK, "delete key 3");
    expect_status(make_command(CMD_SEARCH, 0, 12'd0, keys[8]), ST_OK, "search refilled key 8");
    expect_status(make_command(CMD_SEARCH, 0, 12'd0, keys[9]), ST_OK, "search stashed key 9");
    expect_status(make_command(CMD_SEARCH, 0, 12'd0, keys[3]), ST_NOT_FOUND, "search deleted key 3");
    expect_status(make_command(CMD_DELETE, 0, 12'd0, keys[3]), ST_NOT_FOUND, "delete deleted key 3");
    foreach (keys[k]) begin
      lookup(keys[k]);
    end
  endtask

  task automatic run_selected();
    case (test_name)
      "idle_gates": run_idle_gates();
      "stash_location": run_stash_location();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    model = new();
    $display("run %s, core clock %0.3f ns", test_name, period_ns);
    run_selected();
    finish_run();
  end

  // watchdog
  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, RUN_LIMIT_NS));
    finish_run();
  end

endmodule
