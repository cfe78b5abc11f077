module redondo_ppe #(
  parameter int ENGINES = 10
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // contexts from the parser
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [255:0] in_data,

  // contexts to the next stage
  output logic         out_valid,
  output logic         out_start,
  output logic [255:0] out_data,

  // time base
  input  logic [31:0]  ts_value,

  // register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import ppe_pkg::*;

  // resets
  logic core_reset;
  logic ring_reset;

  ppe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  ppe_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // ingress
  logic                    lookup_valid;
  logic [INDEX_W-1:0]      lookup_index;
  logic                    dispatch_valid;
  logic [3:0]              dispatch_engine;
  logic                    dispatch_metered;
  logic [INDEX_W-1:0]      dispatch_index;
  logic [LENGTH_W-1:0]     dispatch_length;
  logic [TIME_W-1:0]       dispatch_time;
  profile_t                dispatch_profile;
  logic [PROFILE_W-1:0]    dispatch_profile_number;
  logic [3:0]              dispatch_history_valid;
  logic [3:0][INDEX_W-1:0] dispatch_history_index;
  logic [3:0][TIME_W-1:0]  dispatch_history_time;
  logic                    beat_valid;
  logic [255:0]            beat_data;
  logic                    count_accepted;
  logic                    count_malformed;
  logic                    count_unmetered;
  logic                    init_done;
  profile_t [PROFILES-1:0] profile_table;

  ppe_ingress #(
    .ENGINES (ENGINES)
  ) u_ingress (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .in_valid                (in_valid),
    .in_start                (in_start),
    .in_data                 (in_data),
    .ts_value                (ts_value),
    .init_done               (init_done),
    .profile_table           (profile_table),
    .lookup_valid            (lookup_valid),
    .lookup_index            (lookup_index),
    .dispatch_valid          (dispatch_valid),
    .dispatch_engine         (dispatch_engine),
    .dispatch_metered        (dispatch_metered),
    .dispatch_index          (dispatch_index),
    .dispatch_length         (dispatch_length),
    .dispatch_time           (dispatch_time),
    .dispatch_profile        (dispatch_profile),
    .dispatch_profile_number (dispatch_profile_number),
    .dispatch_history_valid  (dispatch_history_valid),
    .dispatch_history_index  (dispatch_history_index),
    .dispatch_history_time   (dispatch_history_time),
    .beat_valid              (beat_valid),
    .beat_data               (beat_data),
    .count_accepted          (count_accepted),
    .count_malformed         (count_malformed),
    .count_unmetered         (count_unmetered)
  );

  // tables
  logic [ENTRY_W-1:0]              counter_read_data;
  logic [ENTRY_W-1:0]              policer_read_data;
  logic [ENGINES-1:0]              counter_write_valid;
  logic [ENGINES-1:0][INDEX_W-1:0] counter_write_index;
  logic [ENGINES-1:0][ENTRY_W-1:0] counter_write_data;
  logic [ENGINES-1:0]              policer_write_valid;
  logic [ENGINES-1:0][INDEX_W-1:0] policer_write_index;
  logic [ENGINES-1:0][ENTRY_W-1:0] policer_write_data;
  logic                            counter_init_done;
  logic                            policer_init_done;
  logic                            snapshot_request;
  logic [INDEX_W-1:0]              snapshot_index;
  logic                            snapshot_valid;
  logic [ENTRY_W-1:0]              snapshot_data;

  ppe_table #(
    .ENGINES (ENGINES),
    .POLICER (1'b0)
  ) u_counter_table (
    .clk              (core_clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .read_data        (counter_read_data),
    .write_valid      (counter_write_valid),
    .write_index      (counter_write_index),
    .write_data       (counter_write_data),
    .init_done        (counter_init_done),
    .snapshot_request (snapshot_request),
    .snapshot_index   (snapshot_index),
    .snapshot_valid   (snapshot_valid),
    .snapshot_data    (snapshot_data)
  );

  ppe_table #(
    .ENGINES (ENGINES),
    .POLICER (1'b1)
  ) u_policer_table (
    .clk              (core_clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .read_data        (policer_read_data),
    .write_valid      (policer_write_valid),
    .write_index      (policer_write_index),
    .write_data       (policer_write_data),
    .init_done        (policer_init_done),
    .snapshot_request (1'b0),
    .snapshot_index   ('0),
    .snapshot_valid   (),
    .snapshot_data    ()
  );

  assign init_done = counter_init_done & policer_init_done;

  // engines, each token passes from engine e to engine (e + 1) mod ENGINES
  counter_token_t [ENGINES-1:0]      counter_token;
  policer_token_t [ENGINES-1:0]      policer_token;
  logic [ENGINES-1:0][PACKETS_W-1:0] result_packets;
  logic [ENGINES-1:0][BYTES_W-1:0]   result_bytes;
  logic [ENGINES-1:0][COLOR_W-1:0]   result_color;
  logic                              clear_request;
  logic [INDEX_W-1:0]                clear_index;
  logic [ENGINES-1:0]                engine_clear_taken;
  logic [ENGINES-1:0]                engine_clear_done;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam int PREVIOUS = (e + ENGINES - 1) % ENGINES;

    ppe_engine #(
      .ENGINES   (ENGINES),
      .ENGINE_ID (e)
    ) u_engine (
      .clk                     (core_clk),
      .reset                   (core_reset),
      .test_enable             (scan_en),
      .dispatch_valid          (dispatch_valid),
      .dispatch_engine         (dispatch_engine),
      .dispatch_metered        (dispatch_metered),
      .dispatch_index          (dispatch_index),
      .dispatch_length         (dispatch_length),
      .dispatch_time           (dispatch_time),
      .dispatch_profile        (dispatch_profile),
      .dispatch_profile_number (dispatch_profile_number),
      .dispatch_history_valid  (dispatch_history_valid),
      .dispatch_history_index  (dispatch_history_index),
      .dispatch_history_time   (dispatch_history_time),
      .counter_read_data       (counter_read_data),
      .policer_read_data       (policer_read_data),
      .counter_token_in        (counter_token[PREVIOUS]),
      .counter_token_out       (counter_token[e]),
      .policer_token_in        (policer_token[PREVIOUS]),
      .policer_token_out       (policer_token[e]),
      .counter_write_valid     (counter_write_valid[e]),
      .counter_write_index     (counter_write_index[e]),
      .counter_write_data      (counter_write_data[e]),
      .policer_write_valid     (policer_write_valid[e]),
      .policer_write_index     (policer_write_index[e]),
      .policer_write_data      (policer_write_data[e]),
      .result_packets          (result_packets[e]),
      .result_bytes            (result_bytes[e]),
      .result_color            (result_color[e]),
      .clear_request           (clear_request),
      .clear_index             (clear_index),
      .clear_taken             (engine_clear_taken[e]),
      .clear_done              (engine_clear_done[e])
    );
  end

  // delay line and egress
  logic [255:0]       line_data;
  logic               line_first;
  logic               line_read;
  logic [ENGINES-1:0] line_owner;
  logic               line_metered;

  ppe_delay_line #(
    .ENGINES (ENGINES)
  ) u_delay_line (
    .clk             (core_clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .context_valid   (dispatch_valid),
    .context_metered (dispatch_metered),
    .context_engine  (dispatch_engine),
    .line_data       (line_data),
    .line_first      (line_first),
    .line_read       (line_read),
    .line_owner      (line_owner),
    .line_metered    (line_metered)
  );

  ppe_egress #(
    .ENGINES (ENGINES)
  ) u_egress (
    .clk            (core_clk),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .line_data      (line_data),
    .line_first     (line_first),
    .line_read      (line_read),
    .line_owner     (line_owner),
    .line_metered   (line_metered),
    .result_packets (result_packets),
    .result_bytes   (result_bytes),
    .result_color   (result_color),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_data       (out_data)
  );

  // control
  logic               command_request;
  logic [3:0]         command_op;
  logic [INDEX_W-1:0] command_index;
  logic [63:0]        command_data;
  logic               command_acknowledge;
  logic [63:0]        command_result;
  logic               core_ready;

  ppe_control u_control (
    .clk                 (core_clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .command_request     (command_request),
    .command_op          (command_op),
    .command_index       (command_index),
    .command_data        (command_data),
    .command_acknowledge (command_acknowledge),
    .command_result      (command_result),
    .init_done           (init_done),
    .core_ready          (core_ready),
    .snapshot_request    (snapshot_request),
    .snapshot_index      (snapshot_index),
    .snapshot_valid      (snapshot_valid),
    .snapshot_data       (snapshot_data),
    .clear_request       (clear_request),
    .clear_index         (clear_index),
    .clear_taken         (|engine_clear_taken),
    .clear_done          (|engine_clear_done),
    .profile_table       (profile_table),
    .count_accepted      (count_accepted),
    .count_malformed     (count_malformed),
    .count_unmetered     (count_unmetered)
  );

  ppe_ring_node u_ring_node (
    .clk                 (ring_clk),
    .reset               (ring_reset),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .command_request     (command_request),
    .command_op          (command_op),
    .command_index       (command_index),
    .command_data        (command_data),
    .command_acknowledge (command_acknowledge),
    .command_result      (command_result),
    .core_ready          (core_ready)
  );

endmodule
