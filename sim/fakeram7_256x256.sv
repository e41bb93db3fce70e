// Plain-write simulation model of the fakeram7_256x256 SRAM macro.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int WIDTH = 256;
  localparam int DEPTH = 256;

  logic [WIDTH-1:0] memory [DEPTH];

  // FAULT SETUP
  logic             or_write;
  logic             fault_on;
  int               fault_addr;
  int               fault_bit;
  int               fault_value;
  logic [WIDTH-1:0] fault_mask;
  logic [WIDTH-1:0] fault_word;
  string            fault_pattern;

  function automatic logic path_contains(string path, string pattern);
    for (int start = 0; start + pattern.len() <= path.len(); start++) begin
      if (path.substr(start, start + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    or_write = 1'($test$plusargs("sram_or_write"));
    fault_on = 1'b0;
    fault_addr = 0;
    fault_bit = 0;
    fault_value = 1;
    if ($value$plusargs("sram_fault=%s", fault_pattern)) begin
      fault_on = path_contains($sformatf("%m"), fault_pattern);
    end
    void'($value$plusargs("sram_fault_addr=%d", fault_addr));
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));
    void'($value$plusargs("sram_fault_value=%d", fault_value));
    fault_mask = WIDTH'(1) << fault_bit;
    fault_word = (fault_value != 0) ? fault_mask : '0;
    if (fault_on) begin
      $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_addr, fault_value);
    end
  end

  // READ AND WRITE
  logic [WIDTH-1:0] stored;
  logic [WIDTH-1:0] read_word;
  logic             fault_hit;

  assign stored = memory[addr_in];
  assign fault_hit = fault_on && (int'(addr_in) == fault_addr);
  assign read_word = fault_hit ? ((stored & ~fault_mask) | fault_word) : stored;

  // A write also returns the old word on rd_out, as the kit's model does.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word;
      if (we_in) begin
        memory[addr_in] <= or_write ? (stored | wd_in) : wd_in;
      end
    end
  end

endmodule
