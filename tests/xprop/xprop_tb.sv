// Four-state reset testbench
`timescale 1ns/1ps

module xprop_tb;

  import lpm_pkg::*;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.3;
  localparam real CORE_RESET_NS = 20.3;
  localparam real REG_RESET_NS = 61.7;
  localparam int LK_READY_FALL_EDGES = 5;
  localparam int REG_SYNC_EDGES = 4;
  localparam int INIT_EDGE_LIMIT = 3000;
  localparam int RESPONSE_TRIES = 400;
  localparam int REPORT_LIMIT = 20;

  // ID of the release under test, 1.0 and 1.1 unless +id= names another
  logic [31:0] id_expected = 32'h4c50_4d01;
  initial begin
    void'($value$plusargs("id=%h", id_expected));
  end
  localparam real RUN_LIMIT_NS = 60000.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic reg_rst_n = 1'bx;
  logic scan_en = 1'b0;
  logic lk_valid = 1'b0;
  logic [KEY_BITS-1:0] lk_key = '0;
  logic [15:0] lk_tag = '0;
  logic reg_psel = 1'b0;
  logic reg_penable = 1'b0;
  logic reg_pwrite = 1'b0;
  logic [11:0] reg_paddr = '0;
  logic [31:0] reg_pwdata = '0;

  logic [9:0] scan_out;
  logic lk_ready;
  logic rs_valid;
  logic [15:0] rs_tag;
  logic rs_hit;
  logic [RECORD_BITS-1:0] rs_nexthop;
  logic rs_error;
  logic [31:0] reg_prdata;
  logic reg_pready;
  logic reg_pslverr;

  lpm_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (10'b0),
    .scan_out   (scan_out),
    .lk_valid   (lk_valid),
    .lk_key     (lk_key),
    .lk_tag     (lk_tag),
    .lk_ready   (lk_ready),
    .rs_valid   (rs_valid),
    .rs_tag     (rs_tag),
    .rs_hit     (rs_hit),
    .rs_nexthop (rs_nexthop),
    .rs_error   (rs_error),
    .reg_psel   (reg_psel),
    .reg_penable(reg_penable),
    .reg_pwrite (reg_pwrite),
    .reg_paddr  (reg_paddr),
    .reg_pwdata (reg_pwdata),
    .reg_prdata (reg_prdata),
    .reg_pready (reg_pready),
    .reg_pslverr(reg_pslverr)
  );

  // clocks, asynchronous to each other
  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = !reg_clk;
  end

  // unknown values seen, by signal
  int unknown_count [string];
  int checks [string];
  int reported = 0;
  int failures = 0;

  function automatic void check_known(string name, logic [255:0] value, string clock, int edge_index);
    checks[name]++;
    if ($isunknown(value)) begin
      unknown_count[name]++;
      failures++;
      if (reported < REPORT_LIMIT) begin
        $display("xprop: %s unknown at %s edge %0d (%0t)", name, clock, edge_index, $time);
        reported++;
      end
    end
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("xprop: FAIL %s (%0t)", message, $time);
  endfunction

  // Hold a reset pin low from power-on unless the run names it with +skip_reset.
  string skipped = "";
  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped != "") begin
      $display("xprop: %s_rst_n is never asserted in this run", skipped);
    end
    core_rst_n = skipped == "core" ? 1'b1 : 1'b0;
    reg_rst_n = skipped == "reg" ? 1'b1 : 1'b0;
    fork
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(REG_RESET_NS) reg_rst_n = 1'b1;
    join
    $display("xprop: both resets released (%0t)", $time);
  end

  // core domain checks
  int core_edges = 0;
  int core_release_edge = -1;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_release_edge < 0 && core_rst_n === 1'b1 && $realtime > CORE_RESET_NS) begin
      core_release_edge = core_edges;
    end

    // lk_ready and rs_valid are specified from the fifth edge of reset on
    if (core_edges >= LK_READY_FALL_EDGES) begin
      check_known("lk_ready", lk_ready, "core", core_edges);
      check_known("rs_valid", rs_valid, "core", core_edges);
      if (rs_valid === 1'b1) begin
        check_known("rs_tag", rs_tag, "core", core_edges);
        check_known("rs_hit", rs_hit, "core", core_edges);
        check_known("rs_nexthop", rs_nexthop, "core", core_edges);
        check_known("rs_error", rs_error, "core", core_edges);
      end
    end

    // partition boundaries once the core reset has been released
    if (core_release_edge > 0) begin
      check_partition_boundaries();
    end
  end

  task automatic check_class(string name, logic cr_valid, logic cr_hit, logic [INDEX_BITS-1:0] cr_index,
                             logic cr_error, logic ua_valid, logic [UA_BITS-1:0] ua_data, logic uq_valid);
    check_known({name, ".cr_valid"}, cr_valid, "core", core_edges);
    check_known({name, ".ua_valid"}, ua_valid, "core", core_edges);
    check_known({name, ".uq_valid"}, uq_valid, "core", core_edges);
    if (cr_valid === 1'b1) begin
      check_known({name, ".cr_hit"}, cr_hit, "core", core_edges);
      check_known({name, ".cr_index"}, cr_index, "core", core_edges);
      check_known({name, ".cr_error"}, cr_error, "core", core_edges);
    end
    if (ua_valid === 1'b1) begin
      check_known({name, ".ua_data"}, ua_data, "core", core_edges);
    end
  endtask

  task automatic check_partition_boundaries();
    check_class("u_class0", dut.u_class0.cr_valid, dut.u_class0.cr_hit, dut.u_class0.cr_index,
                dut.u_class0.cr_error, dut.u_class0.ua_valid, dut.u_class0.ua_data, dut.u_class0.uq_valid);
    check_class("u_class1", dut.u_class1.cr_valid, dut.u_class1.cr_hit, dut.u_class1.cr_index,
                dut.u_class1.cr_error, dut.u_class1.ua_valid, dut.u_class1.ua_data, dut.u_class1.uq_valid);
    check_class("u_class2", dut.u_class2.cr_valid, dut.u_class2.cr_hit, dut.u_class2.cr_index,
                dut.u_class2.cr_error, dut.u_class2.ua_valid, dut.u_class2.ua_data, dut.u_class2.uq_valid);
    check_class("u_class3", dut.u_class3.cr_valid, dut.u_class3.cr_hit, dut.u_class3.cr_index,
                dut.u_class3.cr_error, dut.u_class3.ua_valid, dut.u_class3.ua_data, dut.u_class3.uq_valid);

    check_known("u_update.tbl_ready", dut.u_update.tbl_ready, "core", core_edges);
    check_known("u_update.uq_grant", dut.u_update.uq_grant, "core", core_edges);
    check_known("u_update.uq_valid", dut.u_update.uq_valid, "core", core_edges);
    check_known("u_update.tbl_valid", dut.u_update.tbl_valid, "core", core_edges);
    check_known("u_update.tbl_rvalid", dut.u_update.tbl_rvalid, "core", core_edges);
    check_known("u_update.ua_valid", dut.u_update.ua_valid, "core", core_edges);
    check_known("u_update.cfg_len", dut.u_update.cfg_len, "core", core_edges);
    if (dut.u_update.uq_valid === 1'b1) begin
      check_known("u_update.uq_class", dut.u_update.uq_class, "core", core_edges);
      check_known("u_update.uq_op", dut.u_update.uq_op, "core", core_edges);
      check_known("u_update.uq_way", dut.u_update.uq_way, "core", core_edges);
      check_known("u_update.uq_bucket", dut.u_update.uq_bucket, "core", core_edges);
      check_known("u_update.uq_slot", dut.u_update.uq_slot, "core", core_edges);
      check_known("u_update.uq_stash", dut.u_update.uq_stash, "core", core_edges);
      check_known("u_update.uq_data", dut.u_update.uq_data, "core", core_edges);
    end
    if (dut.u_update.tbl_valid === 1'b1) begin
      check_known("u_update.tbl_op", dut.u_update.tbl_op, "core", core_edges);
      check_known("u_update.tbl_addr", dut.u_update.tbl_addr, "core", core_edges);
      check_known("u_update.tbl_wdata", dut.u_update.tbl_wdata, "core", core_edges);
    end
    if (dut.u_update.tbl_rvalid === 1'b1) begin
      check_known("u_update.tbl_rdata", dut.u_update.tbl_rdata, "core", core_edges);
      check_known("u_update.tbl_rerr", dut.u_update.tbl_rerr, "core", core_edges);
    end
    if (dut.u_update.ua_valid === 1'b1) begin
      check_known("u_update.ua_data", dut.u_update.ua_data, "core", core_edges);
    end
  endtask

  // register domain checks
  int reg_edges = 0;
  int reg_release_edge = -1;

  always @(posedge reg_clk) begin
    reg_edges++;
    if (reg_release_edge < 0 && reg_rst_n === 1'b1 && $realtime > REG_RESET_NS) begin
      reg_release_edge = reg_edges;
    end
    if (reg_edges >= REG_SYNC_EDGES) begin
      check_known("reg_pready", reg_pready, "reg", reg_edges);
    end
    if (reg_release_edge > 0) begin
      check_known("reg_pslverr", reg_pslverr, "reg", reg_edges);
      if (reg_psel === 1'b1 && reg_penable === 1'b1 && reg_pready === 1'b1) begin
        check_known("reg_prdata", reg_prdata, "reg", reg_edges);
      end
    end
  end

  // one APB transfer, sampled just before the completing edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    logic ready;
    @(negedge reg_clk);
    reg_psel = 1'b1;
    reg_penable = 1'b0;
    reg_pwrite = write;
    reg_paddr = address;
    reg_pwdata = data;
    for (int waits = 0; waits < 50; waits++) begin
      @(negedge reg_clk);
      reg_penable = 1'b1;
      #(REG_PERIOD_NS / 2.0 - 0.2);
      ready = reg_pready;
      read_data = reg_prdata;
      error = reg_pslverr;
      @(posedge reg_clk);
      if (ready !== 1'b0) begin
        break;
      end
    end
    #0.1;
    reg_psel = 1'b0;
    reg_penable = 1'b0;
    if (ready !== 1'b1) begin
      fail($sformatf("APB transfer to %h ended with reg_pready %b", address, ready));
      error = 1'b1;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  // Push one command and pop its response
  task automatic run_command(input logic [127:0] command, output logic [63:0] response);
    logic error;
    logic [31:0] status;
    for (int word = 0; word < 4; word++) begin
      apb_write(12'h010 + 12'(4 * word), command[32 * word +: 32], error);
    end
    apb_write(12'h020, '0, error);
    if (error !== 1'b0) begin
      fail($sformatf("push of opcode %h refused", command[3:0]));
      response = 'x;
      return;
    end
    for (int tries = 0; tries < RESPONSE_TRIES; tries++) begin
      apb_read(12'h004, status, error);
      if (status[22:16] != 0) begin
        break;
      end
    end
    apb_read(12'h030, response[31:0], error);
    apb_read(12'h034, response[63:32], error);
    if (error !== 1'b0) begin
      fail($sformatf("no response to opcode %h", command[3:0]));
    end
    $display("xprop: command %h answered %h", command[3:0], response);
  endtask

  function automatic logic [127:0] command_word(logic [3:0] opcode, logic [1:0] class_number,
                                                 logic valid, logic [11:0] index, logic [KEY_BITS-1:0] key);
    logic [127:0] word = '0;
    word[3:0] = opcode;
    word[5:4] = class_number;
    word[6] = valid;
    word[19:8] = index;
    word[127:52] = key;
    return word;
  endfunction

  // lookups and their results
  int accepted = 0;
  int results = 0;
  logic [RECORD_BITS-1:0] expected_nexthop [int];
  logic expected_hit [int];

  always @(posedge core_clk) begin
    if (rs_valid === 1'b1) begin
      results++;
      if (!expected_hit.exists(rs_tag)) begin
        fail($sformatf("result with unknown tag %h", rs_tag));
      end else if (rs_hit !== expected_hit[rs_tag] || rs_nexthop !== expected_nexthop[rs_tag]) begin
        fail($sformatf("tag %h gave hit %b next hop %h, expected %b %h", rs_tag, rs_hit, rs_nexthop,
                       expected_hit[rs_tag], expected_nexthop[rs_tag]));
      end
    end
  end

  task automatic lookup(logic [KEY_BITS-1:0] key, logic [15:0] tag, logic hit, logic [RECORD_BITS-1:0] nexthop);
    expected_hit[tag] = hit;
    expected_nexthop[tag] = nexthop;
    @(negedge core_clk);
    lk_valid = 1'b1;
    lk_key = key;
    lk_tag = tag;
    forever begin
      @(posedge core_clk);
      if (lk_ready === 1'b1) begin
        break;
      end
    end
    accepted++;
    #0.1;
    lk_valid = 1'b0;
  endtask

  // Reset, wait for the initialisation, then a few commands and lookups.
  localparam logic [KEY_BITS-1:0] ROUTE_KEY = {12'h0a5, 64'h2001_0db8_1234_5678};
  localparam logic [KEY_BITS-1:0] DEFAULT_KEY = {12'h3c1, 64'hfe80_0000_0000_0001};
  localparam logic [KEY_BITS-1:0] MISS_KEY = {12'h0a5, 64'h2001_0db8_ffff_0000};
  localparam logic [11:0] ROUTE_INDEX = 12'h123;
  localparam logic [11:0] DEFAULT_INDEX = 12'h055;
  localparam logic [31:0] ROUTE_RECORD = 32'hcafe_0123;

  initial begin
    logic [31:0] data;
    logic error;
    logic [63:0] response;
    int edges;
    $display("xprop: four-state run from an unknown start");

    // wait for the initialisation to end
    wait (core_release_edge > 0);
    edges = 0;
    while (lk_ready !== 1'b1 && edges < INIT_EDGE_LIMIT) begin
      @(posedge core_clk);
      edges++;
    end
    if (lk_ready !== 1'b1) begin
      fail($sformatf("lk_ready not high %0d edges after the core reset", INIT_EDGE_LIMIT));
    end else begin
      $display("xprop: lk_ready high %0d edges after the core reset release", edges);
    end

    // register port
    apb_read(12'h000, data, error);
    if (data !== id_expected || error !== 1'b0) begin
      fail($sformatf("ID read gave %h pslverr %b", data, error));
    end
    apb_read(12'h004, data, error);
    $display("xprop: STATUS %h", data);

    // commands
    run_command(command_word(CMD_WRITE_RECORD, 2'd0, 1'b0, ROUTE_INDEX, KEY_BITS'(ROUTE_RECORD)), response);
    run_command(command_word(CMD_INSERT, 2'd0, 1'b0, ROUTE_INDEX, ROUTE_KEY), response);
    run_command(command_word(CMD_WRITE_DEFAULT, 2'd0, 1'b1, DEFAULT_INDEX, DEFAULT_KEY), response);
    run_command(command_word(CMD_READ_RECORD, 2'd0, 1'b0, ROUTE_INDEX, '0), response);
    if (response[63:32] !== ROUTE_RECORD) begin
      fail($sformatf("READ_RECORD returned %h", response[63:32]));
    end

    // lookups: a route, a VRF default and a miss
    lookup(ROUTE_KEY, 16'h0001, 1'b1, ROUTE_RECORD);
    lookup(DEFAULT_KEY, 16'h0002, 1'b1, 32'h0);
    lookup(MISS_KEY, 16'h0003, 1'b0, 32'h0);
    for (int count = 0; count < 4; count++) begin
      lookup(ROUTE_KEY ^ KEY_BITS'(count + 1), 16'h0010 + 16'(count), 1'b0, 32'h0);
    end
    repeat (40) @(posedge core_clk);
    if (results != accepted) begin
      fail($sformatf("%0d lookups accepted, %0d results", accepted, results));
    end
    $display("xprop: %0d lookups, %0d results", accepted, results);
    finish_run();
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog: run still going");
    finish_run();
  end

  function automatic void finish_run();
    int total = 0;
    foreach (checks[name]) begin
      total += checks[name];
      $display("xprop: %8d checks %6d unknown  %s", checks[name],
               unknown_count.exists(name) ? unknown_count[name] : 0, name);
    end
    $display("xprop: %0d signals, %0d checks, %0d core and %0d register edges", checks.num(), total,
             core_edges, reg_edges);
    if (failures > 0) begin
      $error("xprop: %0d failures", failures);
    end else begin
      $display("xprop: PASS, no control output unknown after reset");
    end
    $finish;
  endfunction

endmodule
