// Stuck bits that the memory model applies, at most one per macro
package attn_fault_pkg;

  typedef struct {
    string instance_pattern;
    int bit_index;
    bit stuck_value;
  } fault_t;

  bit enable = 1'b0;
  fault_t faults[$];
  bit hits[string];

  // A netlist flattens the slice's hierarchy into escaped names such as
  // \u_kv_store.u_key2.u_sram.u_ram, so backslashes and spaces are dropped
  // before matching. The memory model strips its own path once.
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    return plain;
  endfunction

  // A pattern's parts, split at '*', must occur in the path in their order,
  // because a netlist may rename the levels between a slice and its memories.
  function automatic bit path_matches(string path, string pattern);
    int start;
    int from;
    start = 0;
    from = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "*") begin
        string part;
        int found;
        part = pattern.substr(start, i - 1);
        found = -1;
        for (int j = from; j + part.len() <= path.len(); j++) begin
          if (path.substr(j, j + part.len() - 1) == part) begin
            found = j;
            break;
          end
        end
        if (part.len() > 0 && found < 0) begin
          return 1'b0;
        end
        if (part.len() > 0) begin
          from = found + part.len();
        end
        start = i + 1;
      end
    end
    return pattern.len() > 0;
  endfunction

  // the fault of this instance, if any
  function automatic int select_fault(string path);
    if (!enable) begin
      return -1;
    end
    foreach (faults[i]) begin
      if (path_matches(path, faults[i].instance_pattern)) begin
        hits[path] = 1'b1;
        return i;
      end
    end
    return -1;
  endfunction

endpackage
