// Response FIFO
module lpm_rsp_fifo (
  input  logic        scan_en,

  input  logic        write_clk,
  input  logic        write_gated_clk,
  input  logic        write_rst,
  input  logic        write_clear,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic        room,

  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        read_clear,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head,
  output logic [6:0]  waiting
);

  // pointers count words, with a wrap bit
  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [6:0] write_count;
  logic [6:0] write_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_seen;
  logic [6:0] read_gray_full;
  logic       full_now;
  logic       full_after_write;

  logic [6:0] read_count;
  logic [6:0] read_next;
  logic [6:0] read_gray;
  logic [6:0] write_gray_seen;
  logic       fetch;

  logic       ram_read_en;
  logic [5:0] ram_read_addr;

  // read pointer into the core domain
  for (genvar i = 0; i < 7; i++) begin : g_read_sync
    lpm_sync #(
      .STAGES     (3),
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk(write_clk),
      .rst(write_rst || write_clear),
      .d  (read_gray[i]),
      .q  (read_gray_seen[i])
    );
  end

  // compare both outcomes, and let the write pick one late
  assign write_next = write_count + 1'b1;
  assign read_gray_full = {~read_gray_seen[6:5], read_gray_seen[4:0]};
  assign full_now = to_gray(write_count) == read_gray_full;
  assign full_after_write = to_gray(write_next) == read_gray_full;

  // room is registered, so it can lag a freed word by one cycle
  always_ff @(posedge write_clk) begin
    if (write_rst || write_clear) begin
      write_count <= '0;
      room <= 1'b1;
    end else begin
      if (write) begin
        write_count <= write_next;
      end
      room <= write ? !full_after_write : !full_now;
    end
  end

  // publish the pointer one cycle after the word is written
  always_ff @(posedge write_clk) begin
    if (write_rst || write_clear) begin
      write_gray <= '0;
    end else begin
      write_gray <= to_gray(write_count);
    end
  end

  // write pointer into the register domain
  for (genvar i = 0; i < 7; i++) begin : g_write_sync
    lpm_sync #(
      .STAGES     (2),
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk(read_clk),
      .rst(read_rst || read_clear),
      .d  (write_gray[i]),
      .q  (write_gray_seen[i])
    );
  end

  assign waiting = from_gray(write_gray_seen) - read_count;
  assign read_next = read_count + 1'b1;

  // The RAM output register holds the oldest word, since the macro keeps its read data while
  // read_en is low. The next word is read at the pop, so back-to-back pops find it ready.
  assign fetch = !read_clear && (pop ? (waiting > 7'd1) : (!head_valid && waiting != 7'd0));
  assign ram_read_en = fetch;
  assign ram_read_addr = pop ? read_next[5:0] : read_count[5:0];

  always_ff @(posedge read_clk) begin
    if (read_rst || read_clear) begin
      read_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (pop) begin
        read_count <= read_next;
      end
      head_valid <= fetch || (head_valid && !pop);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst || read_clear) begin
      read_gray <= '0;
    end else begin
      read_gray <= to_gray(read_count);
    end
  end

  lpm_fifo_ram u_ram (
    .write_clk (write_gated_clk),
    .read_clk  (read_clk),
    .scan_en   (scan_en),
    .write_en  (write),
    .write_addr(write_count[5:0]),
    .write_data(write_data),
    .read_en   (ram_read_en),
    .read_addr (ram_read_addr),
    .read_data (head)
  );

endmodule
