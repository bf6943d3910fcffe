// Two-port SRAM with BIST ports

module sram_2p_model #(
  parameter int DATA_WIDTH = 32,
  parameter int ADDRESS_WIDTH = 9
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
  input  wire [DATA_WIDTH-1:0]    A_BIST_BM,
  input  wire                     B_CLK,
  input  wire                     B_MEN,
  input  wire                     B_WEN,
  input  wire                     B_REN,
  input  wire [ADDRESS_WIDTH-1:0] B_ADDR,
  input  wire [DATA_WIDTH-1:0]    B_DIN,
  input  wire [DATA_WIDTH-1:0]    B_BM,
  output wire [DATA_WIDTH-1:0]    B_DOUT,
  input  wire                     B_BIST_CLK,
  input  wire                     B_BIST_EN,
  input  wire                     B_BIST_MEN,
  input  wire                     B_BIST_WEN,
  input  wire                     B_BIST_REN,
  input  wire [ADDRESS_WIDTH-1:0] B_BIST_ADDR,
  input  wire [DATA_WIDTH-1:0]    B_BIST_DIN,
  input  wire [DATA_WIDTH-1:0]    B_BIST_BM
);

  reg [DATA_WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH) - 1];
  reg [DATA_WIDTH-1:0] read_data_a;
  reg [DATA_WIDTH-1:0] read_data_b;
  sram_fault_pkg::fault_list_t faults;

  // BIST port select
  wire                     clock_a   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                     enable_a  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                     write_a   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                     read_a    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [ADDRESS_WIDTH-1:0] address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_WIDTH-1:0]    data_a    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [DATA_WIDTH-1:0]    mask_a    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire                     clock_b   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire                     enable_b  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire                     write_b   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire                     read_b    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [ADDRESS_WIDTH-1:0] address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [DATA_WIDTH-1:0]    data_b    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [DATA_WIDTH-1:0]    mask_b    = B_BIST_EN ? B_BIST_BM   : B_BM;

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

  // port A
  always @(posedge clock_a) begin
    if (enable_a && write_a) begin
      memory[address_a] <= (memory[address_a] & ~mask_a) | (data_a & mask_a);
      if (read_a) begin
        read_data_a <= stuck(address_a, (memory[address_a] & ~mask_a) | (data_a & mask_a));
      end
    end else if (enable_a && read_a) begin
      read_data_a <= stuck(address_a, memory[address_a]);
    end
  end

  // port B
  always @(posedge clock_b) begin
    if (enable_b && write_b) begin
      memory[address_b] <= (memory[address_b] & ~mask_b) | (data_b & mask_b);
      if (read_b) begin
        read_data_b <= stuck(address_b, (memory[address_b] & ~mask_b) | (data_b & mask_b));
      end
    end else if (enable_b && read_b) begin
      read_data_b <= stuck(address_b, memory[address_b]);
    end
  end

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

endmodule
