// Stuck bit that the memory model applies to one macro
package attn_fault_pkg;

  bit enable = 1'b0;
  string instance_pattern = "";
  int bit_index = 0;
  bit stuck_value = 1'b0;
  bit hits[string];

  // whether the pattern occurs in an instance path
  function automatic bit selects(string path);
    int length;
    length = instance_pattern.len();
    if (!enable || length == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + length <= path.len(); i++) begin
      if (path.substr(i, i + length - 1) == instance_pattern) begin
        hits[path] = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
