module ppe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic clear_n;
  logic stage1;
  logic stage2;
  logic release1;
  logic release2;

  // scan shift holds the asynchronous clear off
  assign clear_n = rst_n | scan_mode;

  // assertion and release both reach the stages asynchronously
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // two more stages without a clear, so that every other register sees assertion on a clock edge too
  always_ff @(posedge clk) begin
    release1 <= stage2;
    release2 <= release1;
  end

  assign reset = ~release2;

endmodule
