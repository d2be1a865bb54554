// Ring bridge with the host ports, the top registers, arm and status, and both ends of the tile chain.
module rxbf_top_bridge
  import rxbf_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  output logic [7:0]  chain_in,             // to the first tile of the chain
  output logic        chain_in_valid,
  input  logic [7:0]  chain_out,            // from the last tile of the chain
  input  logic        chain_out_valid,
  input  logic        taken,                // clk domain
  output logic        armed,
  output logic [13:0] window_start,         // shadows, as far as an armed line uses them
  output logic [13:0] window_length,
  input  logic [15:0] lines_gray,           // clk domain
  input  logic [15:0] ignored_gray,
  input  logic [15:0] dropped_gray
);

  localparam logic [7:0] OPCODE_CORNER = 8'h10;
  localparam logic [7:0] OPCODE_APOD = 8'h20;
  localparam logic [7:0] OPCODE_OFFSET = 8'h30;
  localparam logic [7:0] OPCODE_TOPWR = 8'h40;
  localparam logic [7:0] OPCODE_ARM = 8'h50;
  localparam logic [7:0] OPCODE_READ = 8'h60;
  localparam logic [7:0] OPCODE_CLEAR = 8'h70;
  localparam int WINDOW_END_MAX = 16383;

  // INPUT REGISTER
  logic [7:0] in_byte;
  logic       in_valid;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_byte <= ring_in;
  end

  // PARSER
  logic [7:0] opcode;
  logic [7:0] address;
  logic       payload_valid;
  logic [4:0] payload_index;
  logic       packet_done;
  logic       cut;
  logic       bad;

  rxbf_ring_parser u_parser (
    .clk           (ring_clk),
    .rst_n         (rst_n),
    .byte_in       (in_byte),
    .valid_in      (in_valid),
    .opcode        (opcode),
    .address       (address),
    .payload_valid (payload_valid),
    .payload_index (payload_index),
    .packet_done   (packet_done),
    .cut           (cut),
    .bad           (bad)
  );

  // PACKET START
  // Any gap in the valid run or the last byte of a packet ends it, so the next valid byte is an
  // opcode. This is known before the parser has registered the opcode.
  logic expect_opcode;
  logic packet_start;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      expect_opcode <= 1'b1;
    end else begin
      expect_opcode <= !in_valid || packet_done;
    end
  end

  assign packet_start = in_valid && expect_opcode;

  // REFUSED WRITES
  // Writes are refused from the accepted ARM on, while it still travels round the chain.
  logic arming;
  logic write_opcode;
  logic refuse;
  logic dropping;
  logic drop_byte;

  assign write_opcode = (in_byte == OPCODE_CORNER) || (in_byte == OPCODE_APOD)
                     || (in_byte == OPCODE_OFFSET) || (in_byte == OPCODE_TOPWR);
  assign refuse = packet_start && (armed || arming) && write_opcode;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (packet_start) begin
      dropping <= refuse;
    end
  end

  assign drop_byte = packet_start ? refuse : dropping;

  // TOP REGISTER WRITES
  // The shadows are written byte by byte as the payload arrives and are kept through resets.
  logic [15:0] start_shadow;
  logic [15:0] length_shadow;
  logic        top_write;

  assign top_write = payload_valid && (opcode == OPCODE_TOPWR) && !dropping;

  always_ff @(posedge ring_clk) begin
    if (top_write && (address == 8'd0) && (payload_index == 5'd0)) begin
      start_shadow[7:0] <= in_byte;
    end
    if (top_write && (address == 8'd0) && (payload_index == 5'd1)) begin
      start_shadow[15:8] <= in_byte;
    end
    if (top_write && (address == 8'd1) && (payload_index == 5'd0)) begin
      length_shadow[7:0] <= in_byte;
    end
    if (top_write && (address == 8'd1) && (payload_index == 5'd1)) begin
      length_shadow[15:8] <= in_byte;
    end
  end

  assign window_start = start_shadow[13:0];
  assign window_length = length_shadow[13:0];

  // STATUS COUNTERS
  // Each Gray bit enters ring_clk through its own two-flop synchroniser. A count step changes one
  // bit, but a core reset clears a count in one clk cycle and may change many, so a sample taken
  // while those bits are on their way can mix the old and the cleared count. The bits of one
  // change arrive within one clk period of each other, far less than a ring_clk cycle, so only one
  // sample can be mixed: a count is taken when two consecutive samples agree, and the last one
  // taken is held while they differ.
  logic [15:0] lines_sync;
  logic [15:0] ignored_sync;
  logic [15:0] dropped_sync;
  logic [15:0] lines_last;
  logic [15:0] ignored_last;
  logic [15:0] dropped_last;
  logic [15:0] lines_held;
  logic [15:0] ignored_held;
  logic [15:0] dropped_held;
  logic [15:0] lines_agreed;
  logic [15:0] ignored_agreed;
  logic [15:0] dropped_agreed;

  for (genvar position = 0; position < 16; position++) begin : g_count_sync
    rxbf_sync u_lines_sync (
      .clk      (ring_clk),
      .async_in (lines_gray[position]),
      .sync_out (lines_sync[position])
    );

    rxbf_sync u_ignored_sync (
      .clk      (ring_clk),
      .async_in (ignored_gray[position]),
      .sync_out (ignored_sync[position])
    );

    rxbf_sync u_dropped_sync (
      .clk      (ring_clk),
      .async_in (dropped_gray[position]),
      .sync_out (dropped_sync[position])
    );
  end

  assign lines_agreed = (lines_sync == lines_last) ? lines_sync : lines_held;
  assign ignored_agreed = (ignored_sync == ignored_last) ? ignored_sync : ignored_held;
  assign dropped_agreed = (dropped_sync == dropped_last) ? dropped_sync : dropped_held;

  // The samples and held counts have no reset: a ring reset keeps the counts.
  always_ff @(posedge ring_clk) begin
    lines_last <= lines_sync;
    ignored_last <= ignored_sync;
    dropped_last <= dropped_sync;
    lines_held <= lines_agreed;
    ignored_held <= ignored_agreed;
    dropped_held <= dropped_agreed;
  end

  // ARM AND FLAGS
  logic        taken_sync;
  logic        cut_flag;
  logic        bad_flag;
  logic        refused_flag;
  logic [2:0]  arm_code;
  logic [2:0]  arm_check;
  logic [16:0] window_end;
  logic        arm_request;
  logic        clear_request;

  rxbf_sync u_taken_sync (
    .clk      (ring_clk),
    .async_in (taken),
    .sync_out (taken_sync)
  );

  assign window_end = {1'b0, start_shadow} + {1'b0, length_shadow};
  assign arm_request = packet_done && (opcode == OPCODE_ARM);
  assign clear_request = packet_done && (opcode == OPCODE_CLEAR);

  // The lowest failing code is reported.
  always_comb begin
    if (start_shadow < 16'(LINE_DEPTH + 4)) begin
      arm_check = 3'd1;
    end else if (length_shadow == 16'd0) begin
      arm_check = 3'd2;
    end else if (window_end > 17'(WINDOW_END_MAX)) begin
      arm_check = 3'd3;
    end else if (cut_flag || bad_flag) begin
      arm_check = 3'd4;
    end else if (armed || arming || taken_sync) begin
      arm_check = 3'd5;
    end else begin
      arm_check = 3'd0;
    end
  end

  // RETURNING ARM
  // An accepted ARM raises armed only when it comes back from the last tile, since every byte
  // sent ahead of it has then reached its shadows. ARMs refused just before it may still be in
  // the chain, so the bridge counts the ARMs in flight and skips those ahead of the accepted one.
  logic [7:0] return_opcode;
  logic       return_done;
  logic       arm_returned;
  logic [3:0] arms_in_chain;
  logic [3:0] arms_ahead;

  rxbf_ring_parser u_return_parser (
    .clk           (ring_clk),
    .rst_n         (rst_n),
    .byte_in       (chain_out),
    .valid_in      (chain_out_valid),
    .opcode        (return_opcode),
    .address       (),
    .payload_valid (),
    .payload_index (),
    .packet_done   (return_done),
    .cut           (),
    .bad           ()
  );

  assign arm_returned = return_done && (return_opcode == OPCODE_ARM);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      arms_in_chain <= 4'd0;
    end else if (arm_request && !arm_returned) begin
      arms_in_chain <= arms_in_chain + 4'd1;
    end else if (arm_returned && !arm_request) begin
      arms_in_chain <= arms_in_chain - 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      arming <= 1'b0;
      arms_ahead <= 4'd0;
    end else if (arm_request && (arm_check == 3'd0)) begin
      arming <= 1'b1;
      arms_ahead <= arms_in_chain - {3'd0, arm_returned};
    end else if (arming && arm_returned) begin
      arming <= (arms_ahead != 4'd0);
      arms_ahead <= arms_ahead - 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      cut_flag <= 1'b0;
      bad_flag <= 1'b0;
      refused_flag <= 1'b0;
      arm_code <= 3'd0;
    end else begin
      if (arming && arm_returned && (arms_ahead == 4'd0)) begin
        armed <= 1'b1;
      end else if (taken_sync) begin
        armed <= 1'b0;
      end
      if (clear_request) begin
        cut_flag <= 1'b0;
        bad_flag <= 1'b0;
        refused_flag <= 1'b0;
        arm_code <= 3'd0;
      end else begin
        if (cut) begin
          cut_flag <= 1'b1;
        end
        if (bad) begin
          bad_flag <= 1'b1;
        end
        if (refuse) begin
          refused_flag <= 1'b1;
        end
        if (arm_request) begin
          arm_code <= arm_check;
        end
      end
    end
  end

  // READ
  // Both payload bytes come from one sample of the register, taken at the first of them.
  logic [15:0] status;
  logic [15:0] read_value;
  logic [15:0] count_gray;
  logic [15:0] count_value;
  logic [7:0]  read_high;
  logic        read_low_byte;
  logic        read_high_byte;

  // The host sees an accepted ARM as armed at once, before the line can be started.
  assign status = {8'(LINE_DEPTH), arm_code, refused_flag, bad_flag, cut_flag, taken_sync, armed || arming};
  assign read_low_byte = payload_valid && (opcode == OPCODE_READ) && (payload_index == 5'd0);
  assign read_high_byte = payload_valid && (opcode == OPCODE_READ) && (payload_index == 5'd1);

  // One Gray decoder serves the three counts.
  always_comb begin
    case (address)
      8'd3:    count_gray = lines_agreed;
      8'd4:    count_gray = ignored_agreed;
      8'd5:    count_gray = dropped_agreed;
      default: count_gray = 16'd0;
    endcase
  end

  for (genvar position = 0; position < 16; position++) begin : g_count_binary
    assign count_value[position] = ^count_gray[15:position];
  end

  always_comb begin
    case (address)
      8'd0:    read_value = start_shadow;
      8'd1:    read_value = length_shadow;
      8'd2:    read_value = status;
      8'd3:    read_value = count_value;
      8'd4:    read_value = count_value;
      8'd5:    read_value = count_value;
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (read_low_byte) begin
      read_high <= read_value[15:8];
    end
  end

  // CHAIN ENTRY
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      chain_in_valid <= 1'b0;
    end else begin
      chain_in_valid <= in_valid && !drop_byte;
    end
    if (read_low_byte) begin
      chain_in <= read_value[7:0];
    end else if (read_high_byte) begin
      chain_in <= read_high;
    end else begin
      chain_in <= in_byte;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out <= 8'd0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out <= chain_out;
      ring_out_valid <= chain_out_valid;
    end
  end

endmodule
