// Clamp of the element delay, its flag, and the bank rows and coefficient rotation of its four taps.
module rxbf_tile_tap_select
  import rxbf_pkg::*;
(
  input  logic                                clk,
  input  logic signed [12:0]                  fine_delay,    // 1/8 sample, stage 3
  input  logic [SLOT_BITS-1:0]                frame_slot,    // write slot latched with the frame
  output logic [2:0]                          phase,         // stage 4
  output logic                                clamped,       // stage 4, delay outside the range
  output logic [1:0]                          rotation,      // bank of tap 0
  output logic [3:0][$clog2(BANK_DEPTH)-1:0]  bank_row       // per bank
);

  localparam int ROW_BITS = $clog2(BANK_DEPTH);
  localparam int MAX_DELAY = LINE_DEPTH - 4;
  localparam int INTEGER_BITS = $clog2(MAX_DELAY + 1);
  localparam int DIFFERENCE_BITS = SLOT_BITS + 1;

  // CLAMP
  logic [INTEGER_BITS-1:0] integer_delay;
  logic [2:0]              fraction;
  logic                    out_of_range;

  always_comb begin
    if (fine_delay < 13'sd8) begin
      integer_delay = INTEGER_BITS'(1);
      fraction = 3'd0;
      out_of_range = 1'b1;
    end else if (fine_delay > signed'(13'(8 * MAX_DELAY + 7))) begin
      integer_delay = INTEGER_BITS'(MAX_DELAY);
      fraction = 3'd7;
      out_of_range = 1'b1;
    end else begin
      integer_delay = fine_delay[INTEGER_BITS+2:3];
      fraction = fine_delay[2:0];
      out_of_range = 1'b0;
    end
  end

  // TAP SLOTS
  // Tap 0 reads age D - 1, which is the slot D places before the write slot of the frame.
  // The four taps take slots q, q - 1, q - 2 and q - 3, one in each bank.
  logic signed [DIFFERENCE_BITS-1:0] difference;
  logic [SLOT_BITS-1:0]              tap_slot;
  logic [ROW_BITS-1:0]               row_high;
  logic [ROW_BITS-1:0]               row_low;

  assign difference = signed'(DIFFERENCE_BITS'(frame_slot)) - signed'(DIFFERENCE_BITS'(integer_delay));
  assign tap_slot = (difference < 0) ? SLOT_BITS'(difference + DIFFERENCE_BITS'(LINE_DEPTH))
                                     : SLOT_BITS'(difference);
  assign row_high = ROW_BITS'(tap_slot >> 2);
  assign row_low = (row_high == '0) ? ROW_BITS'(BANK_DEPTH - 1) : row_high - ROW_BITS'(1);

  always_ff @(posedge clk) begin
    phase <= fraction;
    clamped <= out_of_range;
    rotation <= tap_slot[1:0];
    for (int bank = 0; bank < 4; bank++) begin
      bank_row[bank] <= (2'(bank) <= tap_slot[1:0]) ? row_high : row_low;
    end
  end

endmodule
