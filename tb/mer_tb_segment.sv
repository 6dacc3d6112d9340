// Vector segment reader

`timescale 1ns/1ps

package mer_tb_segment;

  class segment_data;
    string       folder;
    logic [67:0] beats[$];
    logic [63:0] grants[$];
    logic [32:0] words[$];
    logic [15:0] write_address[$];
    logic [31:0] write_data[$];
    logic [15:0] race_address[$];
    logic [31:0] race_data[$];
    logic [15:0] cut_address[$];
    logic [31:0] cut_data[$];
    string       meta_key[$];
    longint      meta_value[$];
    string       problem = "";

    // planned handshakes (edges.txt): each beat or grant at a number of edges after another's handshake
    bit          plan_grant[$];
    int          plan_number[$];
    bit          plan_from_grant[$];
    int          plan_from[$];
    int          plan_edges[$];
    int          status_beats[$];
    int          hold_cycles = -1;
    int          hold_symbols = 0;

    function new(string path);
      folder = path;
    endfunction

    // Return whether the folder holds a segment at all.
    function bit exists();
      int file;
      file = $fopen({folder, "/beats.hex"}, "r");
      if (file == 0) begin
        return 0;
      end
      $fclose(file);
      return 1;
    endfunction

    function void note_problem(string text);
      if (problem == "") begin
        problem = text;
      end
    endfunction

    // Read one hex file, skipping blank lines and comments.
    function void read_hex(string name, int digits);
      int          file;
      int          number;
      string       line;
      string       token;
      logic [67:0] value;
      string       path;

      path = {folder, "/", name};
      file = $fopen(path, "r");
      if (file == 0) begin
        note_problem({path, " is missing"});
        return;
      end
      number = 0;
      while ($fgets(line, file)) begin
        number++;
        if ($sscanf(line, "%s", token) != 1) begin
          continue;
        end
        if (token.substr(0, 0) == "#" || (token.len() >= 2 && token.substr(0, 1) == "//")) begin
          continue;
        end
        if (token.len() != digits || $sscanf(token, "%h", value) != 1) begin
          note_problem($sformatf("%s line %0d: '%s' is not %0d hex digits", path, number, token, digits));
          continue;
        end
        case (digits)
          17: beats.push_back(value);
          16: grants.push_back(value[63:0]);
          default: words.push_back(value[32:0]);
        endcase
      end
      $fclose(file);
    endfunction

    // Read register writes (W address data, hex). Host writes during traffic and the write that cuts the
    // traffic are optional.
    function void read_writes(string name, bit optional);
      int          file;
      int          number;
      string       line;
      string       command;
      logic [31:0] address;
      logic [31:0] data;
      string       path;

      path = {folder, "/", name};
      file = $fopen(path, "r");
      if (file == 0) begin
        if (!optional) begin
          note_problem({path, " is missing"});
        end
        return;
      end
      number = 0;
      while ($fgets(line, file)) begin
        number++;
        if ($sscanf(line, "%s", command) != 1 || command.substr(0, 0) == "#") begin
          continue;
        end
        if (command != "W" || $sscanf(line, "W %h %h", address, data) != 2 || address > 32'hFFFF) begin
          note_problem($sformatf("%s line %0d: '%s' is not a register write", path, number, line));
          continue;
        end
        if (name == "cut.txt") begin
          cut_address.push_back(address[15:0]);
          cut_data.push_back(data);
        end else if (optional) begin
          race_address.push_back(address[15:0]);
          race_data.push_back(data);
        end else begin
          write_address.push_back(address[15:0]);
          write_data.push_back(data);
        end
      end
      $fclose(file);
    endfunction

    // Read the expected figures (key value, decimal).
    function void read_meta();
      int     file;
      int     number;
      string  line;
      string  key;
      longint value;
      string  path;

      path = {folder, "/meta.txt"};
      file = $fopen(path, "r");
      if (file == 0) begin
        note_problem({path, " is missing"});
        return;
      end
      number = 0;
      while ($fgets(line, file)) begin
        number++;
        if ($sscanf(line, "%s", key) != 1 || key.substr(0, 0) == "#") begin
          continue;
        end
        if ($sscanf(line, "%s %d", key, value) != 2) begin
          note_problem($sformatf("%s line %0d: '%s' is not 'key value'", path, number, line));
          continue;
        end
        meta_key.push_back(key);
        meta_value.push_back(value);
      end
      $fclose(file);
    endfunction

    // Read the optional plan of a timed segment: "beat|grant N beat|grant M EDGES", "status N" and
    // "hold CYCLES SYMBOLS".
    function void read_plan();
      int    file;
      int    number;
      string line;
      string what;
      string from;
      int    values[3];
      string path;

      path = {folder, "/edges.txt"};
      file = $fopen(path, "r");
      if (file == 0) begin
        return;
      end
      number = 0;
      while ($fgets(line, file)) begin
        number++;
        if ($sscanf(line, "%s", what) != 1 || what.substr(0, 0) == "#") begin
          continue;
        end
        if ((what == "beat" || what == "grant") && $sscanf(line, "%s %d %s %d %d", what, values[0], from, values[1],
                                                           values[2]) == 5 && (from == "beat" || from == "grant")) begin
          plan_grant.push_back(what == "grant");
          plan_number.push_back(values[0]);
          plan_from_grant.push_back(from == "grant");
          plan_from.push_back(values[1]);
          plan_edges.push_back(values[2]);
        end else if (what == "status" && $sscanf(line, "%s %d", what, values[0]) == 2) begin
          status_beats.push_back(values[0]);
        end else if (what == "hold" && $sscanf(line, "%s %d %d", what, values[0], values[1]) == 3) begin
          hold_cycles = values[0];
          hold_symbols = values[1];
        end else begin
          note_problem($sformatf("%s line %0d: '%s' is not a planned step", path, number, line));
        end
      end
      $fclose(file);
    endfunction

    function void load();
      read_writes("regs.txt", 0);
      read_writes("race.txt", 1);
      read_writes("cut.txt", 1);
      read_hex("beats.hex", 17);
      read_hex("grants.hex", 16);
      read_hex("expect.hex", 9);
      read_meta();
      read_plan();
    endfunction

    // Return the plan line of a beat or a grant, or -1 if it has none.
    function int plan_line(bit grant, int number);
      foreach (plan_number[i]) begin
        if (plan_grant[i] == grant && plan_number[i] == number) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Look up one expected figure.
    function bit meta(string key, output longint value);
      value = 0;
      foreach (meta_key[i]) begin
        if (meta_key[i] == key) begin
          value = meta_value[i];
          return 1;
        end
      end
      return 0;
    endfunction

    function int symbols();
      int count = 0;
      foreach (beats[i]) begin
        if (beats[i][60]) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

endpackage
