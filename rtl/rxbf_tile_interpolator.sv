// Bilinear interpolation of the element delay from the four corner delays, less the coarse offset.
module rxbf_tile_interpolator
  import rxbf_pkg::*;
(
  input  logic                                clk,
  input  logic [1:0][3:0][DELAY_BITS-1:0]     corner_delay,   // snapshot, beam and corner
  input  logic [1:0][7:0]                     offset,         // beam, whole samples
  input  logic                                beam_1,
  input  logic [1:0]                          column_1,       // column within the patch
  input  logic [1:0]                          row_2,          // row within the patch, one stage later
  output logic signed [12:0]                  fine_delay      // 1/8 sample, stage 3
);

  // Edge sums are 8 times a delay in 1/32 sample plus the bias, the full sum 64 times.
  localparam int EDGE_BITS = DELAY_BITS + 4;
  localparam int SUM_WIDTH = DELAY_BITS + 7;

  // STAGE 1: EDGE SUMS
  // The east weight a = 2c + 1 is 1 + 2 c[0] + 4 c[1] and the west weight 8 - a its complement,
  // so each edge sum is four selected terms with no multiplier. Both edges also take
  // 16 - 256 O, an eighth of the rounding constant 128 and of the offset term 2048 O, because the
  // row weights sum to 8. That leaves floor((S + 128) / 256) - 8 O to a single shift in stage 2.
  logic signed [EDGE_BITS-1:0]  north_west;
  logic signed [EDGE_BITS-1:0]  north_east;
  logic signed [EDGE_BITS-1:0]  south_west;
  logic signed [EDGE_BITS-1:0]  south_east;
  logic signed [EDGE_BITS-1:0]  bias;
  logic signed [EDGE_BITS-1:0]  north_edge_2;
  logic signed [EDGE_BITS-1:0]  south_edge_2;

  assign north_west = EDGE_BITS'(signed'(corner_delay[beam_1][0]));
  assign north_east = EDGE_BITS'(signed'(corner_delay[beam_1][1]));
  assign south_west = EDGE_BITS'(signed'(corner_delay[beam_1][2]));
  assign south_east = EDGE_BITS'(signed'(corner_delay[beam_1][3]));
  assign bias = EDGE_BITS'(16) - (EDGE_BITS'(signed'(offset[beam_1])) <<< 8);

  always_ff @(posedge clk) begin
    north_edge_2 <= north_west
                  + north_east
                  + ((column_1[0] ? north_east : north_west) <<< 1)
                  + ((column_1[1] ? north_east : north_west) <<< 2)
                  + bias;
    south_edge_2 <= south_west
                  + south_east
                  + ((column_1[0] ? south_east : south_west) <<< 1)
                  + ((column_1[1] ? south_east : south_west) <<< 2)
                  + bias;
  end

  // STAGE 2: ROW WEIGHTS
  logic signed [SUM_WIDTH-1:0]  north_sum;
  logic signed [SUM_WIDTH-1:0]  south_sum;
  logic signed [SUM_WIDTH-1:0]  weighted_sum;

  assign north_sum = SUM_WIDTH'(north_edge_2);
  assign south_sum = SUM_WIDTH'(south_edge_2);
  assign weighted_sum = north_sum
                      + south_sum
                      + ((row_2[0] ? south_sum : north_sum) <<< 1)
                      + ((row_2[1] ? south_sum : north_sum) <<< 2);

  always_ff @(posedge clk) begin
    fine_delay <= 13'(weighted_sum >>> 8);
  end

endmodule
