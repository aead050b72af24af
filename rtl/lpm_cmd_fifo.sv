// Command FIFO
module lpm_cmd_fifo (
  input  logic         scan_en,

  input  logic         write_clk,
  input  logic         write_rst,
  input  logic         write_clear,
  input  logic         push,
  input  logic [127:0] command,
  output logic [5:0]   free_places,

  input  logic         read_clk,
  input  logic         read_gated_clk,
  input  logic         read_rst,
  input  logic         read_clear,
  input  logic         read_tick,
  output logic         cmd_valid,
  output logic [127:0] cmd_data,
  input  logic         cmd_ready,
  output logic         pending
);

  // pointers count commands, two RAM words each, with a wrap bit
  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [5:0]  write_count;
  logic [5:0]  write_gray;
  logic        second_pending;
  logic [4:0]  second_slot;
  logic [5:0]  read_gray_seen;
  logic [5:0]  used_places;

  logic [5:0]  read_count;
  logic [5:0]  read_gray;
  logic [5:0]  write_gray_seen;
  logic        first_word_read;
  logic        second_word_read;
  logic        loading;
  logic        available;
  logic        fetch_start;

  logic        ram_write_en;
  logic [5:0]  ram_write_addr;
  logic [63:0] ram_write_data;
  logic        ram_read_en;
  logic [5:0]  ram_read_addr;
  logic [63:0] ram_read_data;

  // read pointer into the register domain
  for (genvar i = 0; i < 6; i++) begin : g_read_sync
    lpm_sync #(
      .STAGES     (2),
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk(write_clk),
      .rst(write_rst || write_clear),
      .d  (read_gray[i]),
      .q  (read_gray_seen[i])
    );
  end

  // write word 0 at the push, word 1 in the next cycle
  always_ff @(posedge write_clk) begin
    if (write_rst || write_clear) begin
      write_count <= '0;
      second_pending <= 1'b0;
      second_slot <= '0;
    end else begin
      if (push) begin
        write_count <= write_count + 1'b1;
        second_slot <= write_count[4:0];
      end
      second_pending <= push;
    end
  end

  // publish the pointer one cycle after word 1 is written
  always_ff @(posedge write_clk) begin
    if (write_rst || write_clear) begin
      write_gray <= '0;
    end else if (!second_pending) begin
      write_gray <= to_gray(write_count);
    end
  end

  assign ram_write_en = push || second_pending;
  assign ram_write_addr = push ? {write_count[4:0], 1'b0} : {second_slot, 1'b1};
  assign ram_write_data = push ? command[63:0] : command[127:64];

  // free places as seen from the register side
  assign used_places = write_count - from_gray(read_gray_seen);
  assign free_places = 6'd32 - used_places;

  // write pointer into the core domain
  for (genvar i = 0; i < 6; i++) begin : g_write_sync
    lpm_sync #(
      .STAGES     (3),
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk(read_clk),
      .rst(read_rst || read_clear),
      .d  (write_gray[i]),
      .q  (write_gray_seen[i])
    );
  end

  // The fetch state runs on the free-running clock so that a flush can clear it with the
  // gate closed. It moves only when read_tick shows that the gated clock passes the edge.
  assign available = write_gray_seen != read_gray;
  assign fetch_start = read_tick && !read_clear && !first_word_read && !second_word_read && !cmd_valid && available;

  // fetch one command: read word 0, read word 1, then present both
  always_ff @(posedge read_clk) begin
    if (read_rst || read_clear) begin
      first_word_read <= 1'b0;
      second_word_read <= 1'b0;
    end else if (read_tick) begin
      first_word_read <= fetch_start;
      second_word_read <= first_word_read;
    end
  end

  // A flop of its own drives the 128 load enables, so that their fanout stays off the
  // pointer and fetch paths.
  always_ff @(posedge read_clk) begin
    if (read_rst || read_clear) begin
      loading <= 1'b0;
    end else if (read_tick) begin
      loading <= fetch_start || first_word_read;
    end
  end

  // free the command once its second word has been read
  always_ff @(posedge read_clk) begin
    if (read_rst || read_clear) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_tick && first_word_read) begin
      read_count <= read_count + 1'b1;
      read_gray <= to_gray(read_count + 1'b1);
    end
  end

  assign ram_read_en = fetch_start || first_word_read;
  assign ram_read_addr = {read_count[4:0], first_word_read};

  // shift both words in on the gated clock, word 0 first
  always_ff @(posedge read_gated_clk) begin
    if (loading) begin
      cmd_data <= {ram_read_data, cmd_data[127:64]};
    end
  end

  // command held for the sequencer
  always_ff @(posedge read_clk) begin
    if (read_rst || read_clear) begin
      cmd_valid <= 1'b0;
    end else if (read_tick) begin
      if (second_word_read) begin
        cmd_valid <= 1'b1;
      end else if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // not-empty flag for the clock gate
  assign pending = available || first_word_read || second_word_read || cmd_valid;

  lpm_fifo_ram u_ram (
    .write_clk (write_clk),
    .read_clk  (read_gated_clk),
    .scan_en   (scan_en),
    .write_en  (ram_write_en),
    .write_addr(ram_write_addr),
    .write_data(ram_write_data),
    .read_en   (ram_read_en),
    .read_addr (ram_read_addr),
    .read_data (ram_read_data)
  );

endmodule
