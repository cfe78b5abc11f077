module ppe_ring_node (
  input  logic        clk,
  input  logic        reset,

  // register ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // handshake with ppe_control
  output logic        command_request,
  output logic [3:0]  command_op,
  output logic [9:0]  command_index,
  output logic [63:0] command_data,
  input  logic        command_acknowledge,
  input  logic [63:0] command_result,
  input  logic        core_ready
);

  localparam logic [3:0] OP_NOP           = 4'd0;
  localparam logic [3:0] OP_PROFILE_WRITE = 4'd1;
  localparam logic [3:0] OP_STATS_READ    = 4'd5;
  localparam logic [3:0] OP_STATUS        = 4'd8;
  localparam logic [3:0] OP_RESULT        = 4'd9;

  localparam logic [3:0] STATUS_OK      = 4'd0;
  localparam logic [3:0] STATUS_BUSY    = 4'd1;
  localparam logic [3:0] STATUS_UNKNOWN = 4'd2;

  // core side signals
  logic acknowledge_seen;
  logic ready_seen;

  ppe_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (command_acknowledge),
    .sync_out (acknowledge_seen)
  );

  ppe_sync u_ready_sync (
    .clk      (clk),
    .async_in (core_ready),
    .sync_out (ready_seen)
  );

  // header fields
  logic       header_reply;
  logic [2:0] header_hop;
  logic [3:0] header_op;
  logic       header_take;
  logic       header_command;
  logic       header_known;
  logic [3:0] header_status;

  assign header_reply   = ring_in_data[31];
  assign header_hop     = ring_in_data[30:28];
  assign header_op      = ring_in_data[27:24];
  assign header_take    = ~header_reply & (header_hop == 3'd0);
  assign header_command = (header_op >= OP_PROFILE_WRITE) & (header_op <= OP_STATS_READ);
  assign header_known   = (header_op <= OP_STATS_READ) | (header_op == OP_STATUS) | (header_op == OP_RESULT);

  // status and command registers
  logic        pending;
  logic        done;
  logic [3:0]  last_op;
  logic [63:0] result;
  logic        busy;

  // busy until the acknowledge of the last command has fallen, also one left over from before a ring reset
  assign busy = pending | acknowledge_seen;

  always_comb begin
    if (!header_known) begin
      header_status = STATUS_UNKNOWN;
    end else if (header_command && busy) begin
      header_status = STATUS_BUSY;
    end else begin
      header_status = STATUS_OK;
    end
  end

  // word position in the frame
  logic [1:0] word_position;
  logic       word_header;
  logic       word_upper;
  logic       word_lower;

  assign word_header = ring_in_valid & (word_position == 2'd0);
  assign word_upper  = ring_in_valid & (word_position == 2'd1);
  assign word_lower  = ring_in_valid & (word_position == 2'd2);

  // a short frame falls back to the header position and executes nothing
  always_ff @(posedge clk) begin
    if (reset) begin
      word_position <= 2'd0;
    end else if (!ring_in_valid || word_lower) begin
      word_position <= 2'd0;
    end else begin
      word_position <= word_position + 2'd1;
    end
  end

  // frame decisions taken on the header
  logic        frame_status;
  logic        frame_result;
  logic        frame_command;
  logic [3:0]  frame_op;
  logic [9:0]  frame_index;
  logic [31:0] frame_upper;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_status  <= 1'b0;
      frame_result  <= 1'b0;
      frame_command <= 1'b0;
    end else if (word_header) begin
      frame_status  <= header_take & (header_op == OP_STATUS);
      frame_result  <= header_take & (header_op == OP_RESULT);
      frame_command <= header_take & header_command & ~busy;
    end
  end

  always_ff @(posedge clk) begin
    if (word_header) begin
      frame_op    <= header_op;
      frame_index <= ring_in_data[9:0];
    end
    if (word_upper) begin
      frame_upper <= ring_in_data;
    end
  end

  // outgoing word
  logic [31:0] status_word;
  logic [31:0] outgoing;

  assign status_word = {24'd0, last_op, 1'b0, ready_seen, done, busy};

  always_comb begin
    outgoing = ring_in_data;
    if (word_header) begin
      if (header_take) begin
        outgoing[31]    = 1'b1;
        outgoing[23:20] = header_status;
      end else if (!header_reply) begin
        outgoing[30:28] = header_hop - 3'd1;
      end
    end else if (word_upper) begin
      if (frame_status) begin
        outgoing = 32'd0;
      end else if (frame_result) begin
        outgoing = result[63:32];
      end
    end else if (word_lower) begin
      if (frame_status) begin
        outgoing = status_word;
      end else if (frame_result) begin
        outgoing = result[31:0];
      end
    end
  end

  // ring output, one cycle per node
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  // idle words go out as zero
  always_ff @(posedge clk) begin
    if (ring_in_valid) begin
      ring_out_data <= outgoing;
    end else begin
      ring_out_data <= 32'd0;
    end
  end

  // command accepted on its last word
  logic command_accept;

  assign command_accept = word_lower & frame_command;

  always_ff @(posedge clk) begin
    if (command_accept) begin
      command_op    <= frame_op;
      command_index <= frame_index;
      command_data  <= {frame_upper, ring_in_data};
    end
  end

  // four-phase handshake
  logic acknowledge_taken;

  assign acknowledge_taken = command_request & acknowledge_seen;

  // request rises one cycle after the fields load, and only while the acknowledge is low
  always_ff @(posedge clk) begin
    if (reset) begin
      command_request <= 1'b0;
    end else if (acknowledge_taken) begin
      command_request <= 1'b0;
    end else if (pending && !acknowledge_seen) begin
      command_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (acknowledge_taken) begin
      result <= command_result;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      done    <= 1'b0;
      last_op <= OP_NOP;
    end else if (command_accept) begin
      pending <= 1'b1;
      done    <= 1'b0;
      last_op <= frame_op;
    end else if (acknowledge_taken) begin
      pending <= 1'b0;
      done    <= 1'b1;
    end
  end

endmodule
