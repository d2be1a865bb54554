// Tile clock activity of the top bench after each core reset.
module clock_activity_tb;

  rxbf_top_tb bench ();

  // WINDOWS
  // The synchronized reset releases on the second clk edge after rst_n rises, and the tile clocks
  // may pass the edge after that. A window opens behind that third edge and closes at the second
  // strobe after the next trigger, ahead of the earliest pre-roll of its line. In it the tile
  // clocks may run only for the swap's burst.
  localparam int LAST_RESET_EDGE = 3;
  localparam int SWAP_CLOCK_EDGES = 8;

  bit released;
  bit counting;
  bit triggered;
  int release_edges;
  int strobes_after_trigger;
  int windows;
  int closed_by_trigger;
  int window_cycles;
  int window_edges [16];
  int most_edges;

  task automatic close_window();
    foreach (window_edges[tile]) begin
      if (window_edges[tile] > most_edges) most_edges = window_edges[tile];
      window_edges[tile] = 0;
    end
    counting = 0;
  endtask

  always @(posedge bench.rst_n) begin
    released = 1;
    triggered = 0;
    release_edges = 0;
    strobes_after_trigger = 0;
  end

  always @(negedge bench.rst_n) begin
    if (counting) close_window();
    released = 0;
  end

  always @(posedge bench.clk) begin
    if (released) begin
      release_edges++;
      if (!triggered && bench.smp_line === 1'b1) triggered = 1;
      else if (triggered && bench.smp_strobe === 1'b1) strobes_after_trigger++;
    end
  end

  // The window opens and closes on the falling edge, so that no rising edge of a gated clock
  // races it.
  always @(negedge bench.clk) begin
    if (released && !counting && release_edges >= LAST_RESET_EDGE) begin
      counting = 1;
      windows++;
    end else if (counting && triggered && strobes_after_trigger >= 2) begin
      close_window();
      closed_by_trigger++;
      released = 0;
    end else if (counting) begin
      window_cycles++;
    end
  end

  for (genvar tile = 0; tile < 16; tile++) begin : g_tile
    always @(posedge bench.dut.tile_clk[tile])
      if (counting) window_edges[tile]++;
  end

  final begin
    if (counting) close_window();
    $display("CLOCK-ACTIVITY windows %0d triggered %0d cycles %0d most_edges %0d allowed %0d",
             windows, closed_by_trigger, window_cycles, most_edges, SWAP_CLOCK_EDGES);
  end

endmodule
