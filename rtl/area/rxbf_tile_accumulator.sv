// Apodization and the per-beam sums of a tile, rounded half to even and saturated at the output register.
module rxbf_tile_accumulator
  import rxbf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [1:0][TILE_ELEMENTS-1:0][7:0]     apodization,     // active copy, beam and element
  input  logic [4:0]                             element_beam_6,  // weight select
  input  logic                                   mute_6,          // delay clamped
  input  logic signed [10:0]                     filtered,        // stage 7
  input  logic                                   valid_8,
  input  logic [4:0]                             element_beam_8,
  output logic [SUM_BITS-1:0]                    bsum_data,
  output logic                                   bsum_valid
);

  localparam int PRODUCT_BITS = 19;
  localparam int ACCUMULATOR_BITS = 23;
  localparam int SCALED_BITS = ACCUMULATOR_BITS - 6;

  // STAGE 6: WEIGHT SELECT
  // A clamped element-beam gets weight zero, so it adds nothing to its beam.
  logic [7:0] weight;

  always_ff @(posedge clk) begin
    weight <= apodization[element_beam_6[0]][element_beam_6[4:1]] & {8{!mute_6}};
  end

  // STAGE 7: APODIZATION MULTIPLY
  logic signed [PRODUCT_BITS-1:0] product;

  always_ff @(posedge clk) begin
    product <= PRODUCT_BITS'(filtered) * PRODUCT_BITS'(signed'({1'b0, weight}));
  end

  // STAGE 8: ACCUMULATE
  // The first element of a beam starts from 32, which makes the later shift round half up.
  logic                               beam_8;
  logic                               first_8;
  logic signed [ACCUMULATOR_BITS-1:0] addend;
  logic signed [ACCUMULATOR_BITS-1:0] sum [2];

  assign beam_8 = element_beam_8[0];
  assign first_8 = (element_beam_8[4:1] == 4'd0);
  assign addend = first_8 ? ACCUMULATOR_BITS'(32) : sum[beam_8];

  always_ff @(posedge clk) begin
    if (valid_8) begin
      sum[beam_8] <= addend + ACCUMULATOR_BITS'(product);
    end
  end

  // STAGE 9: ROUND, SATURATE AND OUTPUT
  logic                          output_pending;
  logic                          output_beam;
  logic signed [SCALED_BITS-1:0] scaled;
  logic [SUM_BITS-1:0]           saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_pending <= 1'b0;
    end else begin
      output_pending <= valid_8 && (element_beam_8[4:1] == 4'd15);
    end
    output_beam <= beam_8;
  end

  assign scaled = SCALED_BITS'(sum[output_beam] >>> 6);

  always_comb begin
    if (scaled > SCALED_BITS'(32767)) begin
      saturated = 16'h7fff;
    end else if (scaled < -SCALED_BITS'(32768)) begin
      saturated = 16'h8000;
    end else begin
      saturated = scaled[SUM_BITS-1:0];
    end
  end

  // HALF TO EVEN
  // With the 32 of the first element already in, a tie has the six low bits of its sum at zero.
  // Bit 0 is cleared on an in-range tie only, so that a tie at +32767.5 stays at 0x7fff.
  logic                tie;
  logic                overflow;
  logic [SUM_BITS-1:0] rounded;

  assign tie = (sum[output_beam][5:0] == 6'd0);
  assign overflow = sum[output_beam][ACCUMULATOR_BITS-1] ^ sum[output_beam][ACCUMULATOR_BITS-2];
  assign rounded = {saturated[SUM_BITS-1:1], saturated[0] & !(tie && !overflow)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bsum_valid <= 1'b0;
      bsum_data <= '0;
    end else begin
      bsum_valid <= output_pending;
      bsum_data <= output_pending ? rounded : '0;
    end
  end

endmodule
