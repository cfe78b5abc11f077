module redondo_ppe #(
  parameter int ENGINES = 8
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

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
