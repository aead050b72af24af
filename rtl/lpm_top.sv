// Raiatea-LPM top level
module lpm_top
  import lpm_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     scan_en,
  input  logic [9:0]               scan_in,
  output logic [9:0]               scan_out,

  input  logic                     lk_valid,
  input  logic [KEY_BITS-1:0]      lk_key,
  input  logic [15:0]              lk_tag,
  output logic                     lk_ready,

  output logic                     rs_valid,
  output logic [15:0]              rs_tag,
  output logic                     rs_hit,
  output logic [RECORD_BITS-1:0]   rs_nexthop,
  output logic                     rs_error,

  input  logic                     reg_psel,
  input  logic                     reg_penable,
  input  logic                     reg_pwrite,
  input  logic [11:0]              reg_paddr,
  input  logic [31:0]              reg_pwdata,
  output logic [31:0]              reg_prdata,
  output logic                     reg_pready,
  output logic                     reg_pslverr
);

  localparam int TAG_BITS = 16;
  localparam int LAST_CLASS_STAGE = 7;

  // core reset, slot timing and initialisation
  logic rst;
  logic halt;
  logic partition_rst_n;
  logic slot;
  logic tbl_ready;
  logic init_busy;
  logic init_record_write;
  logic init_default_write;
  logic [10:0] init_addr;
  logic uq_grant;

  lpm_reset_gen u_reset_gen (
    .clk            (core_clk),
    .rst_n_pin      (core_rst_n),
    .rst            (rst),
    .halt           (halt),
    .partition_rst_n(partition_rst_n)
  );

  lpm_init u_init (
    .clk          (core_clk),
    .rst          (rst),
    .busy         (init_busy),
    .record_write (init_record_write),
    .default_write(init_default_write),
    .addr         (init_addr),
    .tbl_ready    (tbl_ready)
  );

  lpm_slot_timer u_slot_timer (
    .clk         (core_clk),
    .rst         (rst),
    .halt        (halt),
    .tables_ready(tbl_ready),
    .slot        (slot),
    .lk_ready    (lk_ready),
    .uq_grant    (uq_grant)
  );

  // update partition outputs
  logic update_uq_valid;
  logic [1:0] update_uq_class;
  logic [2:0] update_uq_op;
  logic [2:0] update_uq_way;
  logic [BUCKET_BITS-1:0] update_uq_bucket;
  logic update_uq_slot;
  logic [1:0] update_uq_stash;
  logic [ENTRY_CODE_BITS-1:0] update_uq_data;
  logic [CLASSES*LEN_BITS-1:0] update_cfg_len;
  logic update_tbl_valid;
  logic [1:0] update_tbl_op;
  logic [INDEX_BITS-1:0] update_tbl_addr;
  logic [RECORD_CODE_BITS-1:0] update_tbl_wdata;

  // stage 0, free-running
  logic accept;
  logic slot_stage;
  logic lookup_valid;
  logic [KEY_BITS-1:0] lookup_key;
  logic [TAG_BITS-1:0] lookup_tag;
  logic [CLASSES-1:0] uq_valid;
  logic [2:0] uq_op;
  logic [2:0] uq_way;
  logic [BUCKET_BITS-1:0] uq_bucket;
  logic uq_slot;
  logic [1:0] uq_stash;
  logic [ENTRY_CODE_BITS-1:0] uq_data;
  logic default_write;
  logic record_read;
  logic record_write;
  logic [INDEX_BITS-1:0] tbl_addr;
  logic [RECORD_CODE_BITS-1:0] tbl_wdata;

  assign accept = lk_valid && lk_ready;

  always_ff @(posedge core_clk) begin
    if (halt) begin
      slot_stage <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      slot_stage <= slot;
      lookup_valid <= accept;
    end
  end

  // capture the key only when a lookup is accepted
  always_ff @(posedge core_clk) begin
    if (accept) begin
      lookup_key <= lk_key;
      lookup_tag <= lk_tag;
    end
  end

  // decode the class of an update operation
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      uq_valid[c] <= !halt && slot && update_uq_valid && update_uq_class == 2'(c);
    end
  end

  // Load the fields in every slot, so that the wide enables hang on the
  // slot register and not on the valid pins of the update partition.
  always_ff @(posedge core_clk) begin
    if (slot) begin
      uq_op <= update_uq_op;
      uq_way <= update_uq_way;
      uq_bucket <= update_uq_bucket;
      uq_slot <= update_uq_slot;
      uq_stash <= update_uq_stash;
      uq_data <= update_uq_data;
    end
  end

  // decode the table operation
  always_ff @(posedge core_clk) begin
    if (halt || !slot || !update_tbl_valid) begin
      default_write <= 1'b0;
      record_read <= 1'b0;
      record_write <= 1'b0;
    end else begin
      default_write <= update_tbl_op == TBL_WRITE_DEFAULT;
      record_read <= update_tbl_op == TBL_READ_RECORD;
      record_write <= update_tbl_op == TBL_WRITE_RECORD;
    end
  end

  // The table fields are held here until the next slot, so the default
  // table and the next-hop stage read them from here.
  always_ff @(posedge core_clk) begin
    if (slot) begin
      tbl_addr <= update_tbl_addr;
      tbl_wdata <= update_tbl_wdata;
    end
  end

  // root clock gate of the pipeline after stage 0
  logic pipeline_clk;
  logic gate_enable;
  logic stage_active;
  logic default_active;
  logic nexthop_active;
  logic [LAST_CLASS_STAGE:1] lookup_stage;
  logic [LAST_CLASS_STAGE:1] class_op_stage;
  logic [LAST_CLASS_STAGE:1] record_read_stage;
  logic [LAST_CLASS_STAGE:1] record_write_stage;

  assign stage_active = lk_valid || update_uq_valid || update_tbl_valid
                      || lookup_valid || |uq_valid || default_write || record_read || record_write
                      || |lookup_stage || |class_op_stage || |record_read_stage || |record_write_stage;

  // Open the gate on the accepting edge itself, so that stage 1 sees the
  // first lookup after idle, and keep it open through reset and
  // initialisation. The valid pins are used without lk_ready or the slot
  // flag, which keeps the wide load enables off this path. A refused request
  // only opens the gate for one cycle.
  always_ff @(posedge core_clk) begin
    gate_enable <= halt || init_busy || stage_active || default_active || nexthop_active;
  end

  lpm_clkgate u_clock_gate (
    .clk        (core_clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  // stages 1 to 7 beside the class pipelines
  logic [TAG_BITS-1:0] tag_stage [1:LAST_CLASS_STAGE];

  always_ff @(posedge pipeline_clk) begin
    if (halt) begin
      lookup_stage <= '0;
      class_op_stage <= '0;
      record_read_stage <= '0;
      record_write_stage <= '0;
    end else begin
      lookup_stage <= {lookup_stage[LAST_CLASS_STAGE-1:1], lookup_valid};
      class_op_stage <= {class_op_stage[LAST_CLASS_STAGE-1:1], |uq_valid};
      record_read_stage <= {record_read_stage[LAST_CLASS_STAGE-1:1], record_read};
      record_write_stage <= {record_write_stage[LAST_CLASS_STAGE-1:1], record_write};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    tag_stage[1] <= lookup_tag;
    for (int stage = 2; stage <= LAST_CLASS_STAGE; stage++) begin
      tag_stage[stage] <= tag_stage[stage-1];
    end
  end

  // default-index table, read at stage 1
  logic default_valid;
  logic [INDEX_BITS-1:0] default_index;
  logic default_write_done;

  lpm_default_table u_default_table (
    .clk         (pipeline_clk),
    .scan_en     (scan_en),
    .halt        (halt),
    .init_write  (init_default_write),
    .init_addr   (init_addr[7:0]),
    .slot        (slot_stage),
    .lookup_valid(lookup_valid),
    .lookup_vrf  (lookup_key[KEY_BITS-1:ADDR_BITS]),
    .write_valid (default_write),
    .write_vrf   (tbl_addr),
    .write_entry (tbl_wdata[DEFAULT_ENTRY_BITS-1:0]),
    .entry_valid (default_valid),
    .entry_index (default_index),
    .write_done  (default_write_done),
    .active      (default_active)
  );

  // Class partitions. The top keeps its own stage valid bits, so cr_valid
  // is left open.
  logic [CLASSES-1:0] class_hit;
  logic [CLASSES-1:0][INDEX_BITS-1:0] class_index;
  logic [CLASSES-1:0] class_error;
  logic [CLASSES-1:0] class_ua_valid;
  logic [CLASSES-1:0][UA_BITS-1:0] class_ua_data;

  lpm_class u_class0 (
    .core_clk  (core_clk),
    .core_rst_n(partition_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0]),
    .cfg_len   (update_cfg_len[0*LEN_BITS +: LEN_BITS]),
    .lk_valid  (lookup_valid),
    .lk_key    (lookup_key),
    .uq_valid  (uq_valid[0]),
    .uq_op     (uq_op),
    .uq_way    (uq_way),
    .uq_bucket (uq_bucket),
    .uq_slot   (uq_slot),
    .uq_stash  (uq_stash),
    .uq_data   (uq_data),
    .cr_valid  (),
    .cr_hit    (class_hit[0]),
    .cr_index  (class_index[0]),
    .cr_error  (class_error[0]),
    .ua_valid  (class_ua_valid[0]),
    .ua_data   (class_ua_data[0])
  );

  lpm_class u_class1 (
    .core_clk  (core_clk),
    .core_rst_n(partition_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2]),
    .cfg_len   (update_cfg_len[1*LEN_BITS +: LEN_BITS]),
    .lk_valid  (lookup_valid),
    .lk_key    (lookup_key),
    .uq_valid  (uq_valid[1]),
    .uq_op     (uq_op),
    .uq_way    (uq_way),
    .uq_bucket (uq_bucket),
    .uq_slot   (uq_slot),
    .uq_stash  (uq_stash),
    .uq_data   (uq_data),
    .cr_valid  (),
    .cr_hit    (class_hit[1]),
    .cr_index  (class_index[1]),
    .cr_error  (class_error[1]),
    .ua_valid  (class_ua_valid[1]),
    .ua_data   (class_ua_data[1])
  );

  lpm_class u_class2 (
    .core_clk  (core_clk),
    .core_rst_n(partition_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4]),
    .cfg_len   (update_cfg_len[2*LEN_BITS +: LEN_BITS]),
    .lk_valid  (lookup_valid),
    .lk_key    (lookup_key),
    .uq_valid  (uq_valid[2]),
    .uq_op     (uq_op),
    .uq_way    (uq_way),
    .uq_bucket (uq_bucket),
    .uq_slot   (uq_slot),
    .uq_stash  (uq_stash),
    .uq_data   (uq_data),
    .cr_valid  (),
    .cr_hit    (class_hit[2]),
    .cr_index  (class_index[2]),
    .cr_error  (class_error[2]),
    .ua_valid  (class_ua_valid[2]),
    .ua_data   (class_ua_data[2])
  );

  lpm_class u_class3 (
    .core_clk  (core_clk),
    .core_rst_n(partition_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6]),
    .cfg_len   (update_cfg_len[3*LEN_BITS +: LEN_BITS]),
    .lk_valid  (lookup_valid),
    .lk_key    (lookup_key),
    .uq_valid  (uq_valid[3]),
    .uq_op     (uq_op),
    .uq_way    (uq_way),
    .uq_bucket (uq_bucket),
    .uq_slot   (uq_slot),
    .uq_stash  (uq_stash),
    .uq_data   (uq_data),
    .cr_valid  (),
    .cr_hit    (class_hit[3]),
    .cr_index  (class_index[3]),
    .cr_error  (class_error[3]),
    .ua_valid  (class_ua_valid[3]),
    .ua_data   (class_ua_data[3])
  );

  // merge, stage 8
  logic result_valid;
  logic [TAG_BITS-1:0] result_tag;
  logic result_hit;
  logic [INDEX_BITS-1:0] result_index;
  logic result_error;

  lpm_merge u_merge (
    .clk          (pipeline_clk),
    .halt         (halt),
    .cfg_len      (update_cfg_len),
    .lookup_valid (lookup_stage[LAST_CLASS_STAGE]),
    .lookup_tag   (tag_stage[LAST_CLASS_STAGE]),
    .default_valid(default_valid),
    .default_index(default_index),
    .class_hit    (class_hit),
    .class_index  (class_index),
    .class_error  (class_error),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_hit   (result_hit),
    .result_index (result_index),
    .result_error (result_error)
  );

  // join the class answers toward the update partition
  logic ua_valid;
  logic [UA_BITS-1:0] ua_data;

  always_ff @(posedge pipeline_clk) begin
    if (halt) begin
      ua_valid <= 1'b0;
    end else begin
      ua_valid <= |class_ua_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    ua_data <= class_ua_data[0] | class_ua_data[1] | class_ua_data[2] | class_ua_data[3];
  end

  // next-hop table and result, stages 9 to 12
  logic tbl_rvalid;
  logic [RECORD_BITS-1:0] tbl_rdata;
  logic [1:0] tbl_rerr;

  lpm_nexthop u_nexthop (
    .clk               (pipeline_clk),
    .scan_en           (scan_en),
    .halt              (halt),
    .init_write        (init_record_write),
    .init_addr         (init_addr),
    .record_read       (record_read_stage[LAST_CLASS_STAGE]),
    .record_write      (record_write_stage[LAST_CLASS_STAGE]),
    .record_addr       (tbl_addr),
    .record_code       (tbl_wdata),
    .default_write_done(default_write_done),
    .lookup_valid      (result_valid),
    .lookup_tag        (result_tag),
    .lookup_hit        (result_hit),
    .lookup_index      (result_index),
    .lookup_error      (result_error),
    .rs_valid          (rs_valid),
    .rs_tag            (rs_tag),
    .rs_hit            (rs_hit),
    .rs_nexthop        (rs_nexthop),
    .rs_error          (rs_error),
    .tbl_rvalid        (tbl_rvalid),
    .tbl_rdata         (tbl_rdata),
    .tbl_rerr          (tbl_rerr),
    .active            (nexthop_active)
  );

  // update partition
  lpm_update u_update (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .reg_psel   (reg_psel),
    .reg_penable(reg_penable),
    .reg_pwrite (reg_pwrite),
    .reg_paddr  (reg_paddr),
    .reg_pwdata (reg_pwdata),
    .reg_prdata (reg_prdata),
    .reg_pready (reg_pready),
    .reg_pslverr(reg_pslverr),
    .tbl_ready  (tbl_ready),
    .uq_grant   (uq_grant),
    .uq_valid   (update_uq_valid),
    .uq_class   (update_uq_class),
    .uq_op      (update_uq_op),
    .uq_way     (update_uq_way),
    .uq_bucket  (update_uq_bucket),
    .uq_slot    (update_uq_slot),
    .uq_stash   (update_uq_stash),
    .uq_data    (update_uq_data),
    .ua_valid   (ua_valid),
    .ua_data    (ua_data),
    .cfg_len    (update_cfg_len),
    .tbl_valid  (update_tbl_valid),
    .tbl_op     (update_tbl_op),
    .tbl_addr   (update_tbl_addr),
    .tbl_wdata  (update_tbl_wdata),
    .tbl_rvalid (tbl_rvalid),
    .tbl_rdata  (tbl_rdata),
    .tbl_rerr   (tbl_rerr)
  );

endmodule
