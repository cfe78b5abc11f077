module ppe_control
  import ppe_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  // handshake with the ring node, fields held stable while the request is high
  input  logic                    command_request,
  input  logic [3:0]              command_op,
  input  logic [INDEX_W-1:0]      command_index,
  input  logic [63:0]             command_data,
  output logic                    command_acknowledge,
  output logic [63:0]             command_result,

  // tables
  input  logic                    init_done,
  output logic                    core_ready,
  output logic                    snapshot_request,
  output logic [INDEX_W-1:0]      snapshot_index,
  input  logic                    snapshot_valid,
  input  logic [ENTRY_W-1:0]      snapshot_data,

  // engines
  output logic                    clear_request,
  output logic [INDEX_W-1:0]      clear_index,
  input  logic                    clear_taken,
  input  logic                    clear_done,

  // ingress
  output profile_t [PROFILES-1:0] profile_table,
  input  logic                    count_accepted,
  input  logic                    count_malformed,
  input  logic                    count_unmetered
);

  localparam logic [3:0] OP_PROFILE_WRITE = 4'd1;
  localparam logic [3:0] OP_PROFILE_READ  = 4'd2;
  localparam logic [3:0] OP_COUNTER_READ  = 4'd3;
  localparam logic [3:0] OP_COUNTER_CLEAR = 4'd4;
  localparam logic [3:0] OP_STATS_READ    = 4'd5;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    SNAPSHOT,
    CLEAR,
    CLEAR_WAIT,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  // request from the ring clock
  logic request_seen;

  ppe_sync u_request_sync (
    .clk      (clk),
    .async_in (command_request),
    .sync_out (request_seen)
  );

  // table initialization finished
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done;
    end
  end

  // command sequencing
  state_t             state;
  logic               start;
  logic               dropped;
  logic [3:0]         op;
  logic [INDEX_W-1:0] index;
  logic [1:0]         done_delay;

  assign start = (state == IDLE) & request_seen & core_ready;

  // command fields cross as data held by the ring node, so they are sampled once, at the start
  profile_t written_profile;

  always_ff @(posedge clk) begin
    if (start) begin
      op                        <= command_op;
      index                     <= command_index;
      written_profile.meter     <= command_data[63];
      written_profile.rate      <= command_data[15:0];
      written_profile.committed <= command_data[34:16];
      written_profile.excess    <= command_data[53:35];
    end
  end

  // the zero is in the bank two cycles after clear_done
  always_ff @(posedge clk) begin
    if (reset) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[0], clear_done};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state               <= IDLE;
      dropped             <= 1'b0;
      command_acknowledge <= 1'b0;
      snapshot_request    <= 1'b0;
      clear_request       <= 1'b0;
    end else begin
      snapshot_request <= 1'b0;
      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          case (op)
            OP_COUNTER_READ: begin
              snapshot_request <= 1'b1;
              state            <= SNAPSHOT;
            end
            OP_COUNTER_CLEAR: begin
              clear_request <= 1'b1;
              state         <= CLEAR;
            end
            default: begin
              state <= FINISH;
            end
          endcase
        end
        SNAPSHOT: begin
          if (snapshot_valid) begin
            state <= FINISH;
          end
        end
        CLEAR: begin
          if (clear_taken) begin
            clear_request <= 1'b0;
            state         <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (done_delay[1]) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (request_seen && !dropped) begin
            command_acknowledge <= 1'b1;
            state               <= ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_seen) begin
            command_acknowledge <= 1'b0;
            state               <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // a request that falls while the command runs gets no acknowledge
      if (state != IDLE && state != ACKNOWLEDGE && !request_seen) begin
        dropped <= 1'b1;
      end
    end
  end

  assign snapshot_index = index;
  assign clear_index    = index;

  // profile table, one clock gate per entry
  logic profile_write;

  assign profile_write = (state == EXECUTE) & (op == OP_PROFILE_WRITE);

  for (genvar entry = 0; entry < PROFILES; entry++) begin : g_profile
    logic     profile_clk;
    logic     profile_load;
    profile_t profile;

    assign profile_load = reset | (profile_write & (index[3:0] == 4'(entry)));

    ppe_clock_gate u_profile_gate (
      .clk         (clk),
      .enable      (profile_load),
      .test_enable (test_enable),
      .gated_clk   (profile_clk)
    );

    always_ff @(posedge profile_clk) begin
      if (reset) begin
        profile <= '0;
      end else begin
        profile <= written_profile;
      end
    end

    assign profile_table[entry] = profile;
  end

  // status counters
  logic [31:0] accepted_count;
  logic [31:0] malformed_count;
  logic [31:0] unmetered_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_count <= '0;
    end else if (count_accepted) begin
      accepted_count <= accepted_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      malformed_count <= '0;
    end else if (count_malformed) begin
      malformed_count <= malformed_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unmetered_count <= '0;
    end else if (count_unmetered) begin
      unmetered_count <= unmetered_count + 32'd1;
    end
  end

  // read results in ring data layout
  profile_t    read_profile;
  logic [63:0] profile_word;
  logic [31:0] stats_word;

  assign read_profile = profile_table[index[3:0]];

  always_comb begin
    profile_word        = '0;
    profile_word[15:0]  = read_profile.rate;
    profile_word[34:16] = read_profile.committed;
    profile_word[53:35] = read_profile.excess;
    profile_word[63]    = read_profile.meter;
  end

  always_comb begin
    case (index)
      10'd0:   stats_word = accepted_count;
      10'd1:   stats_word = malformed_count;
      10'd2:   stats_word = unmetered_count;
      default: stats_word = '0;
    endcase
  end

  // result register, changed only while the acknowledge is low
  always_ff @(posedge clk) begin
    if (state == SNAPSHOT && snapshot_valid) begin
      command_result <= snapshot_data;
    end else if (state == FINISH && op == OP_PROFILE_READ) begin
      command_result <= profile_word;
    end else if (state == FINISH && op == OP_STATS_READ) begin
      command_result <= {32'd0, stats_word};
    end
  end

endmodule
