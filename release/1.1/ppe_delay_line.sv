module ppe_delay_line #(
  parameter int ENGINES = 8
) (
  input  logic               clk,
  input  logic               reset,

  // beats from the input register, first beat in cycle 1
  input  logic [255:0]       beat_data,

  // context of the first beat, cycle 2
  input  logic               context_valid,
  input  logic               context_metered,
  input  logic [3:0]         context_engine,

  // first beat in cycle 11, second beat in cycle 12
  output logic [255:0]       line_data,
  output logic               line_first,
  output logic [ENGINES-1:0] line_owner,
  output logic               line_metered
);

  localparam int RAMS      = 6;
  localparam int RAM_WIDTH = 46;
  localparam int ROWS      = 32;
  localparam int WIDTH     = RAMS * RAM_WIDTH;

  // written at the end of cycle 3 and read at the end of cycle 10
  localparam int READ_OFFSET = 7;

  localparam int OWNER_LSB = 257;
  localparam int SPARE     = WIDTH - OWNER_LSB - ENGINES;

  // the owner is stored one-hot and only for a metered context, so the egress needs no decoder behind the macro
  logic [ENGINES-1:0] owner;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      owner[engine] = context_metered & (context_engine == 4'(engine));
    end
  end

  // beat and flags, with a wire stage on the way east
  logic [255:0]     carry_data;
  logic [WIDTH-1:0] write_word;

  always_ff @(posedge clk) begin
    carry_data <= beat_data;
    write_word <= {{SPARE{1'b0}}, owner, context_metered, carry_data};
  end

  // ring pointers
  logic [4:0] write_row;
  logic [4:0] read_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_row <= '0;
      read_row  <= 5'(ROWS - READ_OFFSET);
    end else begin
      write_row <= write_row + 5'd1;
      read_row  <= read_row + 5'd1;
    end
  end

  // first beat markers, kept in flops so that a reset drops every context in flight
  logic [8:0] first_marker;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_marker <= '0;
    end else begin
      first_marker <= {first_marker[7:0], context_valid};
    end
  end

  assign line_first = first_marker[8];

  // read only the two beats of a context
  logic read_enable;

  assign read_enable = first_marker[7] | first_marker[8];

  // macros, the bits above the owner are spare
  logic [WIDTH-1:0] read_word;

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    ppe_line_ram u_line_ram (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_row     (read_row),
      .read_data    (read_word[ram*RAM_WIDTH +: RAM_WIDTH]),
      .write_enable (1'b1),
      .write_row    (write_row),
      .write_data   (write_word[ram*RAM_WIDTH +: RAM_WIDTH])
    );
  end

  assign line_data    = read_word[255:0];
  assign line_metered = read_word[256];
  assign line_owner   = read_word[OWNER_LSB +: ENGINES];

endmodule
