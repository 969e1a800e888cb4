module dpc_sram_fault
  import dpc_pkg::*;
  import dpc_model_pkg::*;
(
  input logic clk
);

  int part;
  bit high;

  // The instance path names the partition and the half in the RTL and in a netlist alike.
  initial begin
    string path;
    bit    half_known;
    path = $sformatf("%m");
    part = -1;
    high = 0;
    half_known = 0;
    for (int i = 0; i + 9 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_part")
        part = path.substr(i + 6, i + 6).atoi();
      if (path.substr(i, i + 8) == "u_sram_hi") begin
        high = 1;
        half_known = 1;
      end
      if (path.substr(i, i + 8) == "u_sram_lo")
        half_known = 1;
    end
    if (part >= 0 && part < PARTS && half_known)
      sram_hooked[2 * part + int'(high)] = 1'b1;
    else
      part = -1;
  end

  // A stuck cell is put back after every write edge, so that every read sees it.
  always @(negedge clk)
    foreach (sram_faults[i])
      if (sram_faults[i].part == part && sram_faults[i].high == high)
        fakeregfile_128x64.mem[sram_faults[i].addr][sram_faults[i].bit_index] = sram_faults[i].value;

endmodule

// Bound by module name, because a netlist names the macro instances differently.
bind fakeregfile_128x64 dpc_sram_fault u_fault (.clk(wclk));
