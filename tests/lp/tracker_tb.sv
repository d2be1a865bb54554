// Cycle-by-cycle comparison of the low-power build's corner tracker with release 1.1's.
//
// Both trackers take the same random seeds, loads and steps, with scan_en held low as in mission
// mode, and their four recursion registers and the delay output are compared after every clock
// edge. The seeds are random over all their bits, so every bit of each load is seen at 0 and at 1,
// unlike the seeds of the line cases, whose M is a small negative number. The reference is release
// 1.1's rxbf_tracker, renamed rxbf_tracker_ref by the script that runs this bench.
`timescale 1ns / 1ps
module tracker_tb;
  import rxbf_pkg::*;

  logic                         clk = 1'b0;
  logic                         scan_en = 1'b0;
  logic                         load;
  logic                         run;
  logic [SEED_BITS-1:0]         seed;
  logic signed [DELAY_BITS-1:0] delay_lp;
  logic signed [DELAY_BITS-1:0] delay_ref;

  rxbf_tracker     u_lp  (.clk, .scan_en, .load, .run, .seed, .delay(delay_lp));
  rxbf_tracker_ref u_ref (.clk, .scan_en, .load, .run, .seed, .delay(delay_ref));

  always #0.5 clk = ~clk;

  int unsigned cycles;
  int unsigned loads;
  int unsigned steps;
  int unsigned advances;
  int unsigned mismatches;
  int unsigned seed_bit_ones [SEED_BITS];
  int unsigned seed_bit_zeros [SEED_BITS];
  int unsigned total_cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", total_cycles)) begin
      total_cycles = 20000;
    end
    load = 1'b1;
    run = 1'b0;
    seed = '0;
    for (cycles = 0; cycles < total_cycles; cycles++) begin
      // Inputs change after the falling edge; a load every 16 cycles or so, steps three in four.
      @(negedge clk);
      load = (cycles == 0) || ($urandom_range(15) == 0);
      run = ($urandom_range(3) != 0);
      seed = {$urandom, $urandom, $urandom};
      if (load) begin
        loads++;
        for (int bit_index = 0; bit_index < SEED_BITS; bit_index++) begin
          if (seed[bit_index]) seed_bit_ones[bit_index]++;
          else seed_bit_zeros[bit_index]++;
        end
      end else if (run) begin
        steps++;
        if (u_ref.m[TRACK_BITS-1]) advances++;
      end
      @(posedge clk);
      #0.1;
      if (u_lp.m !== u_ref.m || u_lp.a0 !== u_ref.a0 || u_lp.a1 !== u_ref.a1 || u_lp.t !== u_ref.t
          || delay_lp !== delay_ref) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("MISMATCH cycle %0d load %b run %b: m %h/%h a0 %h/%h a1 %h/%h t %h/%h", cycles, load,
                   run, u_lp.m, u_ref.m, u_lp.a0, u_ref.a0, u_lp.a1, u_ref.a1, u_lp.t, u_ref.t);
        end
      end
    end
    for (int bit_index = 0; bit_index < SEED_BITS; bit_index++) begin
      if (seed_bit_ones[bit_index] == 0 || seed_bit_zeros[bit_index] == 0) begin
        $display("SEED BIT %0d never seen at both values", bit_index);
        mismatches++;
      end
    end
    $display("FIGURE cycles %0d loads %0d steps %0d advances %0d mismatches %0d", cycles, loads, steps,
             advances, mismatches);
    if (mismatches == 0 && steps > 0 && advances > 0 && advances < steps) begin
      $display("TRACKER PASS");
    end else begin
      $display("TRACKER FAIL");
    end
    $finish;
  end
endmodule
