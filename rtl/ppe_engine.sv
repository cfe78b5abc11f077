module ppe_engine
  import ppe_pkg::*;
#(
  parameter int ENGINES   = 8,
  parameter int ENGINE_ID = 0
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    test_enable,

  // dispatch from the ingress
  input  logic                                    dispatch_valid,
  input  logic [3:0]                              dispatch_engine,
  input  logic                                    dispatch_metered,
  input  logic [INDEX_W-1:0]                      dispatch_index,
  input  logic [LENGTH_W-1:0]                     dispatch_length,
  input  logic [TIME_W-1:0]                       dispatch_time,
  input  profile_t                                dispatch_profile,
  input  logic [PROFILE_W-1:0]                    dispatch_profile_number,
  input  logic [POLICER_ENTRIES-1:0]              dispatch_history_valid,
  input  logic [POLICER_ENTRIES-1:0][INDEX_W-1:0] dispatch_history_index,
  input  logic [POLICER_ENTRIES-1:0][TIME_W-1:0]  dispatch_history_time,

  // bank reads
  input  logic [ENTRY_W-1:0]                      counter_read_data,
  input  logic [ENTRY_W-1:0]                      policer_read_data,

  // token ring
  input  counter_token_t                          counter_token_in,
  output counter_token_t                          counter_token_out,
  input  policer_token_t                          policer_token_in,
  output policer_token_t                          policer_token_out,

  // table writes
  output logic                                    counter_write_valid,
  output logic [INDEX_W-1:0]                      counter_write_index,
  output logic [ENTRY_W-1:0]                      counter_write_data,
  output logic                                    policer_write_valid,
  output logic [INDEX_W-1:0]                      policer_write_index,
  output logic [ENTRY_W-1:0]                      policer_write_data,

  // results to the egress
  output logic [PACKETS_W-1:0]                    result_packets,
  output logic [BYTES_W-1:0]                      result_bytes,
  output logic [COLOR_W-1:0]                      result_color,

  // counter clear
  input  logic                                    clear_request,
  input  logic [INDEX_W-1:0]                      clear_index,
  output logic                                    clear_taken,
  output logic                                    clear_done
);

  localparam int SUM_W     = LEVEL_W + 3;
  localparam int LEVEL_LSB = 0;
  localparam int TIME_LSB  = LEVEL_W;
  localparam int FROM_BANK = POLICER_ENTRIES;

  // dispatch
  logic dispatch_load;

  assign dispatch_load = dispatch_valid && (dispatch_engine == 4'(ENGINE_ID));

  // stage[k] is high in cycle k of this engine's context
  logic [11:3] stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= '0;
    end else begin
      stage <= {stage[10:3], dispatch_load};
    end
  end

  // policer forwarding from the dispatch history
  logic [POLICER_ENTRIES-1:0] history_match;
  logic [POLICER_ENTRIES:0]   forward_select_next;
  logic [TIME_W-1:0]          forward_time_next;

  for (genvar k = 0; k < POLICER_ENTRIES; k++) begin : g_history
    assign history_match[k] = dispatch_history_valid[k] && (dispatch_history_index[k] == dispatch_index);
  end

  always_comb begin
    forward_select_next = '0;
    forward_select_next[FROM_BANK] = 1'b1;
    for (int k = POLICER_ENTRIES - 1; k >= 0; k--) begin
      if (history_match[k]) begin
        forward_select_next = '0;
        forward_select_next[k] = 1'b1;
      end
    end
  end

  always_comb begin
    forward_time_next = '0;
    for (int k = 0; k < POLICER_ENTRIES; k++) begin
      forward_time_next = forward_time_next | (dispatch_history_time[k] & {TIME_W{forward_select_next[k]}});
    end
  end

  // context registers
  logic                     context_metered;
  logic                     context_policed;
  logic [POLICER_ENTRIES:0] forward_select;
  logic [INDEX_W-1:0]       context_index;
  logic [LENGTH_W-1:0]      context_length;
  logic [TIME_W-1:0]        context_time;
  logic [RATE_W-1:0]        context_rate;
  logic [BURST_W-1:0]       context_committed;
  logic [BURST_W-1:0]       context_excess;
  logic [PROFILE_W-1:0]     context_profile_number;
  logic [TIME_W-1:0]        forward_time;
  logic                     dispatch_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      context_metered <= 1'b0;
      context_policed <= 1'b0;
      forward_select <= '0;
    end else if (dispatch_load) begin
      context_metered <= dispatch_metered;
      context_policed <= dispatch_metered && dispatch_profile.meter;
      forward_select <= forward_select_next;
    end
  end

  ppe_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch_load),
    .test_enable (test_enable),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    context_index <= dispatch_index;
    context_length <= dispatch_length;
    context_time <= dispatch_time;
    context_rate <= dispatch_profile.rate;
    context_committed <= dispatch_profile.committed;
    context_excess <= dispatch_profile.excess;
    context_profile_number <= dispatch_profile_number;
    forward_time <= forward_time_next;
  end

  // policer thresholds
  // keep these differences in bytes, because their fraction bits are always zero
  localparam int MARGIN_W = BURST_W + 1;

  logic [SUM_W-1:0]    committed_wide;
  logic [SUM_W-1:0]    length_wide;
  logic [MARGIN_W-1:0] committed_less_length_next;
  logic [MARGIN_W-1:0] excess_less_length_next;
  logic [MARGIN_W:0]   burst_less_length_next;
  logic [MARGIN_W-1:0] committed_less_length;
  logic [MARGIN_W-1:0] excess_less_length;
  logic                green_full;
  logic                yellow_full;
  logic                prepare_clk;

  assign green_full = ~committed_less_length[MARGIN_W-1];

  assign committed_wide = SUM_W'({context_committed, {LEVEL_FRACTION{1'b0}}});
  assign length_wide = SUM_W'({context_length, {LEVEL_FRACTION{1'b0}}});
  assign committed_less_length_next = MARGIN_W'(context_committed) - MARGIN_W'(context_length);
  assign excess_less_length_next = MARGIN_W'(context_excess) - MARGIN_W'(context_length);

  // The sign of committed plus excess less length is taken in cycle 4 from the cycle 3 difference. The
  // context registers hold until the next dispatch, and yellow_full is read in cycle 10 only.
  assign burst_less_length_next = {committed_less_length[MARGIN_W-1], committed_less_length} + (MARGIN_W+1)'(context_excess);

  ppe_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (test_enable),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    committed_less_length <= committed_less_length_next;
    excess_less_length <= excess_less_length_next;
  end

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      yellow_full <= ~burst_less_length_next[MARGIN_W];
    end
  end

  // bank data
  logic [ENTRY_W-1:0] counter_data;
  logic [LEVEL_W-1:0] policer_data_level;
  logic               read_clk;

  ppe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage[7]),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    counter_data <= counter_read_data;
    policer_data_level <= policer_read_data[LEVEL_LSB +: LEVEL_W];
  end

  // refill, early for a forwarded entry, else in cycles 8 and 9
  logic               forward_hit;
  logic [LEVEL_W:0]   refill;

  assign forward_hit = ~forward_select[FROM_BANK];

  ppe_refill u_refill (
    .clk          (clk),
    .test_enable  (test_enable),
    .rate         (context_rate),
    .prepare      (stage[3]),
    .elapsed_load (context_policed && (forward_hit ? stage[3] : stage[7])),
    .time_now     (context_time),
    .time_then    (forward_hit ? forward_time : policer_read_data[TIME_LSB +: TIME_W]),
    .product_load (context_policed && (forward_hit ? stage[4] : stage[8])),
    .refill_load  (context_policed && (forward_hit ? stage[5] : stage[9])),
    .refill       (refill)
  );

  // counter token held
  logic                                    counter_arrival;
  logic                                    counter_update;
  logic                                    counter_holding;
  logic [COUNTER_ENTRIES-1:0]              counter_valid;
  logic [COUNTER_ENTRIES-1:0][INDEX_W-1:0] counter_entry_index;
  logic [COUNTER_ENTRIES-1:0][ENTRY_W-1:0] counter_entry_value;
  clear_entry_t                            counter_clear;
  logic                                    counter_token_clk;

  assign counter_arrival = counter_token_in.present;
  assign counter_update = stage[8];

  ppe_clock_gate u_counter_token_gate (
    .clk         (clk),
    .enable      (counter_arrival),
    .test_enable (test_enable),
    .gated_clk   (counter_token_clk)
  );

  always_ff @(posedge counter_token_clk) begin
    for (int k = 0; k < COUNTER_ENTRIES; k++) begin
      counter_entry_index[k] <= counter_token_in.entry[k].index;
      counter_entry_value[k] <= counter_token_in.entry[k].value;
    end
  end

  // clear take
  logic [COUNTER_ENTRIES-1:0] clear_hits;
  logic [1:0]                 hold_count;
  logic                       counter_idle;
  logic                       clear_expired;
  logic                       take_waiting;
  logic                       take_update;
  logic                       clear_pending;
  logic [INDEX_W-1:0]         clear_write_index;
  clear_entry_t               clear_new;

  // a clear entry is seen by one more holder than a write entry, because its zero lands a cycle later
  localparam logic [2:0] CLEAR_LAST_AGE = 3'(COUNTER_ENTRIES);

  for (genvar k = 0; k < COUNTER_ENTRIES; k++) begin : g_clear_hit
    assign clear_hits[k] = counter_entry_index[k] == clear_index;
  end

  assign clear_new = '{valid: 1'b1, index: clear_index, age: '0};

  // a holder with no context in flight may drop the old clear entry once its zero has surely landed
  assign counter_idle = ~|stage[8:3];
  assign clear_expired = counter_holding && counter_idle && (hold_count == 2'd3);

  assign take_waiting = clear_request && counter_holding && !counter_update && (!counter_clear.valid || clear_expired);
  assign take_update = clear_request && counter_update && (!counter_clear.valid || (counter_clear.age == CLEAR_LAST_AGE));

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_holding <= (ENGINE_ID == 0);
      counter_valid <= '0;
      counter_clear <= '0;
    end else if (counter_arrival) begin
      counter_holding <= 1'b1;
      for (int k = 0; k < COUNTER_ENTRIES; k++) begin
        counter_valid[k] <= counter_token_in.entry[k].valid;
      end
      counter_clear <= counter_token_in.clear;
    end else if (counter_update) begin
      counter_holding <= 1'b0;
    end else if (take_waiting) begin
      counter_valid <= counter_valid & ~clear_hits;
      counter_clear <= clear_new;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
    end else if (counter_arrival || take_waiting) begin
      hold_count <= '0;
    end else if (counter_holding && (hold_count != 2'd3)) begin
      hold_count <= hold_count + 2'd1;
    end
  end

  // counter forwarding select
  // compare on the way into the registers, so that cycle 8 starts from a one-hot select
  logic [INDEX_W-1:0]                      own_index_next;
  logic [COUNTER_ENTRIES-1:0]              next_valid;
  logic [COUNTER_ENTRIES-1:0][INDEX_W-1:0] next_index;
  logic                                    next_clear_valid;
  logic [INDEX_W-1:0]                      next_clear_index;
  logic [COUNTER_ENTRIES-1:0]              counter_match_next;
  logic                                    clear_match_next;
  logic [COUNTER_ENTRIES:0]                counter_select_next;
  logic [COUNTER_ENTRIES:0]                counter_select;

  assign own_index_next = dispatch_load ? dispatch_index : context_index;

  always_comb begin
    for (int k = 0; k < COUNTER_ENTRIES; k++) begin
      next_valid[k] = counter_arrival ? counter_token_in.entry[k].valid : counter_valid[k] && !(take_waiting && clear_hits[k]);
      next_index[k] = counter_arrival ? counter_token_in.entry[k].index : counter_entry_index[k];
      counter_match_next[k] = next_valid[k] && (next_index[k] == own_index_next);
    end
    next_clear_valid = counter_arrival ? counter_token_in.clear.valid : (take_waiting || counter_clear.valid);
    next_clear_index = counter_arrival ? counter_token_in.clear.index : (take_waiting ? clear_index : counter_clear.index);
    clear_match_next = next_clear_valid && (next_clear_index == own_index_next);
  end

  // newest matching entry first, then the bank, and no select at all for a cleared entry
  always_comb begin
    counter_select_next = '0;
    counter_select_next[COUNTER_ENTRIES] = !clear_match_next;
    for (int k = COUNTER_ENTRIES - 1; k >= 0; k--) begin
      if (counter_match_next[k]) begin
        counter_select_next = '0;
        counter_select_next[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_select <= '0;
    end else begin
      counter_select <= counter_select_next;
    end
  end

  // counter update, cycle 8
  logic [ENTRY_W-1:0]   counter_old;
  logic [PACKETS_W-1:0] packets_new;
  logic [BYTES_W-1:0]   bytes_new;
  logic                 counter_result_clk;

  always_comb begin
    counter_old = counter_data & {ENTRY_W{counter_select[COUNTER_ENTRIES]}};
    for (int k = 0; k < COUNTER_ENTRIES; k++) begin
      counter_old = counter_old | (counter_entry_value[k] & {ENTRY_W{counter_select[k]}});
    end
  end

  assign packets_new = counter_old[PACKETS_W-1:0] + PACKETS_W'(1);
  assign bytes_new = counter_old[ENTRY_W-1:PACKETS_W] + BYTES_W'(context_length);

  ppe_clock_gate u_counter_result_gate (
    .clk         (clk),
    .enable      (counter_update),
    .test_enable (test_enable),
    .gated_clk   (counter_result_clk)
  );

  always_ff @(posedge counter_result_clk) begin
    result_packets <= context_metered ? packets_new : '0;
    result_bytes <= context_metered ? bytes_new : '0;
  end

  // counter token passed on
  logic [COUNTER_ENTRIES-1:0] counter_out_valid;
  clear_entry_t               counter_out_clear;
  clear_entry_t               counter_aged_clear;

  assign counter_aged_clear = '{
    valid: counter_clear.valid && (counter_clear.age != CLEAR_LAST_AGE),
    index: counter_clear.index,
    age:   counter_clear.age + 3'd1
  };

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_out_valid <= '0;
      counter_out_clear <= '0;
    end else begin
      if (counter_update) begin
        counter_out_valid[0] <= context_metered && !(take_update && (context_index == clear_index));
        for (int k = 1; k < COUNTER_ENTRIES; k++) begin
          counter_out_valid[k] <= counter_valid[k-1] && !(take_update && clear_hits[k-1]);
        end
        counter_out_clear <= take_update ? clear_new : counter_aged_clear;
      end
    end
  end

  // take the entry data from registers that hold still until this engine's next context, to avoid a second copy
  always_comb begin
    counter_token_out.present = stage[9];
    counter_token_out.entry[0] = '{
      valid: counter_out_valid[0],
      index: context_index,
      value: {result_bytes, result_packets}
    };
    for (int k = 1; k < COUNTER_ENTRIES; k++) begin
      counter_token_out.entry[k] = '{
        valid: counter_out_valid[k],
        index: counter_entry_index[k-1],
        value: counter_entry_value[k-1]
      };
    end
    counter_token_out.clear = counter_out_clear;
  end

  // counter write register
  logic counter_write_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_write_valid <= 1'b0;
      counter_write_clear <= 1'b0;
      clear_pending <= 1'b0;
      clear_taken <= 1'b0;
    end else begin
      counter_write_valid <= take_waiting || clear_pending || (counter_update && context_metered);
      counter_write_clear <= take_waiting || clear_pending;
      clear_pending <= take_update;
      clear_taken <= take_waiting || take_update;
    end
  end

  always_ff @(posedge clk) begin
    if (take_waiting || take_update) begin
      clear_write_index <= clear_index;
    end
  end

  assign counter_write_index = counter_write_clear ? clear_write_index : context_index;
  assign counter_write_data = counter_write_clear ? '0 : {result_bytes, result_packets};
  assign clear_done = counter_write_valid && counter_write_clear;

  // policer token held
  // keep only the level of the oldest entry, because it is never passed on
  localparam int OLDEST = POLICER_ENTRIES - 1;

  logic                                    policer_arrival;
  logic                                    policer_update;
  logic                                    policer_holding;
  logic [OLDEST-1:0]                       policer_valid;
  logic [OLDEST-1:0][INDEX_W-1:0]          policer_entry_index;
  logic [OLDEST-1:0][ENTRY_W-1:0]          policer_entry_value;
  logic [LEVEL_W-1:0]                      policer_oldest_level;
  logic                                    policer_token_clk;

  assign policer_arrival = policer_token_in.present;
  assign policer_update = stage[10];

  ppe_clock_gate u_policer_token_gate (
    .clk         (clk),
    .enable      (policer_arrival),
    .test_enable (test_enable),
    .gated_clk   (policer_token_clk)
  );

  always_ff @(posedge policer_token_clk) begin
    for (int k = 0; k < OLDEST; k++) begin
      policer_entry_index[k] <= policer_token_in.entry[k].index;
      policer_entry_value[k] <= policer_token_in.entry[k].value;
    end
    policer_oldest_level <= policer_token_in.entry[OLDEST].value[LEVEL_LSB +: LEVEL_W];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      policer_holding <= (ENGINE_ID == 0);
      policer_valid <= '0;
    end else if (policer_arrival) begin
      policer_holding <= 1'b1;
      for (int k = 0; k < OLDEST; k++) begin
        policer_valid[k] <= policer_token_in.entry[k].valid;
      end
    end else if (policer_update) begin
      policer_holding <= 1'b0;
    end
  end

  // policer update, cycle 10
  logic [LEVEL_W-1:0] level_old;
  logic [SUM_W-1:0]   level_wide;
  logic [SUM_W-1:0]   refill_wide;
  logic [SUM_W-1:0]   excess_less_length_wide;
  logic [LEVEL_W-1:0] level_refill;
  logic [SUM_W-1:0]   level_charged;
  logic [SUM_W-1:0]   level_over;
  logic [SUM_W-1:0]   level_excess;
  logic               clamp;
  logic               green;
  logic               yellow;
  logic [LEVEL_W-1:0] level_new;
  logic [COLOR_W-1:0] color_new;

  always_comb begin
    level_old = policer_data_level & {LEVEL_W{forward_select[FROM_BANK]}};
    level_old = level_old | (policer_oldest_level & {LEVEL_W{forward_select[OLDEST]}});
    for (int k = 0; k < OLDEST; k++) begin
      level_old = level_old | (policer_entry_value[k][LEVEL_LSB +: LEVEL_W] & {LEVEL_W{forward_select[k]}});
    end
  end

  assign level_wide = {{(SUM_W-LEVEL_W){level_old[LEVEL_W-1]}}, level_old};
  assign refill_wide = SUM_W'(refill);
  assign excess_less_length_wide = {{(SUM_W-MARGIN_W-LEVEL_FRACTION){excess_less_length[MARGIN_W-1]}}, excess_less_length, {LEVEL_FRACTION{1'b0}}};

  // the four sums are formed side by side, then one select picks level and color
  assign level_refill = level_old + refill[LEVEL_W-1:0];
  assign level_charged = level_wide + refill_wide - length_wide;
  assign level_over = level_wide + refill_wide - committed_wide;
  assign level_excess = level_wide + refill_wide + excess_less_length_wide;

  assign clamp = ~level_over[SUM_W-1];
  assign green = clamp ? green_full : ~level_charged[SUM_W-1];
  assign yellow = clamp ? yellow_full : ~level_excess[SUM_W-1];

  always_comb begin
    if (clamp) begin
      level_new = (green || yellow) ? {committed_less_length, {LEVEL_FRACTION{1'b0}}} : committed_wide[LEVEL_W-1:0];
    end else begin
      level_new = (green || yellow) ? level_charged[LEVEL_W-1:0] : level_refill;
    end
  end

  always_comb begin
    if (!context_policed) begin
      color_new = COLOR_NONE;
    end else if (green) begin
      color_new = COLOR_GREEN;
    end else if (yellow) begin
      color_new = COLOR_YELLOW;
    end else begin
      color_new = COLOR_RED;
    end
  end

  logic [LEVEL_W-1:0] policer_level;
  logic               policer_result_clk;

  ppe_clock_gate u_policer_result_gate (
    .clk         (clk),
    .enable      (policer_update),
    .test_enable (test_enable),
    .gated_clk   (policer_result_clk)
  );

  always_ff @(posedge policer_result_clk) begin
    policer_level <= level_new;
    result_color <= color_new;
  end

  // policer token passed on
  logic [POLICER_ENTRIES-1:0] policer_out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      policer_out_valid <= '0;
      policer_write_valid <= 1'b0;
    end else begin
      policer_write_valid <= policer_update && context_policed;
      if (policer_update) begin
        policer_out_valid <= {policer_valid, context_policed};
      end
    end
  end

  assign policer_write_index = context_index;
  assign policer_write_data = {context_profile_number, context_time, policer_level};

  always_comb begin
    policer_token_out.present = stage[11];
    policer_token_out.entry[0] = '{
      valid: policer_out_valid[0],
      index: context_index,
      value: policer_write_data
    };
    for (int k = 1; k < POLICER_ENTRIES; k++) begin
      policer_token_out.entry[k] = '{
        valid: policer_out_valid[k],
        index: policer_entry_index[k-1],
        value: policer_entry_value[k-1]
      };
    end
  end

  // invariants
  a_ring_size: assert property (@(posedge clk) disable iff (reset)
    dispatch_load |-> (ENGINE_ID < ENGINES) && (2 * ENGINES > 10));

  a_dispatch_free: assert property (@(posedge clk) disable iff (reset)
    dispatch_load |-> !(|stage[10:3]));

  a_counter_token_ready: assert property (@(posedge clk) disable iff (reset)
    counter_update |-> counter_holding);

  a_policer_token_ready: assert property (@(posedge clk) disable iff (reset)
    policer_update |-> policer_holding);

  a_counter_token_single: assert property (@(posedge clk) disable iff (reset)
    counter_arrival |-> !counter_holding && !stage[9]);

  a_policer_token_single: assert property (@(posedge clk) disable iff (reset)
    policer_arrival |-> !policer_holding && !stage[11]);

  a_write_single_source: assert property (@(posedge clk) disable iff (reset)
    take_waiting |-> !clear_pending);

  for (genvar k = 0; k < OLDEST; k++) begin : g_forward_check
    logic entry_match;

    assign entry_match = policer_valid[k] && (policer_entry_index[k] == context_index);

    a_forward_selected_matches: assert property (@(posedge clk) disable iff (reset)
      policer_update && context_policed && forward_select[k] |-> entry_match);

    a_forward_newest: assert property (@(posedge clk) disable iff (reset)
      policer_update && context_policed && entry_match |-> |forward_select[k:0]);
  end

endmodule
