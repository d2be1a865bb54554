// Register ring node of a tile, holding the shadow copies of the line configuration.
module rxbf_tile_ring_node
  import rxbf_pkg::*;
(
  input  logic                                         ring_clk,
  input  logic                                         ring_rst_n,
  input  logic                                         scan_en,
  input  logic [7:0]                                   ring_in,
  input  logic                                         ring_in_valid,
  output logic [7:0]                                   ring_out,
  output logic                                         ring_out_valid,
  input  logic [3:0]                                   ring_node,
  output logic [1:0][3:0][3*TRACK_BITS+DELAY_BITS-1:0] corner_seed,   // beam, corner
  output logic [1:0][TILE_ELEMENTS-1:0][7:0]           apodization,   // beam, element
  output logic [1:0][7:0]                              offset         // beam, whole samples
);

  localparam logic [7:0] OPCODE_CORNER = 8'h10;
  localparam logic [7:0] OPCODE_APOD = 8'h20;
  localparam logic [7:0] OPCODE_OFFSET = 8'h30;

  // PASS-THROUGH
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= 8'd0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out <= ring_in;
      ring_out_valid <= ring_in_valid;
    end
  end

  // PARSER
  logic [7:0] opcode;
  logic [7:0] address;
  logic       payload_valid;
  logic [4:0] payload_index;

  rxbf_ring_parser u_parser (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .byte_in       (ring_out),
    .valid_in      (ring_out_valid),
    .opcode        (opcode),
    .address       (address),
    .payload_valid (payload_valid),
    .payload_index (payload_index),
    .packet_done   (),
    .cut           (),
    .bad           ()
  );

  // ADDRESS DECODE
  // Only the bits that name a corner point, a node or a beam are decoded, and the reserved
  // address bits are ignored.
  logic [2:0] column;
  logic [2:0] row;
  logic       west;
  logic       east;
  logic       north;
  logic       south;
  logic       node_match;
  logic       corner_write;
  logic       apod_write;
  logic       offset_write;

  assign column = {1'b0, ring_node[1:0]};
  assign row = {1'b0, ring_node[3:2]};
  assign west = (address[2:0] == column);
  assign east = (address[2:0] == column + 3'd1);
  assign north = (address[6:4] == row);
  assign south = (address[6:4] == row + 3'd1);
  assign node_match = (address[3:0] == ring_node);
  assign corner_write = payload_valid && (opcode == OPCODE_CORNER);
  assign apod_write = payload_valid && (opcode == OPCODE_APOD) && node_match;
  assign offset_write = payload_valid && (opcode == OPCODE_OFFSET) && node_match;

  // SHADOW REGISTERS
  // Every payload byte has its own clock gate and takes the ring byte directly, so the shadows
  // need no load multiplexers and stay still between writes.
  for (genvar beam = 0; beam < 2; beam++) begin : g_beam
    for (genvar corner = 0; corner < 4; corner++) begin : g_corner
      logic corner_match;

      assign corner_match = (address[7] == 1'(beam))
                          && ((corner % 2 == 1) ? east : west)
                          && ((corner / 2 == 1) ? south : north);

      for (genvar index = 0; index < SEED_BYTES; index++) begin : g_byte
        localparam int WIDTH = (SEED_BITS - 8 * index < 8) ? SEED_BITS - 8 * index : 8;
        logic             gated_clk;
        logic [WIDTH-1:0] seed_byte;

        rxbf_clock_gate u_clock_gate (
          .clk         (ring_clk),
          .enable      (corner_write && corner_match && (payload_index == 5'(index))),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          seed_byte <= ring_out[WIDTH-1:0];
        end

        assign corner_seed[beam][corner][8*index +: WIDTH] = seed_byte;
      end
    end

    for (genvar element = 0; element < TILE_ELEMENTS; element++) begin : g_apod
      logic       gated_clk;
      logic [7:0] weight;

      rxbf_clock_gate u_clock_gate (
        .clk         (ring_clk),
        .enable      (apod_write && (address[7] == 1'(beam)) && (payload_index == 5'(element))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        weight <= ring_out;
      end

      assign apodization[beam][element] = weight;
    end

    logic       offset_clk;
    logic [7:0] coarse;

    rxbf_clock_gate u_offset_gate (
      .clk         (ring_clk),
      .enable      (offset_write && (payload_index == 5'(beam))),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      coarse <= ring_out;
    end

    assign offset[beam] = coarse;
  end

endmodule
