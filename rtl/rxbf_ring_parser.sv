// Packet parser for the register ring byte stream.
module rxbf_ring_parser (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] byte_in,
  input  logic       valid_in,
  output logic [7:0] opcode,
  output logic [7:0] address,
  output logic       payload_valid,
  output logic [4:0] payload_index,
  output logic       packet_done,
  output logic       cut,
  output logic       bad
);

  // STATE
  logic [4:0] count;          // bytes of the current packet already taken, 0 when idle
  logic       skip;           // inside the valid run of an unknown opcode
  logic [7:0] opcode_q;
  logic [7:0] address_q;

  // PACKET LENGTH BY OPCODE
  function automatic logic [4:0] packet_length(input logic [7:0] code);
    case (code)
      8'h10:   packet_length = 5'd13;
      8'h20:   packet_length = 5'd18;
      8'h30:   packet_length = 5'd4;
      8'h40:   packet_length = 5'd4;
      8'h50:   packet_length = 5'd2;
      8'h60:   packet_length = 5'd4;
      8'h70:   packet_length = 5'd2;
      default: packet_length = 5'd0;
    endcase
  endfunction

  logic       idle;
  logic       in_packet;
  logic       last_byte;
  logic [4:0] length;

  assign idle = (count == 5'd0) && !skip;
  assign in_packet = (count != 5'd0);
  assign length = packet_length(opcode_q);
  assign last_byte = (count == length - 5'd1);

  // OUTPUTS
  assign opcode = opcode_q;
  assign address = (count == 5'd1) ? byte_in : address_q;
  assign payload_valid = in_packet && valid_in && (count >= 5'd2);
  assign payload_index = count - 5'd2;
  assign packet_done = in_packet && valid_in && last_byte;
  assign cut = in_packet && !valid_in;
  assign bad = idle && valid_in && (packet_length(byte_in) == 5'd0);

  // BYTE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
      skip <= 1'b0;
    end else if (idle) begin
      if (valid_in) begin
        count <= (packet_length(byte_in) == 5'd0) ? 5'd0 : 5'd1;
        skip <= (packet_length(byte_in) == 5'd0);
      end
    end else if (skip) begin
      skip <= valid_in;
    end else if (!valid_in || last_byte) begin
      count <= 5'd0;
    end else begin
      count <= count + 5'd1;
    end
  end

  // HEADER BYTES
  always_ff @(posedge clk) begin
    if (idle && valid_in) begin
      opcode_q <= byte_in;
    end
    if (count == 5'd1 && valid_in) begin
      address_q <= byte_in;
    end
  end

endmodule
