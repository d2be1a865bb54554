// Corner delay tracker that advances one depth step per clock by a midpoint recursion.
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

  // CLOCK GATE
  logic gated_clk;

  rxbf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load | run),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RECURSION
  logic signed [TRACK_BITS-1:0] m;               // midpoint decision variable
  logic signed [TRACK_BITS-1:0] a0;              // increment of m while the path holds
  logic signed [TRACK_BITS-1:0] a1;              // increment of m when the path advances
  logic signed [DELAY_BITS-1:0] t;               // corner delay in 1/32 sample
  logic signed [TRACK_BITS-1:0] m_plus_a0;
  logic signed [TRACK_BITS-1:0] m_plus_a1;
  logic                         advance;

  assign m_plus_a0 = m + a0;
  assign m_plus_a1 = m + a1;
  assign advance = m[TRACK_BITS-1];

  // The loop is kept to one add and the sign select, because 128 copies must close at the full clock.
  always_ff @(posedge gated_clk) begin
    if (load) begin
      {a1, a0, m, t} <= seed;
    end else if (advance) begin
      m <= m_plus_a1;
      a0 <= a0 - TRACK_BITS'(4);
    end else begin
      m <= m_plus_a0;
      a1 <= a1 - TRACK_BITS'(4);
      t <= t + DELAY_BITS'(1);
    end
  end

  assign delay = t;

endmodule
