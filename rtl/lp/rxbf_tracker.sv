// Corner delay tracker that advances one depth step per clock by a midpoint recursion.
//
// Low-power build: the recursion's registers are clocked apart. Each step changes m and one of
// a0 and a1, and t only with a1, so a0 has a clock gate that opens on a step that advances the
// path, a1 and t one that opens on a step that holds it, and m one that opens on every step. Their
// values, cycle by cycle, are those of the tracker of releases 1.0 and 1.1, which has one gate.
module rxbf_tracker
  import rxbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         load,
  input  logic                         run,
  input  logic [3*TRACK_BITS+DELAY_BITS-1:0] seed,  // {A1, A0, M, T}
  output logic signed [DELAY_BITS-1:0] delay
);

  // RECURSION
  logic signed [TRACK_BITS-1:0] m;               // midpoint decision variable
  logic signed [TRACK_BITS-1:0] a0;              // increment of m while the path holds
  logic signed [TRACK_BITS-1:0] a1;              // increment of m when the path advances
  logic signed [DELAY_BITS-1:0] t;               // corner delay in 1/32 sample
  logic signed [TRACK_BITS-1:0] seed_a1;
  logic signed [TRACK_BITS-1:0] seed_a0;
  logic signed [TRACK_BITS-1:0] seed_m;
  logic signed [DELAY_BITS-1:0] seed_t;
  logic signed [TRACK_BITS-1:0] m_plus_a0;
  logic signed [TRACK_BITS-1:0] m_plus_a1;
  logic                         advance;

  assign {seed_a1, seed_a0, seed_m, seed_t} = seed;
  assign m_plus_a0 = m + a0;
  assign m_plus_a1 = m + a1;
  assign advance = m[TRACK_BITS-1];

  // CLOCK GATES
  logic m_clk;
  logic a0_clk;
  logic a1_clk;

  rxbf_clock_gate u_m_gate (
    .clk         (clk),
    .enable      (load | run),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  rxbf_clock_gate u_a0_gate (
    .clk         (clk),
    .enable      (load | (run & advance)),
    .test_enable (scan_en),
    .gated_clk   (a0_clk)
  );

  rxbf_clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (load | (run & !advance)),
    .test_enable (scan_en),
    .gated_clk   (a1_clk)
  );

  // The loop is kept to one add and the sign select, because 128 copies must close at the full clock.
  always_ff @(posedge m_clk) begin
    if (load) begin
      m <= seed_m;
    end else if (advance) begin
      m <= m_plus_a1;
    end else begin
      m <= m_plus_a0;
    end
  end

  always_ff @(posedge a0_clk) begin
    if (load) begin
      a0 <= seed_a0;
    end else begin
      a0 <= a0 - TRACK_BITS'(4);
    end
  end

  always_ff @(posedge a1_clk) begin
    if (load) begin
      a1 <= seed_a1;
      t <= seed_t;
    end else begin
      a1 <= a1 - TRACK_BITS'(4);
      t <= t + DELAY_BITS'(1);
    end
  end

  assign delay = t;

endmodule
