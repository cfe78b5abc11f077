module ppe_table
  import ppe_pkg::*;
#(
  parameter int ENGINES = 8,
  parameter bit POLICER = 1'b0
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            test_enable,

  // lookups from the ingress
  input  logic                            lookup_valid,
  input  logic [INDEX_W-1:0]              lookup_index,

  // read data to the engines
  output logic [ENTRY_W-1:0]              read_data,

  // write crossbar
  input  logic [ENGINES-1:0]              write_valid,
  input  logic [ENGINES-1:0][INDEX_W-1:0] write_index,
  input  logic [ENGINES-1:0][ENTRY_W-1:0] write_data,

  output logic                            init_done,

  // snapshot read, counter table only
  input  logic                            snapshot_request,
  input  logic [INDEX_W-1:0]              snapshot_index,
  output logic                            snapshot_valid,
  output logic [ENTRY_W-1:0]              snapshot_data
);

  localparam logic [ENTRY_W-1:0] INIT_ENTRY = POLICER ? {{(ENTRY_W-LEVEL_W){1'b0}}, LEVEL_FULL} : '0;

  // initialization, all banks at once
  logic               init_active;
  logic [ROW_W-1:0]   init_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_row <= init_row + ROW_W'(1);
      init_active <= ~&init_row;
    end
  end

  // contexts are metered from the cycle after the last row is written
  always_ff @(posedge clk) begin
    if (reset) begin
      init_done <= 1'b0;
    end else begin
      init_done <= ~init_active;
    end
  end

  // read request
  logic               snapshot_issue;
  logic [INDEX_W-1:0] snapshot_held_index;
  logic               request_valid;
  logic [INDEX_W-1:0] request_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lookup_valid || snapshot_issue;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= snapshot_issue ? snapshot_held_index : lookup_index;
  end

  // bank address, shared by the eight banks
  logic [BANKS-1:0] read_enable;
  logic [ROW_W-1:0] read_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
    end else begin
      read_enable <= BANKS'(request_valid) << request_index[BANK_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    read_row <= request_index[INDEX_W-1:BANK_W];
  end

  // bank select travels with the read
  logic [BANKS-1:0] sampled_select;
  logic [BANKS-1:0] return_select;
  logic             mux_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      sampled_select <= '0;
      return_select <= '0;
      mux_valid <= 1'b0;
    end else begin
      sampled_select <= read_enable;
      return_select <= sampled_select;
      mux_valid <= |return_select;
    end
  end

  // write register, shared by the eight banks
  logic                      merged_valid;
  logic [INDEX_W-1:0]        merged_index;
  logic [ENTRY_W-1:0]        merged_data;
  logic [BANKS-1:0]          write_enable;
  logic [ROW_W-1:0]          write_row;
  logic [ENTRY_W-1:0]        write_word;
  logic                      write_clk;

  always_comb begin
    merged_valid = |write_valid;
    merged_index = '0;
    merged_data = '0;
    for (int e = 0; e < ENGINES; e++) begin
      merged_index = merged_index | (write_index[e] & {INDEX_W{write_valid[e]}});
      merged_data = merged_data | (write_data[e] & {ENTRY_W{write_valid[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else if (init_active) begin
      write_enable <= '1;
    end else begin
      write_enable <= BANKS'(merged_valid) << merged_index[BANK_W-1:0];
    end
  end

  ppe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (init_active || merged_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= init_active ? init_row : merged_index[INDEX_W-1:BANK_W];
    write_word <= init_active ? INIT_ENTRY : merged_data;
  end

  // banks and return registers
  logic [BANKS-1:0][ENTRY_W-1:0] bank_data;
  logic [BANKS-1:0][ENTRY_W-1:0] return_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic               return_clk;
    logic [ENTRY_W-1:0] returned;

    ppe_bank u_bank (
      .clk          (clk),
      .read_enable  (read_enable[b]),
      .read_row     (read_row),
      .read_data    (bank_data[b]),
      .write_enable (write_enable[b]),
      .write_row    (write_row),
      .write_data   (write_word)
    );

    ppe_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (sampled_select[b]),
      .test_enable (test_enable),
      .gated_clk   (return_clk)
    );

    // macro output straight into the return register
    always_ff @(posedge return_clk) begin
      returned <= bank_data[b];
    end

    assign return_data[b] = returned;
  end

  // crossbar mux and wire registers
  logic [ENTRY_W-1:0] mux_next;
  logic [ENTRY_W-1:0] mux_data;
  logic               mux_clk;
  logic               wire_clk;

  always_comb begin
    mux_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      mux_next = mux_next | (return_data[b] & {ENTRY_W{return_select[b]}});
    end
  end

  ppe_clock_gate u_mux_gate (
    .clk         (clk),
    .enable      (|return_select),
    .test_enable (test_enable),
    .gated_clk   (mux_clk)
  );

  always_ff @(posedge mux_clk) begin
    mux_data <= mux_next;
  end

  ppe_clock_gate u_wire_gate (
    .clk         (clk),
    .enable      (mux_valid),
    .test_enable (test_enable),
    .gated_clk   (wire_clk)
  );

  always_ff @(posedge wire_clk) begin
    read_data <= mux_data;
  end

  // snapshot read in a free read cycle
  if (!POLICER) begin : g_snapshot
    logic               pending;
    logic [6:1]         flight;
    logic               write_hit;
    logic               override_valid;
    logic [ENTRY_W-1:0] override_data;
    logic               override_clk;
    logic               result_clk;

    assign snapshot_issue = pending && !lookup_valid && init_done;
    assign write_hit = write_enable[snapshot_held_index[BANK_W-1:0]] && (write_row == snapshot_held_index[INDEX_W-1:BANK_W]);

    // flight[k] is high k cycles after the issue, and the bank samples at the end of flight[2]
    always_ff @(posedge clk) begin
      if (reset) begin
        pending <= 1'b0;
        flight <= '0;
        override_valid <= 1'b0;
        snapshot_valid <= 1'b0;
      end else begin
        pending <= snapshot_request || (pending && !snapshot_issue);
        flight <= {flight[5:1], snapshot_issue};
        override_valid <= !snapshot_issue && (override_valid || (write_hit && |flight[5:2]));
        snapshot_valid <= flight[6];
      end
    end

    always_ff @(posedge clk) begin
      if (snapshot_request) begin
        snapshot_held_index <= snapshot_index;
      end
    end

    // a write that lands from the bank sample on replaces the read word
    ppe_clock_gate u_override_gate (
      .clk         (clk),
      .enable      (write_hit && |flight[5:2]),
      .test_enable (test_enable),
      .gated_clk   (override_clk)
    );

    always_ff @(posedge override_clk) begin
      override_data <= write_word;
    end

    ppe_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (flight[6]),
      .test_enable (test_enable),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (write_hit) begin
        snapshot_data <= write_word;
      end else if (override_valid) begin
        snapshot_data <= override_data;
      end else begin
        snapshot_data <= read_data;
      end
    end

    a_snapshot_single: assert property (@(posedge clk) disable iff (reset)
      snapshot_request |-> !pending && !(|flight));
  end else begin : g_no_snapshot
    assign snapshot_issue = 1'b0;
    assign snapshot_held_index = '0;
    assign snapshot_valid = 1'b0;
    assign snapshot_data = '0;
  end

  // invariants
  a_one_writer: assert property (@(posedge clk) disable iff (reset)
    $onehot0(write_valid));

  a_no_write_in_init: assert property (@(posedge clk) disable iff (reset)
    init_active |-> !merged_valid);

  a_one_bank_read: assert property (@(posedge clk) disable iff (reset)
    $onehot0(read_enable));

  a_one_return: assert property (@(posedge clk) disable iff (reset)
    $onehot0(return_select));

  a_bank_write: assert property (@(posedge clk) disable iff (reset)
    $onehot0(write_enable) || (write_enable == '1));

endmodule
