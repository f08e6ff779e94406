// Cell faults that a bench plants in the SRAM models
package tpf_sram_fault_pkg;

  typedef enum int {FAULT_NONE, FAULT_STUCK0, FAULT_STUCK1, FAULT_COUPLING} fault_kind_e;

  // Enrolled models
  string model_names[$];
  int model_words[$];
  int model_bits[$];

  // One fault at a time. A coupling fault inverts the victim cell at every write that takes the aggressor cell from
  // 0 to 1, which March C- finds whether the aggressor lies above or below the victim.
  fault_kind_e fault_kind = FAULT_NONE;
  int fault_model = -1;
  int fault_address = 0;
  int fault_bit = 0;
  int aggressor_address = 0;
  int aggressor_bit = 0;

  // Each model enrols once at time 0 with its hierarchical name
  function automatic int enrol(string name, int words, int bits);
    model_names.push_back(name);
    model_words.push_back(words);
    model_bits.push_back(bits);
    return model_names.size() - 1;
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Plants a fault in the one model whose name contains instance_name. Returns the reason when it cannot.
  function automatic string plant(string instance_name, fault_kind_e kind, int address, int bit_index,
                                  int from_address = 0, int from_bit = 0);
    int found;
    int model;
    found = 0;
    model = -1;
    for (int index = 0; index < model_names.size(); index++) begin
      if (contains(model_names[index], instance_name)) begin
        found++;
        model = index;
      end
    end
    if (found != 1) begin
      return $sformatf("%0d SRAM models match %s", found, instance_name);
    end
    if (address < 0 || address >= model_words[model] || bit_index < 0 || bit_index >= model_bits[model] ||
        (kind == FAULT_COUPLING && (from_address < 0 || from_address >= model_words[model] ||
                                    from_address == address || from_bit < 0 || from_bit >= model_bits[model]))) begin
      return $sformatf("cell %0d:%0d or %0d:%0d lies outside %s (%0d x %0d), or the two share a word", address,
                       bit_index, from_address, from_bit, model_names[model], model_words[model], model_bits[model]);
    end
    fault_kind = kind;
    fault_model = model;
    fault_address = address;
    fault_bit = bit_index;
    aggressor_address = from_address;
    aggressor_bit = from_bit;
    return "";
  endfunction

  function automatic void remove();
    fault_kind = FAULT_NONE;
    fault_model = -1;
  endfunction

  // Queries of the models
  function automatic bit stuck(int model, int address);
    return model == fault_model && address == fault_address &&
           (fault_kind == FAULT_STUCK0 || fault_kind == FAULT_STUCK1);
  endfunction

  function automatic bit couples(int model, int address, logic old_bit, logic new_bit);
    return model == fault_model && fault_kind == FAULT_COUPLING && address == aggressor_address &&
           old_bit === 1'b0 && new_bit === 1'b1;
  endfunction

endpackage
