// SRAM stuck-bit faults

package sram_fault_pkg;

  typedef struct {
    int address;
    int bit_index;
    bit value;
  } fault_t;

  typedef fault_t fault_list_t[$];

  // match a path pattern
  function automatic bit path_matches(string path, string pattern);
    int from;
    int start;
    string part;

    from = 0;
    start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern.getc(i) == "*") begin
        part = pattern.substr(start, i - 1);
        if (part.len() > 0) begin
          int found;
          found = -1;
          for (int j = from; j + part.len() <= path.len(); j++) begin
            if (path.substr(j, j + part.len() - 1) == part) begin
              found = j;
              break;
            end
          end
          if (found < 0) begin
            return 0;
          end
          from = found + part.len();
        end
        start = i + 1;
      end
    end
    return 1;
  endfunction

  // read a number
  function automatic int to_number(string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      string digits;
      digits = text.substr(2, text.len() - 1);
      return digits.atohex();
    end
    return text.atoi();
  endfunction

  // faults of one instance: +bist_fault=PATH:ADDRESS:BIT:VALUE[,...]
  function automatic fault_list_t faults_for(string path);
    fault_list_t faults;
    string list;
    string entry;
    string fields[4];
    int count;
    int start;

    faults = {};
    if (!$value$plusargs("bist_fault=%s", list)) begin
      return faults;
    end

    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        entry = list.substr(start, i - 1);
        start = i + 1;

        // split at colons
        count = 0;
        fields = '{"", "", "", "1"};
        begin
          int field_start;
          field_start = 0;
          for (int k = 0; k <= entry.len(); k++) begin
            if ((k == entry.len() || entry.getc(k) == ":") && count < 4) begin
              fields[count] = entry.substr(field_start, k - 1);
              count++;
              field_start = k + 1;
            end
          end
        end

        // VALUE gives one stuck value a bit, from BIT upwards
        if (count >= 3 && path_matches(path, fields[0])) begin
          for (int k = 0; k < fields[3].len(); k++) begin
            fault_t fault;
            fault.address = to_number(fields[1]);
            fault.bit_index = to_number(fields[2]) + k;
            fault.value = fields[3].getc(k) == "1";
            faults.push_back(fault);
            $display("sram fault: %s address %0d bit %0d stuck at %0d", path, fault.address,
                     fault.bit_index, fault.value);
          end
        end
      end
    end
    return faults;
  endfunction

endpackage
