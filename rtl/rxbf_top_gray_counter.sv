// Sixteen-bit event counter kept in Gray code, so that the ring clock domain can sample it.
module rxbf_top_gray_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [15:0] count_gray
);

  // The event is registered first, which keeps the sequencer's decisions apart from the counter.
  logic        counted;
  logic        odd;                 // parity of the Gray count, the binary count's lowest bit
  logic [15:0] lowest;              // lowest set bit of the Gray count
  logic [15:0] toggle;

  // STEP
  // An even count toggles bit 0, an odd one the bit above its lowest set bit, and the last count
  // toggles bit 15 back to zero. No adder lies in the loop.
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int position = 0; position < 16; position++) begin
      lowest[position] = count_gray[position] && !seen;
      seen = seen || count_gray[position];
    end
  end

  assign toggle = odd ? {lowest[15] || lowest[14], lowest[13:0], 1'b0} : 16'd1;

  // The count lives only in its Gray register, which feeds the synchronisers straight from its flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
      odd <= 1'b0;
      count_gray <= 16'd0;
    end else begin
      counted <= increment;
      if (counted) begin
        odd <= !odd;
        count_gray <= count_gray ^ toggle;
      end
    end
  end

endmodule
