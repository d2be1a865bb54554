// Reset synchroniser: asserts at once, releases two clocks after the pin rises.
module rxbf_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_sync_n <= stage1;
    end
  end

endmodule
