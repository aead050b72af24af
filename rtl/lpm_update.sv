// Update partition
module lpm_update
  import lpm_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out,

  input  logic                     reg_psel,
  input  logic                     reg_penable,
  input  logic                     reg_pwrite,
  input  logic [11:0]              reg_paddr,
  input  logic [31:0]              reg_pwdata,
  output logic [31:0]              reg_prdata,
  output logic                     reg_pready,
  output logic                     reg_pslverr,

  input  logic                     tbl_ready,
  input  logic                     uq_grant,

  output logic                     uq_valid,
  output logic [1:0]               uq_class,
  output logic [2:0]               uq_op,
  output logic [2:0]               uq_way,
  output logic [BUCKET_BITS-1:0]   uq_bucket,
  output logic                     uq_slot,
  output logic [1:0]               uq_stash,
  output logic [ENTRY_CODE_BITS-1:0] uq_data,

  input  logic                     ua_valid,
  input  logic [UA_BITS-1:0]       ua_data,

  output logic [CLASSES*LEN_BITS-1:0] cfg_len,

  output logic                     tbl_valid,
  output logic [1:0]               tbl_op,
  output logic [INDEX_BITS-1:0]    tbl_addr,
  output logic [RECORD_CODE_BITS-1:0] tbl_wdata,
  input  logic                     tbl_rvalid,
  input  logic [RECORD_BITS-1:0]   tbl_rdata,
  input  logic [1:0]               tbl_rerr
);

  logic                        core_rst;
  logic                        gated_clk;
  logic                        gate_enable;

  logic                        reg_rst;
  logic                        reg_ready;

  logic                        reg_flush_request;
  logic                        reg_flush_acknowledge;
  logic                        reg_flush_busy;
  logic                        core_flush_request;
  logic                        core_flush_acknowledge;
  logic                        core_flush_busy;
  logic                        core_ready;

  logic                        tbl_ready_q;
  logic                        tbl_ready_seen;
  logic                        uq_grant_q;
  logic                        ua_valid_q;
  logic [UA_BITS-1:0]          ua_data_q;
  logic                        tbl_rvalid_q;
  logic [RECORD_BITS-1:0]      tbl_rdata_q;
  logic [1:0]                  tbl_rerr_q;

  logic                        push;
  logic                        pop;
  logic [127:0]                command;
  logic [5:0]                  cmd_free_places;
  logic                        rsp_head_valid;
  logic [63:0]                 rsp_head;
  logic [6:0]                  rsp_waiting;

  logic                        cmd_valid;
  logic [127:0]                cmd_data;
  logic                        cmd_ready;
  logic                        cmd_pending;
  logic                        cmd_pop;
  logic                        command_open;
  logic                        rsp_room;
  logic                        rsp_fifo_room;
  logic                        rsp_valid;
  logic [63:0]                 rsp_data;
  logic                        rsp_accept;
  logic                        rsp_drop;
  logic                        rsp_write;
  logic                        sequencer_busy;

  assign scan_out = '0;

  // core reset input register
  always_ff @(posedge core_clk) begin
    core_rst <= !core_rst_n;
  end

  // register-domain reset
  lpm_reset_sync #(
    .STAGES     (2),
    .HOLD_CYCLES(16)
  ) u_reg_reset (
    .clk      (reg_clk),
    .rst_n_pin(reg_rst_n),
    .rst      (reg_rst),
    .ready    (reg_ready)
  );

  // flush handshake
  lpm_flush #(
    .STAGES(2)
  ) u_reg_flush (
    .clk            (reg_clk),
    .rst            (reg_rst),
    .far_request    (core_flush_request),
    .far_acknowledge(core_flush_acknowledge),
    .request        (reg_flush_request),
    .acknowledge    (reg_flush_acknowledge),
    .busy           (reg_flush_busy)
  );

  lpm_flush #(
    .STAGES(3)
  ) u_core_flush (
    .clk            (core_clk),
    .rst            (core_rst),
    .far_request    (reg_flush_request),
    .far_acknowledge(reg_flush_acknowledge),
    .request        (core_flush_request),
    .acknowledge    (core_flush_acknowledge),
    .busy           (core_flush_busy)
  );

  // core ready into the register domain
  lpm_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_core_ready_sync (
    .clk(reg_clk),
    .rst(reg_rst),
    .d  (tbl_ready_q),
    .q  (core_ready)
  );

  // Partition input valids stay on the free-running branch. A gated copy would hold a pulse
  // while the gate is closed and replay it when the gate opens.
  always_ff @(posedge core_clk) begin
    tbl_ready_q <= tbl_ready;
    uq_grant_q <= uq_grant;
    ua_valid_q <= ua_valid;
    tbl_rvalid_q <= tbl_rvalid;
  end

  // partition input data
  always_ff @(posedge gated_clk) begin
    ua_data_q <= ua_data;
    tbl_rdata_q <= tbl_rdata;
    tbl_rerr_q <= tbl_rerr;
  end

  // register port
  lpm_apb_port u_apb_port (
    .clk            (reg_clk),
    .rst            (reg_rst),
    .ready          (reg_ready),
    .psel           (reg_psel),
    .penable        (reg_penable),
    .pwrite         (reg_pwrite),
    .paddr          (reg_paddr),
    .pwdata         (reg_pwdata),
    .prdata         (reg_prdata),
    .pready         (reg_pready),
    .pslverr        (reg_pslverr),
    .core_ready     (core_ready),
    .flush_busy     (reg_flush_busy),
    .cmd_free_places(cmd_free_places),
    .push           (push),
    .command        (command),
    .rsp_head_valid (rsp_head_valid),
    .rsp_head       (rsp_head),
    .rsp_waiting    (rsp_waiting),
    .pop            (pop)
  );

  // command FIFO
  lpm_cmd_fifo u_cmd_fifo (
    .scan_en       (scan_en),
    .write_clk     (reg_clk),
    .write_rst     (reg_rst),
    .write_clear   (reg_flush_busy),
    .push          (push),
    .command       (command),
    .free_places   (cmd_free_places),
    .read_clk      (core_clk),
    .read_gated_clk(gated_clk),
    .read_rst      (core_rst),
    .read_clear    (core_flush_busy),
    .read_tick     (gate_enable),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .pending       (cmd_pending)
  );

  // track the command that the sequencer holds
  assign cmd_pop = cmd_valid && cmd_ready && gate_enable;
  assign rsp_accept = rsp_valid && gate_enable;
  assign rsp_write = rsp_accept && rsp_fifo_room && !core_flush_busy && !rsp_drop;

  // The sequencer checks rsp_room when it takes a command, which can be the cycle in which
  // its previous response is written. Withhold room in that cycle, because the registered
  // flag does not count that word yet.
  assign rsp_room = rsp_fifo_room && !rsp_valid;

  // A flush seen while a command runs marks its response for dropping, because the
  // response would otherwise land in the emptied FIFO after the flush has ended.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      command_open <= 1'b0;
      rsp_drop <= 1'b0;
    end else begin
      command_open <= cmd_pop || (command_open && !rsp_accept);
      rsp_drop <= (rsp_drop || (core_flush_busy && command_open)) && !rsp_accept;
    end
  end

  // response FIFO
  lpm_rsp_fifo u_rsp_fifo (
    .scan_en        (scan_en),
    .write_clk      (core_clk),
    .write_gated_clk(gated_clk),
    .write_rst      (core_rst),
    .write_clear    (core_flush_busy),
    .write          (rsp_write),
    .write_data     (rsp_data),
    .room           (rsp_fifo_room),
    .read_clk       (reg_clk),
    .read_rst       (reg_rst),
    .read_clear     (reg_flush_busy),
    .pop            (pop),
    .head_valid     (rsp_head_valid),
    .head           (rsp_head),
    .waiting        (rsp_waiting)
  );

  // root clock gate, open in reset, during a flush and until the sequencer has seen tbl_ready
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tbl_ready_seen <= 1'b0;
      gate_enable <= 1'b1;
    end else begin
      tbl_ready_seen <= tbl_ready_q;
      gate_enable <= sequencer_busy || cmd_pending || command_open || core_flush_busy || !tbl_ready_seen;
    end
  end

  lpm_clkgate u_clkgate (
    .clk        (core_clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // command sequencer
  lpm_sequencer u_sequencer (
    .clk       (gated_clk),
    .rst       (core_rst),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .cmd_ready (cmd_ready),
    .rsp_room  (rsp_room),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .busy      (sequencer_busy),
    .tbl_ready (tbl_ready_q),
    .uq_grant  (uq_grant_q),
    .uq_valid  (uq_valid),
    .uq_class  (uq_class),
    .uq_op     (uq_op),
    .uq_way    (uq_way),
    .uq_bucket (uq_bucket),
    .uq_slot   (uq_slot),
    .uq_stash  (uq_stash),
    .uq_data   (uq_data),
    .ua_valid  (ua_valid_q),
    .ua_data   (ua_data_q),
    .cfg_len   (cfg_len),
    .tbl_valid (tbl_valid),
    .tbl_op    (tbl_op),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_rvalid(tbl_rvalid_q),
    .tbl_rdata (tbl_rdata_q),
    .tbl_rerr  (tbl_rerr_q)
  );

endmodule
