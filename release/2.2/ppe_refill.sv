module ppe_refill
  import ppe_pkg::*;
(
  input  logic                clk,
  input  logic                test_enable,

  // rate of the context, recoded once per context
  input  logic [RATE_W-1:0]   rate,
  input  logic                prepare,

  // elapsed time
  input  logic                elapsed_load,
  input  logic [TIME_W-1:0]   time_now,
  input  logic [TIME_W-1:0]   time_then,

  // product and clamp
  input  logic                product_load,
  input  logic                refill_load,
  output logic [LEVEL_W:0]    refill
);

  localparam int ELAPSED_W = LEVEL_W;
  localparam int PRODUCT_W = ELAPSED_W + RATE_W;
  localparam int PAIRS     = RATE_W / 2;
  localparam int ROWS      = PAIRS + 1;
  localparam logic [LEVEL_W:0] REFILL_FULL = {1'b1, {LEVEL_W{1'b0}}};

  function automatic logic [2*PRODUCT_W-1:0] compress(
    input logic [PRODUCT_W-1:0] first,
    input logic [PRODUCT_W-1:0] second,
    input logic [PRODUCT_W-1:0] third
  );
    logic [PRODUCT_W-1:0] sum;
    logic [PRODUCT_W-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // booth recoding of the rate
  logic [RATE_W+1:0] rate_padded;
  logic [PAIRS:0]    digit_one_next;
  logic [PAIRS-1:0]  digit_two_next;
  logic [PAIRS-1:0]  digit_negative_next;
  logic [PAIRS:0]    digit_one;
  logic [PAIRS-1:0]  digit_two;
  logic [PAIRS-1:0]  digit_negative;
  logic              rate_nonzero;
  logic              prepare_clk;

  assign rate_padded = {2'b00, rate};

  for (genvar j = 0; j < PAIRS; j++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    if (j == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = rate_padded[2*j-1];
    end
    assign middle = rate_padded[2*j];
    assign high = rate_padded[2*j+1];

    assign digit_one_next[j] = middle ^ low;
    assign digit_two_next[j] = (high & ~middle & ~low) | (~high & middle & low);
    assign digit_negative_next[j] = high & ~(middle & low);
  end

  // the top digit is 0 or +1 because the rate is unsigned
  assign digit_one_next[PAIRS] = rate_padded[2*PAIRS-1];

  ppe_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (prepare),
    .test_enable (test_enable),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    digit_one <= digit_one_next;
    digit_two <= digit_two_next;
    digit_negative <= digit_negative_next;
    rate_nonzero <= |rate;
  end

  // elapsed time, modulo 2^32
  logic [TIME_W-1:0]    difference;
  logic [ELAPSED_W-1:0] elapsed;
  logic                 elapsed_big;
  logic                 elapsed_full;
  logic                 elapsed_clk;

  assign difference = time_now - time_then;

  ppe_clock_gate u_elapsed_gate (
    .clk         (clk),
    .enable      (elapsed_load),
    .test_enable (test_enable),
    .gated_clk   (elapsed_clk)
  );

  always_ff @(posedge elapsed_clk) begin
    elapsed <= difference[ELAPSED_W-1:0];
    elapsed_big <= |difference[TIME_W-1:ELAPSED_W];
    elapsed_full <= difference[TIME_W-1];
  end

  // partial products
  logic [PRODUCT_W-1:0] row [ROWS];

  for (genvar j = 0; j < ROWS; j++) begin : g_row
    logic [ELAPSED_W:0]   magnitude;
    logic [PRODUCT_W-1:0] shifted;

    if (j < PAIRS) begin : g_signed
      assign magnitude = ({(ELAPSED_W+1){digit_one[j]}} & {1'b0, elapsed}) | ({(ELAPSED_W+1){digit_two[j]}} & {elapsed, 1'b0});
      assign shifted = (PRODUCT_W'(magnitude) << (2 * j)) ^ ({PRODUCT_W{digit_negative[j]}} << (2 * j));
    end else begin : g_top
      assign magnitude = {(ELAPSED_W+1){digit_one[j]}} & {1'b0, elapsed};
      assign shifted = PRODUCT_W'(magnitude) << (2 * j);
    end

    // the +1 of a negated row rides in the free low bits of the next row
    if (j == 0) begin : g_first
      assign row[j] = shifted;
    end else begin : g_next
      assign row[j] = shifted | (PRODUCT_W'(digit_negative[j-1]) << (2 * j - 2));
    end
  end

  // carry-save tree, nine rows to two
  logic [PRODUCT_W-1:0] level1 [6];
  logic [PRODUCT_W-1:0] level2 [4];
  logic [PRODUCT_W-1:0] level3 [3];
  logic [PRODUCT_W-1:0] level4 [2];

  assign {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
  assign {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
  assign {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);

  // resolve the low bits here, where few rows reach them, and pass their carry on
  localparam int LOW_W = 6;

  logic [LOW_W:0]             low_sum;
  logic [LOW_W-1:0]           product_low;
  logic                       product_low_carry;
  logic [PRODUCT_W-1:LOW_W]   product_sum;
  logic [PRODUCT_W-1:LOW_W]   product_carry;
  logic                       product_saturated;
  logic                       product_clk;

  assign low_sum = {1'b0, level4[0][LOW_W-1:0]} + {1'b0, level4[1][LOW_W-1:0]};

  ppe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  // an elapsed time of 2^31 or more fills the bucket even at rate zero
  always_ff @(posedge product_clk) begin
    product_low <= low_sum[LOW_W-1:0];
    product_low_carry <= low_sum[LOW_W];
    product_sum <= level4[0][PRODUCT_W-1:LOW_W];
    product_carry <= level4[1][PRODUCT_W-1:LOW_W];
    product_saturated <= elapsed_full | (elapsed_big & rate_nonzero);
  end

  // final add and clamp
  logic [PRODUCT_W-1:LOW_W] product_high;
  logic [PRODUCT_W-1:0]     product;
  logic                     refill_clk;

  assign product_high = product_sum + product_carry + (PRODUCT_W-LOW_W)'(product_low_carry);
  assign product = {product_high, product_low};

  ppe_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (refill_load),
    .test_enable (test_enable),
    .gated_clk   (refill_clk)
  );

  // any refill of 2^28 or more overfills the largest committed burst from the lowest level
  always_ff @(posedge refill_clk) begin
    refill <= (product_saturated || (|product[PRODUCT_W-1:ELAPSED_W])) ? REFILL_FULL : {1'b0, product[ELAPSED_W-1:0]};
  end

endmodule
