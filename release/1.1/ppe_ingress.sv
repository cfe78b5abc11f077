module ppe_ingress
  import ppe_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic                        clk,
  input  logic                        reset,

  // parser side
  input  logic                        in_valid,
  input  logic                        in_start,
  input  logic [255:0]                in_data,
  input  logic [TIME_W-1:0]           ts_value,

  // tables and control
  input  logic                        init_done,
  input  profile_t [PROFILES-1:0]     profile_table,
  output logic                        lookup_valid,
  output logic [INDEX_W-1:0]          lookup_index,

  // dispatch to the engines and the delay line
  output logic                        dispatch_valid,
  output logic [3:0]                  dispatch_engine,
  output logic                        dispatch_metered,
  output logic [INDEX_W-1:0]          dispatch_index,
  output logic [LENGTH_W-1:0]         dispatch_length,
  output logic [TIME_W-1:0]           dispatch_time,
  output profile_t                    dispatch_profile,
  output logic [PROFILE_W-1:0]        dispatch_profile_number,
  output logic [3:0]                  dispatch_history_valid,
  output logic [3:0][INDEX_W-1:0]     dispatch_history_index,
  output logic [3:0][TIME_W-1:0]      dispatch_history_time,
  output logic [255:0]                beat_data,

  // status counter pulses
  output logic                        count_accepted,
  output logic                        count_malformed,
  output logic                        count_unmetered
);

  // the crc is linear with a zero start, so every index bit is the parity of a fixed set of key bits
  function automatic logic [INDEX_W-1:0][KEY_W-1:0] crc_masks();
    logic [INDEX_W-1:0][KEY_W-1:0] masks;
    logic [INDEX_W-1:0]            crc;
    logic                          feedback;
    masks = '0;
    for (int key_bit = 0; key_bit < KEY_W; key_bit++) begin
      crc = '0;
      for (int step = KEY_W - 1; step >= 0; step--) begin
        feedback = crc[INDEX_W-1] ^ (step == key_bit);
        crc = {crc[INDEX_W-2:0], 1'b0} ^ (feedback ? CRC10_POLY : '0);
      end
      for (int crc_bit = 0; crc_bit < INDEX_W; crc_bit++) begin
        masks[crc_bit][key_bit] = crc[crc_bit];
      end
    end
    return masks;
  endfunction

  localparam logic [INDEX_W-1:0][KEY_W-1:0] CRC_MASK = crc_masks();

  // input register at the west pins
  logic         in_valid_q;
  logic         in_start_q;
  logic [255:0] in_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_start_q <= in_start;
    in_data_q  <= in_data;
  end

  assign beat_data = in_data_q;

  // timestamp under the north pins, then one stage toward the ingress
  logic [TIME_W-1:0] time_north;
  logic [TIME_W-1:0] time_near;

  always_ff @(posedge clk) begin
    time_north <= ts_value;
    time_near  <= time_north;
  end

  // hash and lookup
  logic first_beat;
  logic [INDEX_W-1:0] hash;

  assign first_beat = in_valid_q & in_start_q;

  always_comb begin
    for (int crc_bit = 0; crc_bit < INDEX_W; crc_bit++) begin
      hash[crc_bit] = ^(in_data_q[KEY_LSB +: KEY_W] & CRC_MASK[crc_bit]);
    end
  end

  assign lookup_valid = first_beat;
  assign lookup_index = hash;

  // first beat fields for dispatch
  logic                 first_pending;
  logic [INDEX_W-1:0]   first_index;
  logic [LENGTH_W-1:0]  first_length;
  logic [PROFILE_W-1:0] first_profile_number;
  profile_t             first_profile;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= 1'b0;
    end else begin
      first_pending <= first_beat;
    end
  end

  always_ff @(posedge clk) begin
    first_index          <= hash;
    first_length         <= in_data_q[LENGTH_LSB +: LENGTH_W];
    first_profile_number <= in_data_q[PROFILE_LSB +: PROFILE_W];
    first_profile        <= profile_table[in_data_q[PROFILE_LSB +: PROFILE_W]];
  end

  // beat pairing
  logic second_beat;
  logic accepted;
  logic malformed;

  assign second_beat = in_valid_q & ~in_start_q;
  assign accepted    = first_pending & second_beat;
  assign malformed   = first_pending ? ~second_beat : second_beat;

  // engine select, restarts at engine 0 after reset
  logic [3:0] engine_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_next <= '0;
    end else if (accepted) begin
      if (engine_next == 4'(ENGINES - 1)) begin
        engine_next <= '0;
      end else begin
        engine_next <= engine_next + 4'd1;
      end
    end
  end

  // previous four contexts, element 0 newest
  logic [3:0]               history_valid;
  logic [3:0][INDEX_W-1:0]  history_index;
  logic [3:0][TIME_W-1:0]   history_time;

  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= '0;
    end else if (accepted) begin
      history_valid <= {history_valid[2:0], init_done & first_profile.meter};
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      history_index <= {history_index[2:0], first_index};
      history_time  <= {history_time[2:0], time_near};
    end
  end

  // dispatch, valid in cycle 2, metered once the tables are initialized
  assign dispatch_valid          = accepted;
  assign dispatch_engine         = engine_next;
  assign dispatch_metered        = init_done;
  assign dispatch_index          = first_index;
  assign dispatch_length         = first_length;
  assign dispatch_time           = time_near;
  assign dispatch_profile        = first_profile;
  assign dispatch_profile_number = first_profile_number;
  assign dispatch_history_valid  = history_valid;
  assign dispatch_history_index  = history_index;
  assign dispatch_history_time   = history_time;

  // status pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      count_accepted  <= 1'b0;
      count_malformed <= 1'b0;
      count_unmetered <= 1'b0;
    end else begin
      count_accepted  <= accepted;
      count_malformed <= malformed;
      count_unmetered <= accepted & ~init_done;
    end
  end

endmodule
