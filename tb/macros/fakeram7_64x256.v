// ----------------------------------------------------------------------------
// fakeram7_64x256.v: simulation model of the 64x256 SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0] addr_in,
  input  wire        we_in,
  input  wire [255:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [255:0] mem [0:63];

  // Fault injection
  reg         stuck_enable;
  integer     stuck_addr;
  integer     stuck_bit;
  integer     stuck_value;
  reg [1023:0] stuck_macro;

  initial begin
    stuck_enable = 1'b0;
    stuck_addr   = 0;
    stuck_bit    = 0;
    stuck_value  = 0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      if (!$value$plusargs("stuck_addr=%d", stuck_addr)) stuck_addr = 0;
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
      if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 0;
      stuck_enable = contains($sformatf("%m"), stuck_macro);
      if (stuck_enable) $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_addr, stuck_value);
    end
  end

  function automatic bit contains(input string path, input reg [1023:0] packed_key);
    string key;
    int    n;
    key = $sformatf("%0s", packed_key);
    n = key.len();
    contains = 1'b0;
    if (n > 0) begin
      for (int i = 0; i + n <= path.len(); i++) begin
        if (path.substr(i, i + n - 1) == key) contains = 1'b1;
      end
    end
  endfunction

  function automatic [255:0] faulty(input [255:0] word, input integer address);
    faulty = word;
    if (stuck_enable && address == stuck_addr) faulty[stuck_bit] = stuck_value[0];
  endfunction

  // Single port: one write or one read per enabled edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= faulty(wd_in, addr_in);
      end
      rd_out <= faulty(mem[addr_in], addr_in);
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
