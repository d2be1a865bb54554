// Sixteen-bit event counter with a Gray-coded copy, so that the ring clock domain can sample it.
module rxbf_top_gray_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [15:0] count_gray
);

  // The event is registered first, which keeps the sequencer's decisions apart from the adder.
  logic        counted;
  logic [15:0] count;
  logic [15:0] next_count;

  assign next_count = count + 16'd1;

  // The Gray copy changes one bit per count and feeds the synchronisers straight from its flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
      count <= 16'd0;
      count_gray <= 16'd0;
    end else begin
      counted <= increment;
      if (counted) begin
        count <= next_count;
        count_gray <= next_count ^ (next_count >> 1);
      end
    end
  end

endmodule
