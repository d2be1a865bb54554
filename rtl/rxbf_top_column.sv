// Sample column of the top, with one register stage per tile row for the patch rows and seq_ lines.
module rxbf_top_column
  import rxbf_pkg::*;
(
  input  logic [3:0]                    row_clk,         // gated clock of the tile in each row
  input  logic                          rst_n,
  input  logic [4*SAMPLE_BITS-1:0]      head_data,
  input  logic                          head_valid,
  input  logic [1:0]                    head_tile_row,
  input  logic [1:0]                    head_patch_row,
  input  logic [3:0]                    launch_frame,    // per tile row
  input  logic [3:0]                    launch_run,
  input  logic                          launch_swap,
  output logic [3:0][4*SAMPLE_BITS-1:0] smp_data,
  output logic [3:0]                    smp_we,
  output logic [3:0][1:0]               smp_row,
  output logic [3:0]                    seq_frame,
  output logic [3:0]                    seq_run,
  output logic [3:0]                    seq_swap
);

  // STAGE 0
  // A word loads a stage only on its way to that row or a row below, so the column holds still
  // between words and while the tiles are off.
  logic [4*SAMPLE_BITS-1:0] data_0;
  logic [1:0]               patch_row_0;
  logic [1:0]               tile_row_0;
  logic                     pass_0;
  logic [3:0]               frame_0;
  logic [3:0]               run_0;
  logic                     we_0;
  logic                     swap_0;

  always_ff @(posedge row_clk[0]) begin
    if (head_valid) begin
      data_0 <= head_data;
      patch_row_0 <= head_patch_row;
      tile_row_0 <= head_tile_row;
    end
  end

  always_ff @(posedge row_clk[0]) begin
    if (!rst_n) begin
      we_0 <= 1'b0;
      pass_0 <= 1'b0;
      frame_0 <= 4'd0;
      run_0 <= 4'd0;
      swap_0 <= 1'b0;
    end else begin
      we_0 <= head_valid && (head_tile_row == 2'd0);
      pass_0 <= head_valid && (head_tile_row != 2'd0);
      frame_0 <= launch_frame;
      run_0 <= launch_run;
      swap_0 <= launch_swap;
    end
  end

  // STAGE 1
  logic [4*SAMPLE_BITS-1:0] data_1;
  logic [1:0]               patch_row_1;
  logic [1:0]               tile_row_1;
  logic                     pass_1;
  logic [3:1]               frame_1;
  logic [3:1]               run_1;
  logic                     we_1;
  logic                     swap_1;

  always_ff @(posedge row_clk[1]) begin
    if (pass_0) begin
      data_1 <= data_0;
      patch_row_1 <= patch_row_0;
      tile_row_1 <= tile_row_0;
    end
  end

  always_ff @(posedge row_clk[1]) begin
    if (!rst_n) begin
      we_1 <= 1'b0;
      pass_1 <= 1'b0;
      frame_1 <= 3'd0;
      run_1 <= 3'd0;
      swap_1 <= 1'b0;
    end else begin
      we_1 <= pass_0 && (tile_row_0 == 2'd1);
      pass_1 <= pass_0 && (tile_row_0 > 2'd1);
      frame_1 <= frame_0[3:1];
      run_1 <= run_0[3:1];
      swap_1 <= swap_0;
    end
  end

  // STAGE 2
  logic [4*SAMPLE_BITS-1:0] data_2;
  logic [1:0]               patch_row_2;
  logic                     pass_2;
  logic [3:2]               frame_2;
  logic [3:2]               run_2;
  logic                     we_2;
  logic                     swap_2;

  always_ff @(posedge row_clk[2]) begin
    if (pass_1) begin
      data_2 <= data_1;
      patch_row_2 <= patch_row_1;
    end
  end

  always_ff @(posedge row_clk[2]) begin
    if (!rst_n) begin
      we_2 <= 1'b0;
      pass_2 <= 1'b0;
      frame_2 <= 2'd0;
      run_2 <= 2'd0;
      swap_2 <= 1'b0;
    end else begin
      we_2 <= pass_1 && (tile_row_1 == 2'd2);
      pass_2 <= pass_1 && (tile_row_1 == 2'd3);
      frame_2 <= frame_1[3:2];
      run_2 <= run_1[3:2];
      swap_2 <= swap_1;
    end
  end

  // STAGE 3
  logic [4*SAMPLE_BITS-1:0] data_3;
  logic [1:0]               patch_row_3;
  logic                     frame_3;
  logic                     run_3;
  logic                     we_3;
  logic                     swap_3;

  always_ff @(posedge row_clk[3]) begin
    if (pass_2) begin
      data_3 <= data_2;
      patch_row_3 <= patch_row_2;
    end
  end

  always_ff @(posedge row_clk[3]) begin
    if (!rst_n) begin
      we_3 <= 1'b0;
      frame_3 <= 1'b0;
      run_3 <= 1'b0;
      swap_3 <= 1'b0;
    end else begin
      we_3 <= pass_2;
      frame_3 <= frame_2[3];
      run_3 <= run_2[3];
      swap_3 <= swap_2;
    end
  end

  // TILE PORTS
  assign smp_data = {data_3, data_2, data_1, data_0};
  assign smp_we = {we_3, we_2, we_1, we_0};
  assign smp_row = {patch_row_3, patch_row_2, patch_row_1, patch_row_0};
  assign seq_frame = {frame_3, frame_2[2], frame_1[1], frame_0[0]};
  assign seq_run = {run_3, run_2[2], run_1[1], run_0[0]};
  assign seq_swap = {swap_3, swap_2, swap_1, swap_0};

endmodule
