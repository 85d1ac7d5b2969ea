// Behavioural model of the kit's 256x64 single-port SRAM with its BIST port,
// from the datasheet's operation tables, with the testbench's fault hooks
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // Bank number from the instance path
  // The banks sit in g_beam[b].g_bank[h] in the RTL and in both netlists,
  // so the path gives the MBIST_STATUS bit 2 x b + h.
  function automatic int index_after(input string path, input string key);
    int found;
    found = -1;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] >= "0" && path[i + key.len()] <= "9") begin
        found = path[i + key.len()] - "0";
      end
    end
    return found;
  endfunction

  int bank_number = -1;

  initial begin
    string path;
    int beam;
    int half;
    path = $sformatf("%m");
    beam = index_after(path, "g_beam[");
    half = index_after(path, "g_bank[");
    if (beam >= 0 && half >= 0) begin
      bank_number = 2 * beam + half;
    end
  end

  // Port selection
  // A_BIST_EN hands every input, the clock included, to the BIST port.
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // Array and output latch
  // A write takes the masked bits, and with A_REN also high the new word
  // goes to A_DOUT (write-through). A_DOUT holds between reads. A cell flip
  // lands after the access of its cycle, so a read in that cycle still
  // sees the old cell.
  logic [63:0] memory [0:255];
  logic [63:0] dout_q;
  logic [63:0] word;

  function automatic logic [63:0] with_fault(input logic [63:0] value);
    logic [63:0] result;
    result = value;
    if (bank_number == bank_fault::target && bank_fault::kind == bank_fault::FAULT_OUTPUT_STUCK) begin
      result[bank_fault::bit_index] = bank_fault::stuck_value;
      bank_fault::faulty_reads++;
    end
    return result;
  endfunction

  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b1) begin
      word = (memory[address] & ~mask) | (data & mask);
      memory[address] = word;
      if (read === 1'b1) begin
        dout_q <= with_fault(word);
      end
    end else if (enable === 1'b1 && read === 1'b1) begin
      dout_q <= with_fault(memory[address]);
    end
    if (bank_fault::flip_pending && bank_number == bank_fault::target && bank_fault::kind == bank_fault::FAULT_CELL_FLIP) begin
      memory[bank_fault::flip_address][bank_fault::bit_index] = !memory[bank_fault::flip_address][bank_fault::bit_index];
      bank_fault::flip_pending = 1'b0;
      bank_fault::flips_done++;
    end
  end

  assign A_DOUT = dout_q;

endmodule
