// Single-port SRAM with BIST port

module sram_1p_model #(
  parameter int DATA_WIDTH = 32,
  parameter int ADDRESS_WIDTH = 8
) (
  input  wire                     A_CLK,
  input  wire                     A_MEN,
  input  wire                     A_WEN,
  input  wire                     A_REN,
  input  wire [ADDRESS_WIDTH-1:0] A_ADDR,
  input  wire [DATA_WIDTH-1:0]    A_DIN,
  input  wire [DATA_WIDTH-1:0]    A_BM,
  output wire [DATA_WIDTH-1:0]    A_DOUT,
  input  wire                     A_BIST_CLK,
  input  wire                     A_BIST_EN,
  input  wire                     A_BIST_MEN,
  input  wire                     A_BIST_WEN,
  input  wire                     A_BIST_REN,
  input  wire [ADDRESS_WIDTH-1:0] A_BIST_ADDR,
  input  wire [DATA_WIDTH-1:0]    A_BIST_DIN,
  input  wire [DATA_WIDTH-1:0]    A_BIST_BM
);

  reg [DATA_WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH) - 1];
  reg [DATA_WIDTH-1:0] read_data;
  sram_fault_pkg::fault_list_t faults;

  // BIST port select
  wire                     clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                     enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                     write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                     read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [ADDRESS_WIDTH-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_WIDTH-1:0]    data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [DATA_WIDTH-1:0]    mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  initial begin
    faults = sram_fault_pkg::faults_for($sformatf("%m"));
  end

  // apply stuck bits
  function automatic [DATA_WIDTH-1:0] stuck(input [ADDRESS_WIDTH-1:0] at,
                                            input [DATA_WIDTH-1:0] word);
    stuck = word;
    foreach (faults[i]) begin
      if (faults[i].address == int'(at) && faults[i].bit_index < DATA_WIDTH) begin
        stuck[faults[i].bit_index] = faults[i].value;
      end
    end
  endfunction

  // write, read, write-through
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read) begin
        read_data <= stuck(address, (memory[address] & ~mask) | (data & mask));
      end
    end else if (enable && read) begin
      read_data <= stuck(address, memory[address]);
    end
  end

  assign A_DOUT = read_data;

endmodule
