module ppe_egress
  import ppe_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,

  // delay line, first beat in cycle 11
  input  logic [255:0]                      line_data,
  input  logic                              line_first,
  input  logic                              line_read,
  input  logic [ENGINES-1:0]                line_owner,
  input  logic                              line_metered,

  // engine results
  input  logic [ENGINES-1:0][PACKETS_W-1:0] result_packets,
  input  logic [ENGINES-1:0][BYTES_W-1:0]   result_bytes,
  input  logic [ENGINES-1:0][COLOR_W-1:0]   result_color,

  // next stage
  output logic                              out_valid,
  output logic                              out_start,
  output logic [255:0]                      out_data
);

  // result of the engine that owns the context, all zero when not metered
  logic [PACKETS_W-1:0] owner_packets;
  logic [BYTES_W-1:0]   owner_bytes;
  logic [COLOR_W-1:0]   owner_color;

  always_comb begin
    owner_packets = '0;
    owner_bytes   = '0;
    owner_color   = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      owner_packets = owner_packets | (result_packets[engine] & {PACKETS_W{line_owner[engine]}});
      owner_bytes   = owner_bytes | (result_bytes[engine] & {BYTES_W{line_owner[engine]}});
      owner_color   = owner_color | (result_color[engine] & {COLOR_W{line_owner[engine]}});
    end
  end

  // merge into the first beat
  logic [255:0] first_data;

  always_comb begin
    first_data = line_data;
    first_data[COLOR_LSB +: COLOR_W]     = owner_color | {COLOR_W{~line_metered}};
    first_data[PACKETS_LSB +: PACKETS_W] = owner_packets;
    first_data[BYTES_LSB +: BYTES_W]     = owner_bytes;
  end

  // output registers at the east pins
  logic second_due;

  // a reset still lets out the second beat of a context whose first beat is at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= second_due;
      out_start  <= 1'b0;
      second_due <= 1'b0;
    end else begin
      out_valid  <= line_first | second_due;
      out_start  <= line_first;
      second_due <= line_first;
    end
  end

  // The macros hold their output between reads, so out_data loads only in the cycle after a read. That
  // register has no reset, because a read on the edge that resets the delay line still changes the line.
  logic line_fresh;
  logic data_clk;

  always_ff @(posedge clk) begin
    line_fresh <= line_read;
  end

  ppe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (line_fresh),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (line_first) begin
      out_data <= first_data;
    end else begin
      out_data <= line_data;
    end
  end

endmodule
