// Behavioural model of the 256x64 single-port SRAM.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];

  // STUCK-AT CELL
  // +ram_fault lists macro instances (comma-separated) matched against this model's hierarchy;
  // +ram_fault_addr, +ram_fault_bit and +ram_fault_value give each one's cell and level.
  reg        fault_on;
  reg [7:0]  fault_addr;
  reg [63:0] fault_mask;
  reg        fault_value;

  function automatic string list_item(input string list, input integer index);
    integer position;
    integer count;
    integer first;
    count = 0;
    first = 0;
    list_item = "";
    for (position = 0; position <= list.len(); position = position + 1)
      if (position == list.len() || list[position] == ",") begin
        if (count == index)
          list_item = list.substr(first, position - 1);
        count = count + 1;
        first = position + 1;
      end
  endfunction

  function automatic bit name_char(input byte value);
    name_char = (value >= "a" && value <= "z") || (value >= "A" && value <= "Z") ||
                (value >= "0" && value <= "9") || value == "_" || value == "$";
  endfunction

  // The name must end a component of the path. Its start is left free, because a flattened
  // netlist may prefix the instance names (u_tag_ram_2 becomes u_u_tag_ram_2).
  function automatic bit path_has(input string path, input string name);
    integer start;
    path_has = 0;
    if (name.len() == 0)
      return 0;
    for (start = 0; start + name.len() <= path.len(); start = start + 1)
      if (path.substr(start, start + name.len() - 1) == name &&
          (start + name.len() == path.len() || !name_char(path[start + name.len()])))
        path_has = 1;
  endfunction

  initial begin : fault_setup
    string names;
    string addresses;
    string bits;
    string values;
    string path;
    string name;
    string item;
    integer index;
    fault_on = 1'b0;
    fault_addr = 8'd0;
    fault_mask = {64{1'b0}};
    fault_value = 1'b0;
    addresses = "";
    bits = "";
    values = "";
    if ($value$plusargs("ram_fault=%s", names)) begin
      void'($value$plusargs("ram_fault_addr=%s", addresses));
      void'($value$plusargs("ram_fault_bit=%s", bits));
      void'($value$plusargs("ram_fault_value=%s", values));
      $sformat(path, "%m");
      for (index = 0; list_item(names, index) != ""; index = index + 1) begin
        name = list_item(names, index);
        if (path_has(path, name)) begin
          fault_on = 1'b1;
          item = list_item(addresses, index);
          fault_addr = item.atoi();
          item = list_item(bits, index);
          fault_mask = {{63{1'b0}}, 1'b1} << item.atoi();
          item = list_item(values, index);
          fault_value = item.atoi() != 0;
        end
      end
    end
  end

  function automatic [63:0] stored(input [7:0] address);
    stored = mem[address];
    if (fault_on && address == fault_addr)
      stored = fault_value ? (stored | fault_mask) : (stored & ~fault_mask);
  endfunction

  // Write replaces the word and leaves the read data as it was
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= stored(addr_in);
    end
  end

endmodule
