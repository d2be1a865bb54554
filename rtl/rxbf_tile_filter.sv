// Four-tap, eight-phase Lagrange fractional-delay filter on one word from each bank.
module rxbf_tile_filter
  import rxbf_pkg::*;
(
  input  logic                              clk,
  input  logic [2:0]                        phase,       // stage 4
  input  logic [1:0]                        rotation,    // bank of tap 0, stage 4
  input  logic [3:0][SAMPLE_BITS-1:0]       sample,      // per bank, stage 5
  output logic signed [10:0]                filtered     // stage 7
);

  localparam int COEFFICIENT_BITS = 10;
  localparam int PRODUCT_BITS = 18;
  localparam int TOTAL_BITS = 19;

  // COEFFICIENT TABLE
  // Round half up of 256 times the Lagrange weight, nodes at ages D - 1 to D + 2.
  function automatic logic signed [COEFFICIENT_BITS-1:0] coefficient(input logic [2:0] phase_index,
                                                                     input logic [1:0] tap);
    case ({phase_index, tap})
      5'b000_00: coefficient = 10'sd0;
      5'b000_01: coefficient = 10'sd256;
      5'b000_10: coefficient = 10'sd0;
      5'b000_11: coefficient = 10'sd0;
      5'b001_00: coefficient = -10'sd9;
      5'b001_01: coefficient = 10'sd236;
      5'b001_10: coefficient = 10'sd34;
      5'b001_11: coefficient = -10'sd5;
      5'b010_00: coefficient = -10'sd14;
      5'b010_01: coefficient = 10'sd210;
      5'b010_10: coefficient = 10'sd70;
      5'b010_11: coefficient = -10'sd10;
      5'b011_00: coefficient = -10'sd16;
      5'b011_01: coefficient = 10'sd179;
      5'b011_10: coefficient = 10'sd107;
      5'b011_11: coefficient = -10'sd14;
      5'b100_00: coefficient = -10'sd16;
      5'b100_01: coefficient = 10'sd144;
      5'b100_10: coefficient = 10'sd144;
      5'b100_11: coefficient = -10'sd16;
      5'b101_00: coefficient = -10'sd14;
      5'b101_01: coefficient = 10'sd107;
      5'b101_10: coefficient = 10'sd179;
      5'b101_11: coefficient = -10'sd16;
      5'b110_00: coefficient = -10'sd10;
      5'b110_01: coefficient = 10'sd70;
      5'b110_10: coefficient = 10'sd210;
      5'b110_11: coefficient = -10'sd14;
      5'b111_00: coefficient = -10'sd5;
      5'b111_01: coefficient = 10'sd34;
      5'b111_10: coefficient = 10'sd236;
      default:  coefficient = -10'sd9;
    endcase
  endfunction

  // STAGE 4: ROTATED COEFFICIENTS
  // Bank k holds tap (rotation - k) mod 4, so the coefficients turn and the samples stay put.
  logic signed [COEFFICIENT_BITS-1:0] bank_coefficient [4];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_coefficient[bank] <= coefficient(phase, rotation - 2'(bank));
    end
  end

  // STAGE 5: MULTIPLY
  // The sum of the taps waits for the next stage, because a multiply with its final add does
  // not fit one clock.
  logic signed [PRODUCT_BITS-1:0] product [4];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      product[bank] <= PRODUCT_BITS'(signed'(sample[bank])) * PRODUCT_BITS'(bank_coefficient[bank]);
    end
  end

  // STAGE 6: SUM AND ROUND
  logic signed [TOTAL_BITS-1:0] total;

  assign total = TOTAL_BITS'(product[0])
               + TOTAL_BITS'(product[1])
               + TOTAL_BITS'(product[2])
               + TOTAL_BITS'(product[3])
               + TOTAL_BITS'(128);

  always_ff @(posedge clk) begin
    filtered <= 11'(total >>> 8);
  end

endmodule
