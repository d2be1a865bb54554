// Patch tile: delay lines, corner trackers and the two-beam delay-and-sum of one 4x4 patch.
module rxbf_tile
  import rxbf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [4*SAMPLE_BITS-1:0]   smp_data,
  input  logic                       smp_we,
  input  logic [1:0]                 smp_row,
  input  logic                       seq_frame,
  input  logic                       seq_swap,
  input  logic                       seq_run,
  output logic [SUM_BITS-1:0]        bsum_data,
  output logic                       bsum_valid,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic [7:0]                 ring_in,
  input  logic                       ring_in_valid,
  output logic [7:0]                 ring_out,
  output logic                       ring_out_valid,
  input  logic [3:0]                 ring_node,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out
);

  localparam int ROW_BITS = $clog2(BANK_DEPTH);

  // SCAN
  // The chains are stitched after synthesis, so the RTL leaves scan_in and scan_mode unread.
  assign scan_out = 4'd0;

  // INPUT REGISTERS
  // The sample word and row index load only with a write, to keep the column bus toggles out.
  logic                     sample_clk;
  logic [4*SAMPLE_BITS-1:0] smp_data_q;
  logic [1:0]               smp_row_q;
  logic                     smp_we_q;
  logic                     seq_frame_q;
  logic                     seq_swap_q;
  logic                     seq_run_q;

  rxbf_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (smp_we),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    smp_data_q <= smp_data;
    smp_row_q <= smp_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_we_q <= 1'b0;
      seq_frame_q <= 1'b0;
      seq_swap_q <= 1'b0;
      seq_run_q <= 1'b0;
    end else begin
      smp_we_q <= smp_we;
      seq_frame_q <= seq_frame;
      seq_swap_q <= seq_swap;
      seq_run_q <= seq_run;
    end
  end

  // RING NODE AND SHADOW REGISTERS
  logic [1:0][3:0][SEED_BITS-1:0]        seed_shadow;
  logic [1:0][TILE_ELEMENTS-1:0][7:0]    apodization_shadow;
  logic [1:0][7:0]                       offset_shadow;

  rxbf_tile_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_node      (ring_node),
    .corner_seed    (seed_shadow),
    .apodization    (apodization_shadow),
    .offset         (offset_shadow)
  );

  // ACTIVE COPIES
  // The shadows are written on ring_clk only while the line is not armed, and the swap that
  // copies them here comes after the armed handshake, so they are stable when sampled.
  logic                                  active_clk;
  logic [1:0][TILE_ELEMENTS-1:0][7:0]    apodization;
  logic [1:0][7:0]                       offset;

  rxbf_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (seq_swap_q),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    apodization <= apodization_shadow;
    offset <= offset_shadow;
  end

  // CORNER TRACKERS
  logic [1:0][3:0][DELAY_BITS-1:0] corner_delay;

  for (genvar beam = 0; beam < 2; beam++) begin : g_beam
    for (genvar corner = 0; corner < 4; corner++) begin : g_corner
      rxbf_tracker u_tracker (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (seq_swap_q),
        .run     (seq_run_q),
        .seed    (seed_shadow[beam][corner]),
        .delay   (corner_delay[beam][corner])
      );
    end
  end

  // DELAY LINES
  logic [SLOT_BITS-1:0]             write_slot;
  logic [3:0]                       read_element;
  logic [3:0][ROW_BITS-1:0]         bank_row;
  logic [3:0][SAMPLE_BITS-1:0]      bank_sample;

  rxbf_tile_delay_lines u_delay_lines (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (smp_we_q),
    .write_row    (smp_row_q),
    .write_data   (smp_data_q),
    .write_slot   (write_slot),
    .read_element (read_element),
    .read_row     (bank_row),
    .read_data    (bank_sample)
  );

  // SNAPSHOT
  // The corner delays and the write slot of the frame are held for its 32 element-beams.
  logic                             snapshot_clk;
  logic [1:0][3:0][DELAY_BITS-1:0]  snapshot;
  logic [SLOT_BITS-1:0]             frame_slot;

  rxbf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (seq_frame_q),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= corner_delay;
    frame_slot <= write_slot;
  end

  // ELEMENT SEQUENCE
  // Stage s holds element-beam j of the frame in element_beam[s], with i = j / 2 and beam j % 2.
  logic [8:1]           stage_valid;
  logic [4:0]           element_beam [1:8];
  logic [SLOT_BITS-1:0] frame_slot_2;
  logic [SLOT_BITS-1:0] frame_slot_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      element_beam[1] <= 5'd0;
    end else begin
      stage_valid[8:2] <= stage_valid[7:1];
      if (seq_frame_q) begin
        stage_valid[1] <= 1'b1;
        element_beam[1] <= 5'd0;
      end else if (stage_valid[1]) begin
        stage_valid[1] <= (element_beam[1] != 5'd31);
        element_beam[1] <= element_beam[1] + 5'd1;
      end
    end
    for (int stage = 2; stage <= 8; stage++) begin
      element_beam[stage] <= element_beam[stage-1];
    end
    frame_slot_2 <= frame_slot;
    frame_slot_3 <= frame_slot_2;
  end

  // STAGES 1 AND 2: INTERPOLATION
  logic signed [12:0] fine_delay;

  rxbf_tile_interpolator u_interpolator (
    .clk          (clk),
    .corner_delay (snapshot),
    .offset       (offset),
    .beam_1       (element_beam[1][0]),
    .column_1     (element_beam[1][2:1]),
    .row_2        (element_beam[2][4:3]),
    .fine_delay   (fine_delay)
  );

  // STAGE 3: CLAMP AND TAP SLOTS
  logic [2:0] phase;
  logic [1:0] rotation;
  logic       clamped_4;

  rxbf_tile_tap_select u_tap_select (
    .clk        (clk),
    .fine_delay (fine_delay),
    .frame_slot (frame_slot_3),
    .phase      (phase),
    .clamped    (clamped_4),
    .rotation   (rotation),
    .bank_row   (bank_row)
  );

  // CLAMP FLAG
  // The flag follows its element-beam to stage 6, where it zeroes the weight.
  logic clamped_5;
  logic clamped_6;

  always_ff @(posedge clk) begin
    clamped_5 <= clamped_4;
    clamped_6 <= clamped_5;
  end

  // STAGE 4: BANK READ, STAGES 5 AND 6: FILTER
  logic signed [10:0] filtered;

  assign read_element = element_beam[4][4:1];

  rxbf_tile_filter u_filter (
    .clk      (clk),
    .phase    (phase),
    .rotation (rotation),
    .sample   (bank_sample),
    .filtered (filtered)
  );

  // STAGES 7 TO 9: APODIZATION, SUMS AND OUTPUT
  rxbf_tile_accumulator u_accumulator (
    .clk            (clk),
    .rst_n          (rst_n),
    .apodization    (apodization),
    .element_beam_6 (element_beam[6]),
    .mute_6         (clamped_6),
    .filtered       (filtered),
    .valid_8        (stage_valid[8]),
    .element_beam_8 (element_beam[8]),
    .bsum_data      (bsum_data),
    .bsum_valid     (bsum_valid)
  );

endmodule
