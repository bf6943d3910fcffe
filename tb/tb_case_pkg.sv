// Reference model cases

package tb_case_pkg;

  import tb_report_pkg::*;

  typedef struct {
    string name;
    logic [31:0] value;
  } register_t;

  typedef struct {
    int burst;
    logic [31:0] word;
  } descriptor_t;

  typedef struct {
    int burst;
    int number;
    bit dropped;
    bit mod;
    int tau;
    logic [15:0] energy;
    int count;
  } burst_result_t;

  // An item with bit 31 set is a run of idle cycles counted in bits 30:0. Other items are one valid
  // sample, with the marker in bit 24.
  localparam logic [31:0] IDLE = 32'h8000_0000;

  class test_case;
    string name;
    string folder;
    register_t config_writes[$];
    descriptor_t descriptors[2][$];
    logic [31:0] stream[2][$];
    logic [63:0] beats[2][$];
    burst_result_t bursts[2][$];
    register_t registers[$];
    int win[2];

    function new(string name);
      string cases_folder;

      cases_folder = "tests/cases";
      void'($value$plusargs("cases_dir=%s", cases_folder));
      this.name = name;
      this.folder = {cases_folder, "/", name};
      win[0] = 156;
      win[1] = 156;
    endfunction

    // read a case file
    static function automatic bit read_lines(string path, ref string lines[$]);
      int file;
      string line;

      lines.delete();
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("case: cannot open %s", path));
        return 0;
      end
      while (!$feof(file)) begin
        line = "";
        if ($fgets(line, file) == 0) begin
          break;
        end
        while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r")) begin
          line = line.substr(0, line.len() - 2);
        end
        if (line.len() > 0 && line.getc(0) != "#") begin
          lines.push_back(line);
        end
      end
      $fclose(file);
      return 1;
    endfunction

    // read every file
    function bit load();
      string lines[$];
      string word;
      int count;
      int carrier;
      int burst;
      int first;
      int last;
      logic [31:0] value;
      logic [63:0] beat;
      burst_result_t result;
      int dropped;
      int mod;

      // read the registers
      if (!read_lines({folder, "/config.txt"}, lines)) return 0;
      foreach (lines[i]) begin
        register_t entry;
        word = "";
        count = $sscanf(lines[i], "%s", word);
        entry.name = word;
        if (word == "WIN0" || word == "WIN1") begin
          count = $sscanf(lines[i], "%s %d", word, value);
          win[word == "WIN1"] = int'(value);
        end else begin
          count = $sscanf(lines[i], "%s %h", word, value);
        end
        entry.value = value;
        config_writes.push_back(entry);
      end

      // read the descriptors
      if (!read_lines({folder, "/desc.txt"}, lines)) return 0;
      foreach (lines[i]) begin
        descriptor_t entry;
        count = $sscanf(lines[i], "%d %d %h", carrier, burst, value);
        if (count != 3 || carrier < 0 || carrier > 1) begin
          fail($sformatf("case: %s/desc.txt: bad line '%s'", folder, lines[i]));
          return 0;
        end
        entry.burst = burst;
        entry.word = value;
        descriptors[carrier].push_back(entry);
      end

      // read streams and beats
      for (int c = 0; c < 2; c++) begin
        if (!read_lines($sformatf("%s/fe%0d.txt", folder, c), lines)) return 0;
        foreach (lines[i]) begin
          if (lines[i].getc(0) == "I") begin
            count = $sscanf(lines[i], "I %d", value);
            stream[c].push_back(IDLE | value);
          end else begin
            count = $sscanf(lines[i], "S %d %h", first, value);
            stream[c].push_back({7'd0, first[0], value[23:0]});
          end
        end

        if (!read_lines($sformatf("%s/expect_dec%0d.txt", folder, c), lines)) return 0;
        foreach (lines[i]) begin
          count = $sscanf(lines[i], "%h %d", beat, last);
          beats[c].push_back(beat);
        end
      end

      // read lane results
      if (!read_lines({folder, "/expect_lane.txt"}, lines)) return 0;
      foreach (lines[i]) begin
        if (lines[i].getc(0) == "B") begin
          count = $sscanf(lines[i], "B %d %d %d %d %d %d %h %d", carrier, result.burst, result.number,
                          dropped, mod, result.tau, value, result.count);
          if (count != 8) begin
            fail($sformatf("case: %s/expect_lane.txt: bad line '%s'", folder, lines[i]));
            return 0;
          end
          result.dropped = dropped != 0;
          result.mod = mod != 0;
          result.energy = value[15:0];
          bursts[carrier].push_back(result);
        end
      end

      // read final registers
      if (!read_lines({folder, "/expect_regs.txt"}, lines)) return 0;
      foreach (lines[i]) begin
        register_t entry;
        count = $sscanf(lines[i], "%s %h", word, value);
        entry.name = word;
        entry.value = value;
        registers.push_back(entry);
      end

      $display("case %s: %0d+%0d descriptors, %0d+%0d stream items, %0d+%0d decoder beats, %0d+%0d bursts",
               name, descriptors[0].size(), descriptors[1].size(), stream[0].size(), stream[1].size(),
               beats[0].size(), beats[1].size(), bursts[0].size(), bursts[1].size());
      return 1;
    endfunction

    // look up a register
    function logic [31:0] register_value(string register_name);
      foreach (registers[i]) begin
        if (registers[i].name == register_name) begin
          return registers[i].value;
        end
      end
      return 'x;
    endfunction

  endclass

endpackage
