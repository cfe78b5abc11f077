`timescale 1ps/1ps

module power_tb;

  localparam int RING_HALF_PS  = 5000;
  localparam int RING_START_PS = 3217;
  localparam int RESET_CYCLES  = 16;
  localparam int RING_RESET    = 3;
  localparam int INIT_CYCLES   = 132;
  localparam int LATENCY       = 12;
  localparam int FLOWS         = 512;
  localparam int PROFILES      = 4;
  localparam int POLLS         = 100;
  localparam int WATCHDOG_NS   = 200000;

  localparam logic [3:0] OP_PROFILE_WRITE = 4'd1;
  localparam logic [3:0] OP_STATUS        = 4'd8;

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         in_valid;
  logic         in_start;
  logic [255:0] in_data;
  logic         out_valid;
  logic         out_start;
  logic [255:0] out_data;
  logic [31:0]  ts_value;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [8:0]   scan_out;

  // scan held off
  redondo_ppe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_data       (out_data),
    .ts_value       (ts_value),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'b0),
    .scan_out       (scan_out)
  );

  // options
  real             period_ns;
  string           scenario;
  string           vcd_file;
  int              settle;
  int              window;
  longint unsigned seed;
  int              spacing;

  // Random numbers come from a xorshift generator of the bench's own, so that a seed gives the same
  // stream on every simulator.
  longint unsigned state;

  function automatic logic [63:0] next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic logic [255:0] random_beat();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // frame lengths: mostly 64 to 1518 bytes, an eighth runts, an eighth jumbo
  function automatic int frame_length();
    case (below(8))
      0: return below(64);
      1: return 1519 + below(8082);
      default: return 64 + below(1455);
    endcase
  endfunction

  function automatic void fail(string reason);
    $display("POWER BENCH FAIL: %s", reason);
    $fatal(1, "power_tb: %s", reason);
  endfunction

  // Keys of 512 flows drawn at random, which the hash spreads evenly over the banks of both tables.
  logic [127:0] flows [FLOWS];

  initial begin
    period_ns = 0.833;
    scenario = "full";
    vcd_file = "power.vcd";
    settle = 200;
    window = 2000;
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("seed=%d", seed));
    case (scenario)
      "idle": spacing = 0;
      "quarter": spacing = 8;
      "full": spacing = 2;
      default: fail($sformatf("unknown scenario '%s', expected idle, quarter or full", scenario));
    endcase
    if (window < 1 || settle < 2 * LATENCY) fail($sformatf("window %0d and settle %0d cycles are too short", window, settle));
    state = (2 * seed + 1) * 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < FLOWS; i++) flows[i] = {next_random(), next_random()};
  end

  initial begin
    #(longint'(WATCHDOG_NS) * 1000);
    fail($sformatf("watchdog, still running after %0d ns", WATCHDOG_NS));
  end

  // clocks
  int core_high_ps;
  int core_low_ps;

  initial begin
    core_clk = 1'b0;
    #1;
    core_high_ps = int'(period_ns * 1000.0) / 2;
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    $display("power_tb: scenario %s, core period %0d ps, seed %0d", scenario, core_low_ps + core_high_ps, seed);
    forever begin
      #(core_low_ps);
      core_clk = 1'b1;
      #(core_high_ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_START_PS);
    forever begin
      #(RING_HALF_PS);
      ring_clk = 1'b1;
      #(RING_HALF_PS);
      ring_clk = 1'b0;
    end
  end

  // Every input changes on a falling edge of its clock. Both resets are held with the clocks running.
  longint cycle;
  longint ring_cycle;
  bit     ready;

  initial begin
    cycle = 0;
    ring_cycle = 0;
    ready = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ts_value = '0;
  end

  always @(negedge core_clk) begin
    cycle++;
    ts_value = 32'(cycle);
    if (cycle == RESET_CYCLES) core_rst_n = 1'b1;
  end

  // register ring
  // A frame goes out on three consecutive ring cycles, each word comes back one cycle after it went in, and
  // one idle cycle follows. The status word of a STATUS reply is its third word, with busy in bit 0, done in
  // bit 1, core_ready in bit 2 and the last command in bits 7:4.
  typedef enum {WAIT_INIT, POLL_READY, WRITE, POLL_DONE, QUIET} ring_phase_t;

  ring_phase_t ring_phase;
  int          frame_step;
  logic [3:0]  frame_op;
  logic [9:0]  frame_index;
  logic [63:0] frame_data;
  logic [31:0] reply_header;
  logic [31:0] reply_last;
  int          replies;
  int          polls;
  int          profile;

  function automatic logic [63:0] profile_word(int number);
    logic [63:0] word;
    word = '0;
    case (number)
      0: word = {1'b1, 9'd0, 19'd6000, 19'd9000, 16'h4000};
      1: word = {1'b1, 9'd0, 19'd3000, 19'd3000, 16'h0800};
      2: word = {1'b1, 9'd0, 19'd10000, 19'd20000, 16'h9600};
      default: word = {1'b0, 9'd0, 19'd1000, 19'd1000, 16'h0100};
    endcase
    return word;
  endfunction

  function automatic void send(logic [3:0] op, logic [9:0] index, logic [63:0] data);
    frame_op = op;
    frame_index = index;
    frame_data = data;
    frame_step = 0;
    replies = 0;
  endfunction

  function automatic void next_frame();
    if (replies != 3) fail($sformatf("ring op %0d: %0d reply words, expected 3", frame_op, replies));
    if (reply_header[31] !== 1'b1 || reply_header[23:20] !== 4'd0)
      fail($sformatf("ring op %0d: reply header %h is not an answer with status 0", frame_op, reply_header));
    polls++;
    case (ring_phase)
      POLL_READY: begin
        if (reply_last[2]) begin
          $display("power_tb: core ready at cycle %0d", cycle);
          ring_phase = WRITE;
          profile = 0;
          send(OP_PROFILE_WRITE, 10'(profile), profile_word(profile));
        end else if (polls < POLLS) begin
          send(OP_STATUS, '0, '0);
        end else begin
          fail("core_ready never rose after the core reset");
        end
      end
      WRITE: begin
        ring_phase = POLL_DONE;
        polls = 0;
        send(OP_STATUS, '0, '0);
      end
      POLL_DONE: begin
        if (reply_last[1] && !reply_last[0] && reply_last[7:4] == OP_PROFILE_WRITE) begin
          profile++;
          if (profile == PROFILES) begin
            ring_phase = QUIET;
            ready = 1;
          end else begin
            ring_phase = WRITE;
            send(OP_PROFILE_WRITE, 10'(profile), profile_word(profile));
          end
        end else if (polls < POLLS) begin
          send(OP_STATUS, '0, '0);
        end else begin
          fail($sformatf("profile %0d write never completed", profile));
        end
      end
      default: fail("ring frame ended with no frame under way");
    endcase
  endfunction

  initial begin
    ring_phase = WAIT_INIT;
    frame_step = 4;
    polls = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle == RING_RESET) ring_rst_n = 1'b1;
    if (frame_step >= 1 && frame_step <= 3 && ring_out_valid) begin
      if (replies == 0) reply_header = ring_out_data;
      reply_last = ring_out_data;
      replies++;
    end

    // words of the frame under way, then its idle cycle
    case (frame_step)
      0: ring_in_data = {1'b0, 3'd0, frame_op, 4'd0, 10'd0, frame_index};
      1: ring_in_data = frame_data[63:32];
      2: ring_in_data = frame_data[31:0];
      default: ring_in_data = '0;
    endcase
    ring_in_valid = frame_step < 3;
    if (frame_step < 4) frame_step++;

    // the next frame starts on the next falling edge
    if (frame_step == 4) begin
      if (ring_phase == WAIT_INIT) begin
        if (cycle > RESET_CYCLES + INIT_CYCLES) begin
          ring_phase = POLL_READY;
          send(OP_STATUS, '0, '0);
        end
      end else if (ring_phase != QUIET) begin
        next_frame();
      end
    end
  end

  // context stream
  // The bus keeps its last beat while in_valid is low, as a parser does that has nothing to send.
  function automatic logic [255:0] first_beat();
    logic [255:0] data;
    data = random_beat();
    data[127:0] = flows[below(FLOWS)];
    data[143:128] = 16'(frame_length());
    data[147:144] = 4'(below(4));
    return data;
  endfunction

  bit  streaming;
  int  step;
  time window_start;
  int  contexts_in;
  int  first_beats_out;
  int  beats_out;
  int  colors [4];

  initial begin
    streaming = 0;
    step = 0;
    contexts_in = 0;
    first_beats_out = 0;
    beats_out = 0;
    foreach (colors[c]) colors[c] = 0;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;
  end

  always @(negedge core_clk) begin
    if (ready && !streaming) begin
      streaming = 1;
    end else if (streaming) begin
      // outputs of the window's rising edges
      if (step > settle) begin
        beats_out += out_valid;
        if (out_valid && out_start) begin
          first_beats_out++;
          colors[out_data[149:148]]++;
        end
      end
      if (step == settle) begin
        window_start = $time;
        $dumpfile(vcd_file);
        $dumpvars(0, dut);
      end

      if (step == settle + window) begin
        $dumpflush;
        report();
      end else if (spacing != 0 && step % spacing == 0) begin
        in_valid = 1'b1;
        in_start = 1'b1;
        in_data = first_beat();
        if (step >= settle) contexts_in++;
      end else if (spacing != 0 && step % spacing == 1) begin
        in_valid = 1'b1;
        in_start = 1'b0;
        in_data = random_beat();
      end else begin
        in_valid = 1'b0;
        in_start = 1'b0;
      end
      step++;
    end
  end

  function automatic void report();
    $display("power_tb: window %0d cycles from %0d ps to %0d ps", window, window_start, $time);
    $display("power_tb: contexts in %0d, first beats out %0d, beats out %0d", contexts_in, first_beats_out, beats_out);
    $display("power_tb: colors green %0d yellow %0d red %0d none %0d", colors[0], colors[1], colors[2], colors[3]);
    if (spacing != 0) begin
      if (first_beats_out == 0) fail("no context left the block in the window");
      if (first_beats_out < contexts_in - 1 || first_beats_out > contexts_in + 1)
        fail($sformatf("%0d contexts went in and %0d came out", contexts_in, first_beats_out));
      if (beats_out < 2 * first_beats_out - 1 || beats_out > 2 * first_beats_out + 1)
        fail($sformatf("%0d beats out for %0d first beats", beats_out, first_beats_out));
      if (colors[0] + colors[1] + colors[2] == 0) fail("no context in the window was policed");
    end else if (beats_out != 0) begin
      fail($sformatf("%0d beats left the block with no context sent", beats_out));
    end
    $display("POWER BENCH PASS");
    $finish;
  endfunction

endmodule
