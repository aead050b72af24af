// Next-hop table and result stage
module lpm_nexthop
  import lpm_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        halt,

  input  logic                        init_write,
  input  logic [10:0]                 init_addr,

  input  logic                        record_read,
  input  logic                        record_write,
  input  logic [INDEX_BITS-1:0]       record_addr,
  input  logic [RECORD_CODE_BITS-1:0] record_code,
  input  logic                        default_write_done,

  input  logic                        lookup_valid,
  input  logic [15:0]                 lookup_tag,
  input  logic                        lookup_hit,
  input  logic [INDEX_BITS-1:0]       lookup_index,
  input  logic                        lookup_error,

  output logic                        rs_valid,
  output logic [15:0]                 rs_tag,
  output logic                        rs_hit,
  output logic [RECORD_BITS-1:0]      rs_nexthop,
  output logic                        rs_error,

  output logic                        tbl_rvalid,
  output logic [RECORD_BITS-1:0]      tbl_rdata,
  output logic [1:0]                  tbl_rerr,

  output logic                        active
);

  localparam int MACRO_ADDR_BITS = INDEX_BITS - 1;

  // table operation, stage 8
  logic                        op_read;
  logic                        op_write;
  logic [INDEX_BITS-1:0]       op_addr;
  logic [RECORD_CODE_BITS-1:0] op_code;

  // flight register, stage 9
  logic                        flight_valid;
  logic [15:0]                 flight_tag;
  logic                        flight_hit;
  logic                        flight_error;
  logic                        flight_read;
  logic                        flight_write;
  logic                        flight_record;
  logic                        flight_record_read;
  logic [INDEX_BITS-1:0]       flight_addr;

  // macro access, stage 10
  logic                        access;
  logic                        low_ce;
  logic                        high_ce;
  logic                        macro_we;
  logic [MACRO_ADDR_BITS-1:0]  macro_addr;
  logic [RECORD_CODE_BITS-1:0] low_rdata;
  logic [RECORD_CODE_BITS-1:0] high_rdata;
  logic                        access_valid;
  logic [15:0]                 access_tag;
  logic                        access_hit;
  logic                        access_error;
  logic                        access_read;
  logic                        access_high;
  logic                        access_record;
  logic                        access_record_read;

  // read register, stage 11
  logic [RECORD_CODE_BITS-1:0] read_code;
  logic                        read_valid;
  logic [15:0]                 read_tag;
  logic                        read_hit;
  logic                        read_error;
  logic                        read_record;
  logic                        read_record_read;

  // correction, stage 12
  logic [RECORD_BITS-1:0]      record_data;
  logic                        corrected;
  logic                        uncorrectable;

  // take the table operation at the merge stage
  always_ff @(posedge clk) begin
    if (halt) begin
      op_read <= 1'b0;
      op_write <= 1'b0;
    end else begin
      op_read <= record_read;
      op_write <= record_write;
    end
  end

  // The code word is cleared by reset, so the initialisation writes zeros.
  always_ff @(posedge clk) begin
    if (halt) begin
      op_code <= '0;
    end else if (record_write) begin
      op_code <= record_code;
    end
  end

  always_ff @(posedge clk) begin
    if (record_read || record_write) begin
      op_addr <= record_addr;
    end
  end

  // load the flight register
  always_ff @(posedge clk) begin
    if (halt) begin
      flight_valid <= 1'b0;
      flight_read <= 1'b0;
      flight_write <= 1'b0;
      flight_record <= 1'b0;
      flight_record_read <= 1'b0;
    end else begin
      flight_valid <= lookup_valid;
      flight_read <= lookup_valid && lookup_hit || op_read;
      flight_write <= op_write;
      flight_record <= op_read || op_write;
      flight_record_read <= op_read;
    end
  end

  always_ff @(posedge clk) begin
    flight_tag <= lookup_tag;
    flight_hit <= lookup_hit;
    flight_error <= lookup_error;
    if (op_read || op_write) begin
      flight_addr <= op_addr;
    end else begin
      flight_addr <= lookup_index;
    end
  end

  // enable the macro that holds the index
  assign access = flight_read || flight_write;
  assign low_ce = init_write || access && !flight_addr[INDEX_BITS-1];
  assign high_ce = init_write || access && flight_addr[INDEX_BITS-1];
  assign macro_we = init_write || flight_write;
  assign macro_addr = init_write ? init_addr : flight_addr[MACRO_ADDR_BITS-1:0];

  lpm_sram_2048x39 u_low (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (low_ce),
    .we     (macro_we),
    .addr   (macro_addr),
    .wdata  (op_code),
    .rdata  (low_rdata)
  );

  lpm_sram_2048x39 u_high (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (high_ce),
    .we     (macro_we),
    .addr   (macro_addr),
    .wdata  (op_code),
    .rdata  (high_rdata)
  );

  always_ff @(posedge clk) begin
    if (halt) begin
      access_valid <= 1'b0;
      access_read <= 1'b0;
      access_record <= 1'b0;
      access_record_read <= 1'b0;
    end else begin
      access_valid <= flight_valid;
      access_read <= flight_read;
      access_record <= flight_record;
      access_record_read <= flight_record_read;
    end
  end

  always_ff @(posedge clk) begin
    access_tag <= flight_tag;
    access_hit <= flight_hit;
    access_error <= flight_error;
    access_high <= flight_addr[INDEX_BITS-1];
  end

  // register the read bits beside the macros, zero when nothing was read
  always_ff @(posedge clk) begin
    if (!access_read) begin
      read_code <= '0;
    end else if (access_high) begin
      read_code <= high_rdata;
    end else begin
      read_code <= low_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (halt) begin
      read_valid <= 1'b0;
      read_record <= 1'b0;
      read_record_read <= 1'b0;
    end else begin
      read_valid <= access_valid;
      read_record <= access_record;
      read_record_read <= access_record_read;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= access_tag;
    read_hit <= access_hit;
    read_error <= access_error;
  end

  // correct the record, six Hamming bits and the overall parity
  lpm_ecc_decode #(
    .DATA_BITS (RECORD_BITS),
    .CHECK_BITS(RECORD_CHECK_BITS - 1)
  ) u_decode (
    .code         (read_code),
    .data         (record_data),
    .corrected    (corrected),
    .uncorrectable(uncorrectable)
  );

  // drive the result registers
  always_ff @(posedge clk) begin
    if (halt) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      rs_tag <= read_tag;
      rs_hit <= read_hit;
      rs_nexthop <= record_data;
      rs_error <= read_error || uncorrectable;
    end else begin
      rs_tag <= '0;
      rs_hit <= 1'b0;
      rs_nexthop <= '0;
      rs_error <= 1'b0;
    end
  end

  // answer table operations
  always_ff @(posedge clk) begin
    if (halt) begin
      tbl_rvalid <= 1'b0;
    end else begin
      tbl_rvalid <= read_record || default_write_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_record_read) begin
      tbl_rdata <= record_data;
      tbl_rerr <= {uncorrectable, corrected};
    end else begin
      tbl_rdata <= '0;
      tbl_rerr <= '0;
    end
  end

  assign active = lookup_valid || op_read || op_write || flight_valid || flight_record
                || access_valid || access_record || read_valid || read_record;

endmodule
