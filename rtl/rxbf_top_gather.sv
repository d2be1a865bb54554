// Beam-sum gather that ORs the staggered tile outputs onto the stream in two register stages.
module rxbf_top_gather
  import rxbf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [TILES-1:0]               tile_clk,       // gated tile clocks
  input  logic [TILES-1:0][SUM_BITS-1:0] tile_data,      // zero while not valid
  input  logic [TILES-1:0]               tile_valid,
  output logic [SUM_BITS-1:0]            bsum_data,
  output logic                           bsum_valid,
  output logic                           bsum_first
);

  // TILE REGISTERS
  logic [TILES-1:0][SUM_BITS-1:0] held_data;
  logic [TILES-1:0]               held_valid;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic [SUM_BITS-1:0] data;
    logic                valid;

    always_ff @(posedge tile_clk[tile]) begin
      if (!rst_n) begin
        data <= '0;
        valid <= 1'b0;
      end else begin
        data <= tile_data[tile];
        valid <= tile_valid[tile];
      end
    end

    assign held_data[tile] = data;
    assign held_valid[tile] = valid;
  end

  // Tile 0 sends beam 0 and beam 1 on consecutive cycles, so its first word is the rising valid.
  logic held_first;

  always_ff @(posedge tile_clk[0]) begin
    if (!rst_n) begin
      held_first <= 1'b0;
    end else begin
      held_first <= tile_valid[0] && !held_valid[0];
    end
  end

  // COLUMN REGISTERS
  // Each column's OR register sits in the south band on the gated clock of its row-3 tile.
  logic [3:0][SUM_BITS-1:0] column_data;
  logic [3:0]               column_valid;
  logic                     column_first;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [SUM_BITS-1:0] data;
    logic                valid;

    always_ff @(posedge tile_clk[12 + column]) begin
      if (!rst_n) begin
        data <= '0;
        valid <= 1'b0;
      end else begin
        data <= held_data[column] | held_data[4 + column] | held_data[8 + column] | held_data[12 + column];
        valid <= held_valid[column] | held_valid[4 + column] | held_valid[8 + column] | held_valid[12 + column];
      end
    end

    assign column_data[column] = data;
    assign column_valid[column] = valid;
  end

  always_ff @(posedge tile_clk[12]) begin
    if (!rst_n) begin
      column_first <= 1'b0;
    end else begin
      column_first <= held_first;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bsum_data <= '0;
      bsum_valid <= 1'b0;
      bsum_first <= 1'b0;
    end else begin
      bsum_data <= column_data[0] | column_data[1] | column_data[2] | column_data[3];
      bsum_valid <= |column_valid;
      bsum_first <= column_first;
    end
  end

  // CHECKS
  // The stagger of seq_frame keeps the tile outputs apart, so the OR never merges two words.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((held_valid & (held_valid - TILES'(1))) == '0);
    end
  end

endmodule
