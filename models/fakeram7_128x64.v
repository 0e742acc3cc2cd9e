// fakeram7_128x64 simulation model

module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:127];
  reg [63:0] stuck;

  // Plant a stuck-at-0 bit column for BIST tests
  // +sram_fault lists parts of instance paths, separated by commas, and +sram_fault_bit picks the bit. Netlist names
  // may carry escapes or slashes, so the path is compared with those removed. A flattened netlist also names the
  // instance u_u_pool.u_macro for u_pool/u_macro, so a doubled u_ prefix counts once.
  initial begin : plant_fault
    string names;
    string path;
    string own;
    integer column;
    integer start;
    stuck = 64'd0;
    if ($value$plusargs("sram_fault=%s", names)) begin
      if (!$value$plusargs("sram_fault_bit=%d", column))
        column = 0;
      own = $sformatf("%m");
      path = "";
      for (int i = 0; i < own.len(); i++) begin
        if (own[i] == "/")
          path = {path, "."};
        else if (own[i] != "\\" && own[i] != " ")
          path = {path, own.substr(i, i)};
      end
      for (int i = 0; i + 4 < path.len(); i++)
        if (path.substr(i, i + 4) == ".u_u_")
          path = {path.substr(0, i + 2), path.substr(i + 5, path.len() - 1)};
      start = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          for (int j = 0; i > start && j + i - start <= path.len(); j++)
            if (path.substr(j, j + i - start - 1) == names.substr(start, i - 1))
              stuck[column] = 1'b1;
          start = i + 1;
        end
      end
    end
  end

  // Write or read on the rising edge
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in & ~stuck;
    end
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
