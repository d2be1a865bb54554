// Control top of the receive beamformer, with its sixteen patch tiles.
module rxbf_top
  import rxbf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [8*SAMPLE_BITS-1:0] smp_data,
  input  logic                     smp_strobe,
  input  logic                     smp_line,
  output logic [SUM_BITS-1:0]      bsum_data,
  output logic                     bsum_valid,
  output logic                     bsum_first,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic [7:0]               ring_in,
  input  logic                     ring_in_valid,
  output logic [7:0]               ring_out,
  output logic                     ring_out_valid,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

  // Tile at each ring position, in the snake order of the ring and of the scan chains.
  localparam int RING_ORDER [TILES] = '{0, 1, 2, 3, 7, 6, 5, 4, 8, 9, 10, 11, 15, 14, 13, 12};

  // RESETS
  // The resets are synchronous to their clocks, so scan shift and capture need no bypass of the
  // synchronisers. A bypass mux was tried and let synthesis merge the raw pin into the reset tree.
  logic core_reset_sync_n;
  logic ring_reset_sync_n;
  logic core_rst_n;
  logic ring_reset_n;

  rxbf_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (core_reset_sync_n)
  );

  rxbf_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_pin_n  (ring_rst_n),
    .rst_sync_n (ring_reset_sync_n)
  );

  assign core_rst_n = core_reset_sync_n;
  assign ring_reset_n = ring_reset_sync_n;

  // INPUT REGISTER
  logic                     strobe;
  logic                     line;
  logic                     input_clock_on;
  logic                     input_clk;
  logic [8*SAMPLE_BITS-1:0] input_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      strobe <= 1'b0;
      line <= 1'b0;
    end else begin
      strobe <= smp_strobe;
      line <= smp_strobe && smp_line;
    end
  end

  rxbf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_clock_on),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= smp_data;
  end

  // SEQUENCER
  logic                    armed;
  logic                    armed_sync;
  logic                    taken;
  logic [13:0]             window_start_shadow;
  logic [13:0]             window_length_shadow;
  logic [4:0]              input_cycle;
  logic                    input_valid;
  logic                    tile_clock_on;
  logic [TILES-1:0]        launch_frame;
  logic [TILES-1:0]        launch_run;
  logic                    launch_swap;
  logic                    line_started;
  logic                    line_dropped;
  logic                    trigger_ignored;

  rxbf_sync u_armed_sync (
    .clk      (clk),
    .async_in (armed),
    .sync_out (armed_sync)
  );

  rxbf_top_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .strobe               (strobe),
    .line                 (line),
    .armed_sync           (armed_sync),
    .window_start_shadow  (window_start_shadow),
    .window_length_shadow (window_length_shadow),
    .input_cycle          (input_cycle),
    .input_valid          (input_valid),
    .input_clock_on       (input_clock_on),
    .tile_clock_on        (tile_clock_on),
    .launch_frame         (launch_frame),
    .launch_run           (launch_run),
    .launch_swap          (launch_swap),
    .taken                (taken),
    .line_started         (line_started),
    .line_dropped         (line_dropped),
    .trigger_ignored      (trigger_ignored)
  );

  // TILE CLOCK GATES
  logic [TILES-1:0] tile_clk;

  rxbf_clock_gate u_tile_gate_0 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[0])
  );

  rxbf_clock_gate u_tile_gate_1 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[1])
  );

  rxbf_clock_gate u_tile_gate_2 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[2])
  );

  rxbf_clock_gate u_tile_gate_3 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[3])
  );

  rxbf_clock_gate u_tile_gate_4 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[4])
  );

  rxbf_clock_gate u_tile_gate_5 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[5])
  );

  rxbf_clock_gate u_tile_gate_6 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[6])
  );

  rxbf_clock_gate u_tile_gate_7 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[7])
  );

  rxbf_clock_gate u_tile_gate_8 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[8])
  );

  rxbf_clock_gate u_tile_gate_9 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[9])
  );

  rxbf_clock_gate u_tile_gate_10 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[10])
  );

  rxbf_clock_gate u_tile_gate_11 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[11])
  );

  rxbf_clock_gate u_tile_gate_12 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[12])
  );

  rxbf_clock_gate u_tile_gate_13 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[13])
  );

  rxbf_clock_gate u_tile_gate_14 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[14])
  );

  rxbf_clock_gate u_tile_gate_15 (
    .clk         (clk),
    .enable      (tile_clock_on),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[15])
  );

  // SAMPLE COLUMNS
  // Cycle c of a frame carries patch row c[2:1] of tile row c[4:3], for columns 0 and 1 when c
  // is even and for columns 2 and 3 when it is odd.
  logic [TILES-1:0][4*SAMPLE_BITS-1:0] tile_smp_data;
  logic [TILES-1:0]                    tile_smp_we;
  logic [TILES-1:0][1:0]               tile_smp_row;
  logic [TILES-1:0]                    tile_seq_frame;
  logic [TILES-1:0]                    tile_seq_run;
  logic [TILES-1:0]                    tile_seq_swap;
  logic [3:0]                          head_valid;

  assign head_valid[0] = input_valid && (input_cycle[0] == 1'b0);

  rxbf_top_column u_column_0 (
    .row_clk        ({tile_clk[12], tile_clk[8], tile_clk[4], tile_clk[0]}),
    .rst_n          (core_rst_n),
    .head_data      (input_data[4*SAMPLE_BITS-1:0]),
    .head_valid     (head_valid[0]),
    .head_tile_row  (input_cycle[4:3]),
    .head_patch_row (input_cycle[2:1]),
    .launch_frame   ({launch_frame[12], launch_frame[8], launch_frame[4], launch_frame[0]}),
    .launch_run     ({launch_run[12], launch_run[8], launch_run[4], launch_run[0]}),
    .launch_swap    (launch_swap),
    .smp_data       ({tile_smp_data[12], tile_smp_data[8], tile_smp_data[4], tile_smp_data[0]}),
    .smp_we         ({tile_smp_we[12], tile_smp_we[8], tile_smp_we[4], tile_smp_we[0]}),
    .smp_row        ({tile_smp_row[12], tile_smp_row[8], tile_smp_row[4], tile_smp_row[0]}),
    .seq_frame      ({tile_seq_frame[12], tile_seq_frame[8], tile_seq_frame[4], tile_seq_frame[0]}),
    .seq_run        ({tile_seq_run[12], tile_seq_run[8], tile_seq_run[4], tile_seq_run[0]}),
    .seq_swap       ({tile_seq_swap[12], tile_seq_swap[8], tile_seq_swap[4], tile_seq_swap[0]})
  );

  assign head_valid[1] = input_valid && (input_cycle[0] == 1'b0);

  rxbf_top_column u_column_1 (
    .row_clk        ({tile_clk[13], tile_clk[9], tile_clk[5], tile_clk[1]}),
    .rst_n          (core_rst_n),
    .head_data      (input_data[8*SAMPLE_BITS-1:4*SAMPLE_BITS]),
    .head_valid     (head_valid[1]),
    .head_tile_row  (input_cycle[4:3]),
    .head_patch_row (input_cycle[2:1]),
    .launch_frame   ({launch_frame[13], launch_frame[9], launch_frame[5], launch_frame[1]}),
    .launch_run     ({launch_run[13], launch_run[9], launch_run[5], launch_run[1]}),
    .launch_swap    (launch_swap),
    .smp_data       ({tile_smp_data[13], tile_smp_data[9], tile_smp_data[5], tile_smp_data[1]}),
    .smp_we         ({tile_smp_we[13], tile_smp_we[9], tile_smp_we[5], tile_smp_we[1]}),
    .smp_row        ({tile_smp_row[13], tile_smp_row[9], tile_smp_row[5], tile_smp_row[1]}),
    .seq_frame      ({tile_seq_frame[13], tile_seq_frame[9], tile_seq_frame[5], tile_seq_frame[1]}),
    .seq_run        ({tile_seq_run[13], tile_seq_run[9], tile_seq_run[5], tile_seq_run[1]}),
    .seq_swap       ({tile_seq_swap[13], tile_seq_swap[9], tile_seq_swap[5], tile_seq_swap[1]})
  );

  assign head_valid[2] = input_valid && (input_cycle[0] == 1'b1);

  rxbf_top_column u_column_2 (
    .row_clk        ({tile_clk[14], tile_clk[10], tile_clk[6], tile_clk[2]}),
    .rst_n          (core_rst_n),
    .head_data      (input_data[4*SAMPLE_BITS-1:0]),
    .head_valid     (head_valid[2]),
    .head_tile_row  (input_cycle[4:3]),
    .head_patch_row (input_cycle[2:1]),
    .launch_frame   ({launch_frame[14], launch_frame[10], launch_frame[6], launch_frame[2]}),
    .launch_run     ({launch_run[14], launch_run[10], launch_run[6], launch_run[2]}),
    .launch_swap    (launch_swap),
    .smp_data       ({tile_smp_data[14], tile_smp_data[10], tile_smp_data[6], tile_smp_data[2]}),
    .smp_we         ({tile_smp_we[14], tile_smp_we[10], tile_smp_we[6], tile_smp_we[2]}),
    .smp_row        ({tile_smp_row[14], tile_smp_row[10], tile_smp_row[6], tile_smp_row[2]}),
    .seq_frame      ({tile_seq_frame[14], tile_seq_frame[10], tile_seq_frame[6], tile_seq_frame[2]}),
    .seq_run        ({tile_seq_run[14], tile_seq_run[10], tile_seq_run[6], tile_seq_run[2]}),
    .seq_swap       ({tile_seq_swap[14], tile_seq_swap[10], tile_seq_swap[6], tile_seq_swap[2]})
  );

  assign head_valid[3] = input_valid && (input_cycle[0] == 1'b1);

  rxbf_top_column u_column_3 (
    .row_clk        ({tile_clk[15], tile_clk[11], tile_clk[7], tile_clk[3]}),
    .rst_n          (core_rst_n),
    .head_data      (input_data[8*SAMPLE_BITS-1:4*SAMPLE_BITS]),
    .head_valid     (head_valid[3]),
    .head_tile_row  (input_cycle[4:3]),
    .head_patch_row (input_cycle[2:1]),
    .launch_frame   ({launch_frame[15], launch_frame[11], launch_frame[7], launch_frame[3]}),
    .launch_run     ({launch_run[15], launch_run[11], launch_run[7], launch_run[3]}),
    .launch_swap    (launch_swap),
    .smp_data       ({tile_smp_data[15], tile_smp_data[11], tile_smp_data[7], tile_smp_data[3]}),
    .smp_we         ({tile_smp_we[15], tile_smp_we[11], tile_smp_we[7], tile_smp_we[3]}),
    .smp_row        ({tile_smp_row[15], tile_smp_row[11], tile_smp_row[7], tile_smp_row[3]}),
    .seq_frame      ({tile_seq_frame[15], tile_seq_frame[11], tile_seq_frame[7], tile_seq_frame[3]}),
    .seq_run        ({tile_seq_run[15], tile_seq_run[11], tile_seq_run[7], tile_seq_run[3]}),
    .seq_swap       ({tile_seq_swap[15], tile_seq_swap[11], tile_seq_swap[7], tile_seq_swap[3]})
  );

  // GATHER
  logic [TILES-1:0][SUM_BITS-1:0] tile_bsum_data;
  logic [TILES-1:0]               tile_bsum_valid;

  rxbf_top_gather u_gather (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .tile_clk   (tile_clk),
    .tile_data  (tile_bsum_data),
    .tile_valid (tile_bsum_valid),
    .bsum_data  (bsum_data),
    .bsum_valid (bsum_valid),
    .bsum_first (bsum_first)
  );

  // STATUS COUNTERS
  logic [15:0] lines_gray;
  logic [15:0] ignored_gray;
  logic [15:0] dropped_gray;

  rxbf_top_gray_counter u_lines_counter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .increment  (line_started),
    .count_gray (lines_gray)
  );

  rxbf_top_gray_counter u_ignored_counter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .increment  (trigger_ignored),
    .count_gray (ignored_gray)
  );

  rxbf_top_gray_counter u_dropped_counter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .increment  (line_dropped),
    .count_gray (dropped_gray)
  );

  // RING BRIDGE
  logic [7:0] chain_in;
  logic       chain_in_valid;
  logic [7:0] chain_out;
  logic       chain_out_valid;

  rxbf_top_bridge u_bridge (
    .ring_clk        (ring_clk),
    .rst_n           (ring_reset_n),
    .ring_in         (ring_in),
    .ring_in_valid   (ring_in_valid),
    .ring_out        (ring_out),
    .ring_out_valid  (ring_out_valid),
    .chain_in        (chain_in),
    .chain_in_valid  (chain_in_valid),
    .chain_out       (chain_out),
    .chain_out_valid (chain_out_valid),
    .taken           (taken),
    .armed           (armed),
    .window_start    (window_start_shadow),
    .window_length   (window_length_shadow),
    .lines_gray      (lines_gray),
    .ignored_gray    (ignored_gray),
    .dropped_gray    (dropped_gray)
  );

  // RING CHAIN AND SCAN CHAINS
  // Top chain j (clk) runs through segments 4j to 4j + 3, where segment 3q + i is chain i of the
  // tile at ring position q. Top chain 12 + m (ring_clk) runs through chain 3 of the tiles at
  // ring positions 4m to 4m + 3.
  logic [TILES-1:0][7:0] tile_ring_in;
  logic [TILES-1:0]      tile_ring_in_valid;
  logic [TILES-1:0][7:0] tile_ring_out;
  logic [TILES-1:0]      tile_ring_out_valid;
  logic [TILES-1:0][3:0] tile_scan_in;
  logic [TILES-1:0][3:0] tile_scan_out;
  logic [3*TILES-1:0]    segment_in;
  logic [3*TILES-1:0]    segment_out;
  logic [TILES-1:0]      ring_segment_in;
  logic [TILES-1:0]      ring_segment_out;

  assign tile_ring_in[RING_ORDER[0]] = chain_in;
  assign tile_ring_in_valid[RING_ORDER[0]] = chain_in_valid;
  assign chain_out = tile_ring_out[RING_ORDER[TILES-1]];
  assign chain_out_valid = tile_ring_out_valid[RING_ORDER[TILES-1]];

  for (genvar position = 0; position < TILES; position++) begin : g_chain
    if (position > 0) begin : g_link
      assign tile_ring_in[RING_ORDER[position]] = tile_ring_out[RING_ORDER[position - 1]];
      assign tile_ring_in_valid[RING_ORDER[position]] = tile_ring_out_valid[RING_ORDER[position - 1]];
    end

    assign tile_scan_in[RING_ORDER[position]] = {ring_segment_in[position], segment_in[3 * position + 2],
                                                 segment_in[3 * position + 1], segment_in[3 * position]};
    assign segment_out[3 * position +: 3] = tile_scan_out[RING_ORDER[position]][2:0];
    assign ring_segment_out[position] = tile_scan_out[RING_ORDER[position]][3];
  end

  for (genvar chain = 0; chain < 12; chain++) begin : g_scan
    assign segment_in[4 * chain] = scan_in[chain];
    assign segment_in[4 * chain + 3 -: 3] = segment_out[4 * chain + 2 -: 3];
    assign scan_out[chain] = segment_out[4 * chain + 3];
  end

  for (genvar chain = 0; chain < 4; chain++) begin : g_ring_scan
    assign ring_segment_in[4 * chain] = scan_in[12 + chain];
    assign ring_segment_in[4 * chain + 3 -: 3] = ring_segment_out[4 * chain + 2 -: 3];
    assign scan_out[12 + chain] = ring_segment_out[4 * chain + 3];
  end

  // TILES
  rxbf_tile u_tile_0 (
    .clk            (tile_clk[0]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[0]),
    .smp_we         (tile_smp_we[0]),
    .smp_row        (tile_smp_row[0]),
    .seq_frame      (tile_seq_frame[0]),
    .seq_swap       (tile_seq_swap[0]),
    .seq_run        (tile_seq_run[0]),
    .bsum_data      (tile_bsum_data[0]),
    .bsum_valid     (tile_bsum_valid[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[0]),
    .ring_in_valid  (tile_ring_in_valid[0]),
    .ring_out       (tile_ring_out[0]),
    .ring_out_valid (tile_ring_out_valid[0]),
    .ring_node      (4'd0),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[0]),
    .scan_out       (tile_scan_out[0])
  );

  rxbf_tile u_tile_1 (
    .clk            (tile_clk[1]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[1]),
    .smp_we         (tile_smp_we[1]),
    .smp_row        (tile_smp_row[1]),
    .seq_frame      (tile_seq_frame[1]),
    .seq_swap       (tile_seq_swap[1]),
    .seq_run        (tile_seq_run[1]),
    .bsum_data      (tile_bsum_data[1]),
    .bsum_valid     (tile_bsum_valid[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[1]),
    .ring_in_valid  (tile_ring_in_valid[1]),
    .ring_out       (tile_ring_out[1]),
    .ring_out_valid (tile_ring_out_valid[1]),
    .ring_node      (4'd1),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[1]),
    .scan_out       (tile_scan_out[1])
  );

  rxbf_tile u_tile_2 (
    .clk            (tile_clk[2]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[2]),
    .smp_we         (tile_smp_we[2]),
    .smp_row        (tile_smp_row[2]),
    .seq_frame      (tile_seq_frame[2]),
    .seq_swap       (tile_seq_swap[2]),
    .seq_run        (tile_seq_run[2]),
    .bsum_data      (tile_bsum_data[2]),
    .bsum_valid     (tile_bsum_valid[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[2]),
    .ring_in_valid  (tile_ring_in_valid[2]),
    .ring_out       (tile_ring_out[2]),
    .ring_out_valid (tile_ring_out_valid[2]),
    .ring_node      (4'd2),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[2]),
    .scan_out       (tile_scan_out[2])
  );

  rxbf_tile u_tile_3 (
    .clk            (tile_clk[3]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[3]),
    .smp_we         (tile_smp_we[3]),
    .smp_row        (tile_smp_row[3]),
    .seq_frame      (tile_seq_frame[3]),
    .seq_swap       (tile_seq_swap[3]),
    .seq_run        (tile_seq_run[3]),
    .bsum_data      (tile_bsum_data[3]),
    .bsum_valid     (tile_bsum_valid[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[3]),
    .ring_in_valid  (tile_ring_in_valid[3]),
    .ring_out       (tile_ring_out[3]),
    .ring_out_valid (tile_ring_out_valid[3]),
    .ring_node      (4'd3),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[3]),
    .scan_out       (tile_scan_out[3])
  );

  rxbf_tile u_tile_4 (
    .clk            (tile_clk[4]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[4]),
    .smp_we         (tile_smp_we[4]),
    .smp_row        (tile_smp_row[4]),
    .seq_frame      (tile_seq_frame[4]),
    .seq_swap       (tile_seq_swap[4]),
    .seq_run        (tile_seq_run[4]),
    .bsum_data      (tile_bsum_data[4]),
    .bsum_valid     (tile_bsum_valid[4]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[4]),
    .ring_in_valid  (tile_ring_in_valid[4]),
    .ring_out       (tile_ring_out[4]),
    .ring_out_valid (tile_ring_out_valid[4]),
    .ring_node      (4'd4),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[4]),
    .scan_out       (tile_scan_out[4])
  );

  rxbf_tile u_tile_5 (
    .clk            (tile_clk[5]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[5]),
    .smp_we         (tile_smp_we[5]),
    .smp_row        (tile_smp_row[5]),
    .seq_frame      (tile_seq_frame[5]),
    .seq_swap       (tile_seq_swap[5]),
    .seq_run        (tile_seq_run[5]),
    .bsum_data      (tile_bsum_data[5]),
    .bsum_valid     (tile_bsum_valid[5]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[5]),
    .ring_in_valid  (tile_ring_in_valid[5]),
    .ring_out       (tile_ring_out[5]),
    .ring_out_valid (tile_ring_out_valid[5]),
    .ring_node      (4'd5),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[5]),
    .scan_out       (tile_scan_out[5])
  );

  rxbf_tile u_tile_6 (
    .clk            (tile_clk[6]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[6]),
    .smp_we         (tile_smp_we[6]),
    .smp_row        (tile_smp_row[6]),
    .seq_frame      (tile_seq_frame[6]),
    .seq_swap       (tile_seq_swap[6]),
    .seq_run        (tile_seq_run[6]),
    .bsum_data      (tile_bsum_data[6]),
    .bsum_valid     (tile_bsum_valid[6]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[6]),
    .ring_in_valid  (tile_ring_in_valid[6]),
    .ring_out       (tile_ring_out[6]),
    .ring_out_valid (tile_ring_out_valid[6]),
    .ring_node      (4'd6),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[6]),
    .scan_out       (tile_scan_out[6])
  );

  rxbf_tile u_tile_7 (
    .clk            (tile_clk[7]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[7]),
    .smp_we         (tile_smp_we[7]),
    .smp_row        (tile_smp_row[7]),
    .seq_frame      (tile_seq_frame[7]),
    .seq_swap       (tile_seq_swap[7]),
    .seq_run        (tile_seq_run[7]),
    .bsum_data      (tile_bsum_data[7]),
    .bsum_valid     (tile_bsum_valid[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[7]),
    .ring_in_valid  (tile_ring_in_valid[7]),
    .ring_out       (tile_ring_out[7]),
    .ring_out_valid (tile_ring_out_valid[7]),
    .ring_node      (4'd7),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[7]),
    .scan_out       (tile_scan_out[7])
  );

  rxbf_tile u_tile_8 (
    .clk            (tile_clk[8]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[8]),
    .smp_we         (tile_smp_we[8]),
    .smp_row        (tile_smp_row[8]),
    .seq_frame      (tile_seq_frame[8]),
    .seq_swap       (tile_seq_swap[8]),
    .seq_run        (tile_seq_run[8]),
    .bsum_data      (tile_bsum_data[8]),
    .bsum_valid     (tile_bsum_valid[8]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[8]),
    .ring_in_valid  (tile_ring_in_valid[8]),
    .ring_out       (tile_ring_out[8]),
    .ring_out_valid (tile_ring_out_valid[8]),
    .ring_node      (4'd8),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[8]),
    .scan_out       (tile_scan_out[8])
  );

  rxbf_tile u_tile_9 (
    .clk            (tile_clk[9]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[9]),
    .smp_we         (tile_smp_we[9]),
    .smp_row        (tile_smp_row[9]),
    .seq_frame      (tile_seq_frame[9]),
    .seq_swap       (tile_seq_swap[9]),
    .seq_run        (tile_seq_run[9]),
    .bsum_data      (tile_bsum_data[9]),
    .bsum_valid     (tile_bsum_valid[9]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[9]),
    .ring_in_valid  (tile_ring_in_valid[9]),
    .ring_out       (tile_ring_out[9]),
    .ring_out_valid (tile_ring_out_valid[9]),
    .ring_node      (4'd9),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[9]),
    .scan_out       (tile_scan_out[9])
  );

  rxbf_tile u_tile_10 (
    .clk            (tile_clk[10]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[10]),
    .smp_we         (tile_smp_we[10]),
    .smp_row        (tile_smp_row[10]),
    .seq_frame      (tile_seq_frame[10]),
    .seq_swap       (tile_seq_swap[10]),
    .seq_run        (tile_seq_run[10]),
    .bsum_data      (tile_bsum_data[10]),
    .bsum_valid     (tile_bsum_valid[10]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[10]),
    .ring_in_valid  (tile_ring_in_valid[10]),
    .ring_out       (tile_ring_out[10]),
    .ring_out_valid (tile_ring_out_valid[10]),
    .ring_node      (4'd10),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[10]),
    .scan_out       (tile_scan_out[10])
  );

  rxbf_tile u_tile_11 (
    .clk            (tile_clk[11]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[11]),
    .smp_we         (tile_smp_we[11]),
    .smp_row        (tile_smp_row[11]),
    .seq_frame      (tile_seq_frame[11]),
    .seq_swap       (tile_seq_swap[11]),
    .seq_run        (tile_seq_run[11]),
    .bsum_data      (tile_bsum_data[11]),
    .bsum_valid     (tile_bsum_valid[11]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[11]),
    .ring_in_valid  (tile_ring_in_valid[11]),
    .ring_out       (tile_ring_out[11]),
    .ring_out_valid (tile_ring_out_valid[11]),
    .ring_node      (4'd11),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[11]),
    .scan_out       (tile_scan_out[11])
  );

  rxbf_tile u_tile_12 (
    .clk            (tile_clk[12]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[12]),
    .smp_we         (tile_smp_we[12]),
    .smp_row        (tile_smp_row[12]),
    .seq_frame      (tile_seq_frame[12]),
    .seq_swap       (tile_seq_swap[12]),
    .seq_run        (tile_seq_run[12]),
    .bsum_data      (tile_bsum_data[12]),
    .bsum_valid     (tile_bsum_valid[12]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[12]),
    .ring_in_valid  (tile_ring_in_valid[12]),
    .ring_out       (tile_ring_out[12]),
    .ring_out_valid (tile_ring_out_valid[12]),
    .ring_node      (4'd12),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[12]),
    .scan_out       (tile_scan_out[12])
  );

  rxbf_tile u_tile_13 (
    .clk            (tile_clk[13]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[13]),
    .smp_we         (tile_smp_we[13]),
    .smp_row        (tile_smp_row[13]),
    .seq_frame      (tile_seq_frame[13]),
    .seq_swap       (tile_seq_swap[13]),
    .seq_run        (tile_seq_run[13]),
    .bsum_data      (tile_bsum_data[13]),
    .bsum_valid     (tile_bsum_valid[13]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[13]),
    .ring_in_valid  (tile_ring_in_valid[13]),
    .ring_out       (tile_ring_out[13]),
    .ring_out_valid (tile_ring_out_valid[13]),
    .ring_node      (4'd13),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[13]),
    .scan_out       (tile_scan_out[13])
  );

  rxbf_tile u_tile_14 (
    .clk            (tile_clk[14]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[14]),
    .smp_we         (tile_smp_we[14]),
    .smp_row        (tile_smp_row[14]),
    .seq_frame      (tile_seq_frame[14]),
    .seq_swap       (tile_seq_swap[14]),
    .seq_run        (tile_seq_run[14]),
    .bsum_data      (tile_bsum_data[14]),
    .bsum_valid     (tile_bsum_valid[14]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[14]),
    .ring_in_valid  (tile_ring_in_valid[14]),
    .ring_out       (tile_ring_out[14]),
    .ring_out_valid (tile_ring_out_valid[14]),
    .ring_node      (4'd14),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[14]),
    .scan_out       (tile_scan_out[14])
  );

  rxbf_tile u_tile_15 (
    .clk            (tile_clk[15]),
    .rst_n          (core_rst_n),
    .smp_data       (tile_smp_data[15]),
    .smp_we         (tile_smp_we[15]),
    .smp_row        (tile_smp_row[15]),
    .seq_frame      (tile_seq_frame[15]),
    .seq_swap       (tile_seq_swap[15]),
    .seq_run        (tile_seq_run[15]),
    .bsum_data      (tile_bsum_data[15]),
    .bsum_valid     (tile_bsum_valid[15]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in        (tile_ring_in[15]),
    .ring_in_valid  (tile_ring_in_valid[15]),
    .ring_out       (tile_ring_out[15]),
    .ring_out_valid (tile_ring_out_valid[15]),
    .ring_node      (4'd15),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[15]),
    .scan_out       (tile_scan_out[15])
  );

endmodule
