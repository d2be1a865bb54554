package rxbf_tb_pkg;
  timeunit 1ps;
  timeprecision 100fs;

  // CASE FILES

  // Returns 1 and the one or two numbers after KEY when case.txt has a line "KEY A [B]".
  function automatic bit case_value(string path, string key, output int first, output int second);
    int    fd;
    int    fields;
    string line;
    string name;
    int    a;
    int    b;
    first = 0;
    second = 0;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      name = "";
      a = 0;
      b = 0;
      // Simulators differ in what they return when the line ends early.
      fields = $sscanf(line, "%s %d", name, a);
      if (fields == 2 && name == key) begin
        void'($sscanf(line, "%s %d %d", name, a, b));
        first = a;
        second = b;
        $fclose(fd);
        return 1;
      end
    end
    $fclose(fd);
    return 0;
  endfunction

  // Reads COUNT hex words, one a line. Returns the number read, which is COUNT + 1
  // when the file holds more.
  function automatic int load_hex(string path, int count, ref logic [79:0] words[]);
    int          fd;
    int          index;
    logic [79:0] value;
    words = new[count > 0 ? count : 1];
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    index = 0;
    while (index < count) begin
      value = '0;
      if ($fscanf(fd, "%h", value) != 1) break;
      words[index] = value;
      index++;
    end
    if (index == count && $fscanf(fd, "%h", value) == 1) index++;
    $fclose(fd);
    return index;
  endfunction

  // RING PACKETS

  localparam int PACKET_BYTES = 64;

  typedef struct packed {
    logic [8*PACKET_BYTES-1:0] data;   // byte n in data[8n+7:8n]
    logic [15:0]               length;
    logic                      cut;    // valid fell before the opcode's length
    logic                      lost_ok;
    logic [15:0]               read_index;
  } packet_t;

  // Zero marks an unknown opcode, whose packet runs to the end of its valid run.
  function automatic int packet_length(logic [7:0] opcode);
    case (opcode)
      8'h10:   return 13;
      8'h20:   return 18;
      8'h30:   return 4;
      8'h40:   return 4;
      8'h50:   return 2;
      8'h60:   return 4;
      8'h70:   return 2;
      default: return 0;
    endcase
  endfunction

  // Packets that the bridge drops while armed
  function automatic bit refusable(logic [7:0] opcode);
    return opcode == 8'h10 || opcode == 8'h20 || opcode == 8'h30 || opcode == 8'h40;
  endfunction

  function automatic logic [7:0] packet_byte(packet_t packet, int index);
    return packet.data[8*index +: 8];
  endfunction

  function automatic string packet_text(packet_t packet);
    string text;
    int    shown;
    shown = int'(packet.length) > PACKET_BYTES ? PACKET_BYTES : int'(packet.length);
    text = $sformatf("[%0d]", packet.length);
    for (int i = 0; i < shown; i++) text = {text, $sformatf(" %02h", packet.data[8*i +: 8])};
    if (packet.cut) text = {text, " (cut)"};
    return text;
  endfunction

  // Splits a byte stream into packets by the opcode's length, as every ring node does.
  class packet_parser;
    packet_t current;
    bit      active;
    int      count;
    int      length;

    function void flush();
      active = 0;
      count = 0;
      length = 0;
      current = '0;
    endfunction

    // Returns 1 when a packet ended with this cycle, and gives it.
    function bit push(logic valid, logic [7:0] value, output packet_t finished);
      finished = '0;
      if (valid) begin
        if (!active) begin
          flush();
          active = 1;
          length = packet_length(value);
        end
        if (count < PACKET_BYTES) current.data[8*count +: 8] = value;
        count++;
        current.length = 16'(count);
        if (length != 0 && count == length) begin
          finished = current;
          flush();
          return 1;
        end
        return 0;
      end
      if (active) begin
        current.cut = length != 0;
        finished = current;
        flush();
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
