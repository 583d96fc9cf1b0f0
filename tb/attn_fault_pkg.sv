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

  // whether a pattern occurs in an instance path
  function automatic bit contains(string path, string pattern);
    int length;
    length = pattern.len();
    if (length == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + length <= path.len(); i++) begin
      if (path.substr(i, i + length - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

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

  // the fault of this instance, if any
  function automatic int select_fault(string path);
    if (!enable) begin
      return -1;
    end
    foreach (faults[i]) begin
      if (contains(path, faults[i].instance_pattern)) begin
        hits[path] = 1'b1;
        return i;
      end
    end
    return -1;
  endfunction

endpackage
