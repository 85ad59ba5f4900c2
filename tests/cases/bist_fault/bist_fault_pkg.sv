// Place of the stuck-at cell in the BIST fault runs
package bist_fault_pkg;

  // Path below the bench's top, dots only (for example dut.g_dpu[3].u_dpu.u_fetch.g_macro[1].u_imem.u_macro)
  string target = "";
  int    address = 0;
  int    bit_index = 0;
  bit    value = 1'b0;

  // Raised after every change above
  event  moved;

  // An instance path with the escapes and spaces of escaped names removed
  function automatic string plain_path(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit ends_with(string path, string tail);
    if (tail.len() == 0 || tail.len() > path.len()) begin
      return 1'b0;
    end
    return path.substr(path.len() - tail.len(), path.len() - 1) == tail;
  endfunction

endpackage
