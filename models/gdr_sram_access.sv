// ============================================================================
// gdr_sram_access.sv : read and write counts of the slice SRAMs
// ============================================================================
`ifndef GDR_SRAM_ACCESS
`define GDR_SRAM_ACCESS

package gdr_sram_access;

  // State SRAM p of set s is macro 4s + p, then the value and partial tiles
  localparam int MACROS = 10;

  longint unsigned reads  [MACROS];
  longint unsigned writes [MACROS];

  function automatic logic contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Macros are known by their instance path, which netlists keep.
  function automatic int macro_index(input string path);
    for (int set = 0; set < 2; set++) begin
      for (int sram = 0; sram < 4; sram++) begin
        if (contains(path, $sformatf("u_state_set%0d_sram%0d", set, sram))) return 4 * set + sram;
      end
    end
    if (contains(path, "u_value_tile")) return 8;
    if (contains(path, "u_partial_tile")) return 9;
    return -1;
  endfunction

  function automatic void note(input int index, input logic write);
    if (index >= 0 && index < MACROS) begin
      if (write) writes[index]++;
      else reads[index]++;
    end
  endfunction

endpackage

`endif
