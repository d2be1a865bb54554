// Sample delay lines of a tile in flops, written a patch row at a time and read one word per bank.
module rxbf_tile_delay_lines
  import rxbf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               write_enable,
  input  logic [1:0]                         write_row,
  input  logic [4*SAMPLE_BITS-1:0]           write_data,
  output logic [SLOT_BITS-1:0]               write_slot,
  input  logic [3:0]                         read_element,
  input  logic [3:0][$clog2(BANK_DEPTH)-1:0] read_row,      // per bank
  output logic [3:0][SAMPLE_BITS-1:0]        read_data      // per bank, registered
);

  // WRITE SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (write_enable && (write_row == 2'd3)) begin
      write_slot <= (write_slot == SLOT_BITS'(LINE_DEPTH - 1)) ? '0 : write_slot + SLOT_BITS'(1);
    end
  end

  // STORAGE
  // One clock gate per patch row and slot, so a write clocks only the 40 flops it fills.
  logic [4*SAMPLE_BITS-1:0] group_word [4][LINE_DEPTH];

  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar slot = 0; slot < LINE_DEPTH; slot++) begin : g_slot
      logic                     gated_clk;
      logic [4*SAMPLE_BITS-1:0] word;

      rxbf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_enable && (write_row == 2'(row)) && (write_slot == SLOT_BITS'(slot))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= write_data;
      end

      assign group_word[row][slot] = word;
    end
  end

  // BANK READ
  // Slot s lies in bank s % 4 at row s / 4, and element 4r + c is column c of patch row r.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [SAMPLE_BITS-1:0] bank_word [TILE_ELEMENTS][BANK_DEPTH];

    for (genvar element = 0; element < TILE_ELEMENTS; element++) begin : g_element
      for (genvar bank_row = 0; bank_row < BANK_DEPTH; bank_row++) begin : g_bank_row
        assign bank_word[element][bank_row] =
          group_word[element / 4][4 * bank_row + bank][SAMPLE_BITS * (element % 4) +: SAMPLE_BITS];
      end
    end

    always_ff @(posedge clk) begin
      read_data[bank] <= bank_word[read_element][read_row[bank]];
    end
  end

endmodule
