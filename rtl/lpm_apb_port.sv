// APB register port
module lpm_apb_port
  import lpm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         ready,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         core_ready,
  input  logic         flush_busy,
  input  logic [5:0]   cmd_free_places,
  output logic         push,
  output logic [127:0] command,
  input  logic         rsp_head_valid,
  input  logic [63:0]  rsp_head,
  input  logic [6:0]   rsp_waiting,
  output logic         pop
);

  logic [9:0]  word;
  logic        access;
  logic        cmd_full;
  logic        push_allowed;
  logic [31:0] status;

  logic [31:0] read_value;
  logic        error;
  logic        push_go;
  logic        pop_go;
  logic [3:0]  cmd_write_go;

  logic        push_decided;
  logic        pop_decided;
  logic [3:0]  cmd_write_decided;

  assign word = paddr[11:2];
  assign access = psel && penable && ready;
  assign pready = ready;

  assign cmd_full = cmd_free_places == 6'd0;
  assign push_allowed = core_ready && !flush_busy && !cmd_full;

  always_comb begin
    status = '0;
    status[0] = core_ready;
    status[1] = flush_busy;
    status[2] = cmd_full;
    status[3] = rsp_waiting == 7'd0;
    status[13:8] = cmd_free_places;
    status[22:16] = rsp_waiting;
  end

  // decode the transfer
  always_comb begin
    read_value = '0;
    error = 1'b0;
    push_go = 1'b0;
    pop_go = 1'b0;
    cmd_write_go = '0;
    if (pwrite) begin
      case (word)
        REG_CMD0[11:2]: cmd_write_go[0] = 1'b1;
        REG_CMD1[11:2]: cmd_write_go[1] = 1'b1;
        REG_CMD2[11:2]: cmd_write_go[2] = 1'b1;
        REG_CMD3[11:2]: cmd_write_go[3] = 1'b1;
        REG_PUSH[11:2]: begin
          push_go = push_allowed;
          error = !push_allowed;
        end
        default: error = 1'b1;
      endcase
    end else begin
      case (word)
        REG_ID[11:2]: read_value = ID_VALUE;
        REG_STATUS[11:2]: read_value = status;
        REG_CMD0[11:2]: read_value = command[31:0];
        REG_CMD1[11:2]: read_value = command[63:32];
        REG_CMD2[11:2]: read_value = command[95:64];
        REG_CMD3[11:2]: read_value = command[127:96];
        REG_RSP0[11:2]: begin
          read_value = rsp_head_valid ? rsp_head[31:0] : '0;
          error = !rsp_head_valid;
        end
        REG_RSP1[11:2]: begin
          read_value = rsp_head_valid ? rsp_head[63:32] : '0;
          pop_go = rsp_head_valid;
          error = !rsp_head_valid;
        end
        default: error = 1'b1;
      endcase
    end
  end

  // Register the decision in every cycle except the completing one. A transfer that waited
  // through the reset then completes with a decision taken in its own access phase.
  always_ff @(posedge clk) begin
    if (!access) begin
      prdata <= psel ? read_value : '0;
      pslverr <= psel && error;
      push_decided <= psel && push_go;
      pop_decided <= psel && pop_go;
      cmd_write_decided <= psel ? cmd_write_go : '0;
    end
  end

  // act at the completing edge
  assign push = access && push_decided;
  assign pop = access && pop_decided;

  // command staging
  always_ff @(posedge clk) begin
    if (rst) begin
      command <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (access && cmd_write_decided[i]) begin
          command[32*i +: 32] <= pwdata;
        end
      end
    end
  end

endmodule
