// ----------------------------------------------------------------------------
// fakeram_256x64.v: simulation model of the 256x64 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0] addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  // Fault injection
  reg     stuck_enable;
  integer stuck_addr;
  integer stuck_bit;
  reg     stuck_value;
  reg     transition_enable;
  integer transition_addr;
  integer transition_bit;
  reg     transition_from;

  // Each fault plusarg holds one value or a comma-separated list. A macro
  // takes the first entry whose path is part of its own %m, and the values
  // at the same position of the other lists.
  initial begin
    string macros;
    string addresses;
    string bits;
    string values;
    int    entry;

    stuck_enable      = 1'b0;
    stuck_addr        = 0;
    stuck_bit         = 0;
    stuck_value       = 1'b0;
    transition_enable = 1'b0;
    transition_addr   = 0;
    transition_bit    = 0;
    transition_from   = 1'b0;

    // Stuck-at
    if ($value$plusargs("stuck_macro=%s", macros)) begin
      entry = matching_entry(macros);
      if (entry >= 0) begin
        addresses = "";
        bits      = "";
        values    = "";
        void'($value$plusargs("stuck_addr=%s", addresses));
        void'($value$plusargs("stuck_bit=%s", bits));
        void'($value$plusargs("stuck_value=%s", values));
        stuck_enable = 1'b1;
        stuck_addr   = list_item(addresses, entry).atoi();
        stuck_bit    = list_item(bits, entry).atoi();
        stuck_value  = list_item(values, entry).atoi() != 0;
        $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_addr, stuck_value);
      end
    end

    // Transition: the cell keeps its old value on a write that would move
    // it in the blocked direction (rise or fall)
    if ($value$plusargs("transition_macro=%s", macros)) begin
      entry = matching_entry(macros);
      if (entry >= 0) begin
        addresses = "";
        bits      = "";
        values    = "";
        void'($value$plusargs("transition_addr=%s", addresses));
        void'($value$plusargs("transition_bit=%s", bits));
        void'($value$plusargs("transition_dir=%s", values));
        transition_enable = 1'b1;
        transition_addr   = list_item(addresses, entry).atoi();
        transition_bit    = list_item(bits, entry).atoi();
        transition_from   = list_item(values, entry) == "fall";
        if (list_item(values, entry) != "rise" && list_item(values, entry) != "fall")
          $error("%m: +transition_dir needs rise or fall, not '%s'", list_item(values, entry));
        $display("%m: bit %0d of word %0d cannot %s", transition_bit, transition_addr,
                 transition_from ? "fall" : "rise");
      end
    end
  end

  function automatic string list_item(input string list, input int index);
    int first;
    int count;
    first = 0;
    count = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (count == index) return list.substr(first, i - 1);
        count++;
        first = i + 1;
      end
    end
    return "";
  endfunction

  function automatic int matching_entry(input string macros);
    string path;
    string key;
    int    count;
    path  = $sformatf("%m");
    count = 1;
    for (int i = 0; i < macros.len(); i++) if (macros[i] == ",") count++;
    for (int entry = 0; entry < count; entry++) begin
      key = list_item(macros, entry);
      if (key.len() > 0) begin
        for (int i = 0; i + key.len() <= path.len(); i++) begin
          if (path.substr(i, i + key.len() - 1) == key) return entry;
        end
      end
    end
    return -1;
  endfunction

  function automatic [63:0] faulty(input [63:0] word, input integer address);
    faulty = word;
    if (stuck_enable && address == stuck_addr) faulty[stuck_bit] = stuck_value;
  endfunction

  function automatic [63:0] written(input [63:0] word, input [63:0] old, input integer address);
    written = word;
    if (transition_enable && address == transition_addr &&
        old[transition_bit] === transition_from && word[transition_bit] === !transition_from)
      written[transition_bit] = transition_from;
  endfunction

  // Single port: one write or one read per enabled edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= faulty(written(wd_in, mem[addr_in], addr_in), addr_in);
      end
      rd_out <= faulty(mem[addr_in], addr_in);
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
