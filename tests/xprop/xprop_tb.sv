`timescale 1ps/1ps

module xprop_tb;

  localparam int CORE_LOW_PS  = 471;
  localparam int CORE_HIGH_PS = 470;
  localparam int RING_HALF_PS = 5000;

  // the logic behind a reset port runs from the fifth edge after its release
  localparam int SETTLE_EDGES = 5;

  localparam int RESET_RING_CYCLES = 6;
  localparam int MOST_REPORTS      = 10;

  localparam logic [3:0] OP_NOP           = 4'd0;
  localparam logic [3:0] OP_PROFILE_WRITE = 4'd1;
  localparam logic [3:0] OP_PROFILE_READ  = 4'd2;
  localparam logic [3:0] OP_COUNTER_READ  = 4'd3;
  localparam logic [3:0] OP_COUNTER_CLEAR = 4'd4;
  localparam logic [3:0] OP_STATS_READ    = 4'd5;
  localparam logic [3:0] OP_STATUS        = 4'd8;
  localparam logic [3:0] OP_RESULT        = 4'd9;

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
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks, the ring clock offset so that no edges coincide
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_LOW_PS);
      core_clk = 1'b1;
      #(CORE_HIGH_PS);
      core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3217;
    forever begin
      #(RING_HALF_PS);
      ring_clk = 1'b1;
      #(RING_HALF_PS);
      ring_clk = 1'b0;
    end
  end

  // edge counts since the last release of each reset
  int core_since_release;
  int ring_since_release;
  bit core_released;
  bit ring_released;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) core_since_release++;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) ring_since_release++;
  end

  always @(posedge core_rst_n) begin
    core_since_release = 0;
    core_released = 1;
  end

  always @(posedge ring_rst_n) begin
    ring_since_release = 0;
    ring_released = 1;
  end

  // checks are armed at the settle edge after the first release and stay armed through later resets,
  // because a synchronous reset of known state must never bring an unknown back
  bit     core_armed;
  bit     ring_armed;
  int     failures;
  longint core_cycles_checked;
  longint ring_cycles_checked;
  longint beats_checked;
  longint words_checked;

  function automatic void report(string message);
    failures++;
    if (failures <= MOST_REPORTS) $error("%0t ps: %s", $time, message);
  endfunction

  always @(negedge core_clk) begin
    if (core_released && core_since_release >= SETTLE_EDGES) core_armed = 1;
    if (core_armed) begin
      core_cycles_checked++;
      if ($isunknown(out_valid)) report($sformatf("out_valid unknown (%b)", out_valid));
      if ($isunknown(out_start)) report($sformatf("out_start unknown (%b)", out_start));
      if (out_valid === 1'b1) begin
        beats_checked++;
        if ($isunknown(out_data)) report($sformatf("out_data unknown while out_valid is high: %h", out_data));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released && ring_since_release >= SETTLE_EDGES) ring_armed = 1;
    if (ring_armed) begin
      ring_cycles_checked++;
      if ($isunknown(ring_out_valid)) report($sformatf("ring_out_valid unknown (%b)", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        words_checked++;
        if ($isunknown(ring_out_data)) report($sformatf("ring_out_data unknown while ring_out_valid is high: %h", ring_out_data));
      end
    end
  end

  // time base
  always @(negedge core_clk) ts_value <= ts_value + 32'd1;

  // context stream, unknown inputs while in_valid is low
  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) beat[word*32 +: 32] = $urandom;
    return beat;
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic core_idle(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      in_valid = 1'b0;
      in_start = 1'bx;
      in_data  = 'x;
    end
  endtask

  task automatic send_beat(logic start, logic [255:0] beat);
    @(negedge core_clk);
    in_valid = 1'b1;
    in_start = start;
    in_data  = beat;
  endtask

  logic [127:0] flows [6];

  task automatic send_context();
    logic [255:0] first;
    first = random_beat();
    first[127:0]   = $urandom_range(3) == 0 ? {$urandom, $urandom, $urandom, $urandom} : flows[$urandom_range(5)];
    first[143:128] = 16'($urandom_range(9600, 40));
    first[147:144] = 4'($urandom_range(4));
    send_beat(1'b1, first);
    send_beat(1'b0, random_beat());
  endtask

  task automatic run_contexts(int count);
    for (int n = 0; n < count; n++) begin
      case ($urandom_range(19))
        0: begin
          send_beat(1'b1, random_beat());
          core_idle(1);
        end
        1: begin
          send_beat(1'b0, random_beat());
          core_idle(1);
        end
        default: begin
          send_context();
          if ($urandom_range(1) != 0) core_idle($urandom_range(3));
        end
      endcase
    end
    core_idle(1);
  endtask

  // register ring
  function automatic logic [31:0] header(logic reply, logic [2:0] hop, logic [3:0] op, logic [9:0] index);
    return {reply, hop, op, 4'd0, 10'd0, index};
  endfunction

  function automatic logic [63:0] profile_word(int rate, int committed, int excess);
    return {1'b1, 9'd0, 19'(excess), 19'(committed), 16'(rate)};
  endfunction

  logic [31:0] replies [$];

  // sends the first words of a frame and keeps the words that come back, one ring cycle behind
  task automatic send_frame(logic [31:0] head, logic [63:0] data, int words);
    logic [31:0] frame [3];
    frame = '{head, data[63:32], data[31:0]};
    replies.delete();
    for (int word = 0; word < words; word++) begin
      @(negedge ring_clk);
      if (word > 0 && ring_out_valid === 1'b1) replies.push_back(ring_out_data);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[word];
    end
    @(negedge ring_clk);
    if (ring_out_valid === 1'b1) replies.push_back(ring_out_data);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // polls STATUS until done is set and busy is clear
  task automatic wait_done(output bit done);
    done = 0;
    for (int poll = 0; poll < 40 && !done; poll++) begin
      send_frame(header(1'b0, 3'd0, OP_STATUS, 10'd0), '0, 3);
      if (replies.size() == 3 && replies[2][1:0] === 2'b10) done = 1;
      ring_idle(2);
    end
  endtask

  task automatic command(logic [3:0] op, logic [9:0] index, logic [63:0] data);
    bit done;
    send_frame(header(1'b0, 3'd0, op, index), data, 3);
    wait_done(done);
    if (!done) report($sformatf("ring command %0d never completed", op));
  endtask

  // the result register has no reset, so RESULT is sent only after a read has completed
  task automatic read(logic [3:0] op, logic [9:0] index);
    bit done;
    send_frame(header(1'b0, 3'd0, op, index), {$urandom, $urandom}, 3);
    wait_done(done);
    if (done) begin
      send_frame(header(1'b0, 3'd0, OP_RESULT, 10'd0), '0, 3);
    end else begin
      report($sformatf("ring read %0d never completed", op));
    end
  endtask

  task automatic run_frames();
    command(OP_PROFILE_WRITE, 10'd0, profile_word('h4000, 9000, 6000));
    command(OP_PROFILE_WRITE, 10'd1, profile_word('h0800, 3000, 3000));
    command(OP_PROFILE_WRITE, 10'd2, profile_word('h0100, 1000, 500));
    read(OP_PROFILE_READ, 10'd1);
    send_frame(header(1'b0, 3'd0, OP_NOP, 10'h155), {$urandom, $urandom}, 3);
    read(OP_COUNTER_READ, 10'($urandom));
    command(OP_COUNTER_CLEAR, 10'($urandom), {$urandom, $urandom});
    read(OP_STATS_READ, 10'd0);
    read(OP_STATS_READ, 10'd1);

    // frames for other nodes, replies, a cut frame and an unknown op
    send_frame(header(1'b0, 3'd2, OP_COUNTER_CLEAR, 10'h0aa), {$urandom, $urandom}, 3);
    send_frame(header(1'b1, 3'd0, OP_PROFILE_WRITE, 10'h003), {$urandom, $urandom}, 3);
    send_frame(header(1'b0, 3'd0, OP_COUNTER_CLEAR, 10'h0aa), {$urandom, $urandom}, 2);
    send_frame(header(1'b0, 3'd0, 4'd12, 10'h001), {$urandom, $urandom}, 3);
    read(OP_COUNTER_READ, 10'($urandom));
  endtask

  // sequence
  initial begin
    core_rst_n      = 1'b0;
    ring_rst_n      = 1'b0;
    core_released   = 0;
    ring_released   = 0;
    core_armed      = 0;
    ring_armed      = 0;
    failures        = 0;
    core_cycles_checked = 0;
    ring_cycles_checked = 0;
    beats_checked   = 0;
    words_checked   = 0;
    in_valid        = 1'b0;
    in_start        = 1'bx;
    in_data         = 'x;
    ts_value        = 32'h1000_0000;
    ring_in_valid   = 1'b0;
    ring_in_data    = 'x;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = '0;
    for (int flow = 0; flow < 6; flow++) flows[flow] = {$urandom, $urandom, $urandom, $urandom};

    // both resets held, then released in each domain
    ring_idle(RESET_RING_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // traffic and frames, then each reset alone in mid-traffic
    fork
      run_contexts(1200);
      begin
        ring_idle(SETTLE_EDGES);
        run_frames();
      end
    join

    fork
      run_contexts(600);
      begin
        core_wait(150);
        core_rst_n = 1'b0;
        core_wait(6);
        core_rst_n = 1'b1;
      end
      begin
        ring_idle(40);
        fork
          send_frame(header(1'b0, 3'd0, OP_PROFILE_WRITE, 10'd3), {$urandom, $urandom}, 3);
          begin
            ring_idle(2);
            ring_rst_n = 1'b0;
          end
        join
        ring_idle(3);
        ring_rst_n = 1'b1;
        ring_idle(SETTLE_EDGES);
        run_frames();
      end
    join

    core_idle(40);
    ring_idle(4);

    if (beats_checked == 0) report("no output beat was seen, so out_data was never checked");
    if (words_checked == 0) report("no ring word was seen, so ring_out_data was never checked");
    $display("checked %0d core cycles with %0d output beats and %0d ring cycles with %0d ring words",
             core_cycles_checked, beats_checked, ring_cycles_checked, words_checked);
    if (failures > 0) begin
      $error("%0d unknown outputs after reset", failures);
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50_000_000;
    $error("watchdog: the run did not end");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
