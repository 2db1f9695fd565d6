// ============================================================================
// dwp_data_banks.sv    Four data banks with write priority
// ============================================================================

module dwp_data_banks (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bank_write_valid,
  input  logic [7:0]   bank_write_line,
  input  logic [511:0] bank_write_data,

  input  logic         bank_read_valid,
  input  logic [7:0]   bank_read_line,
  output logic         bank_read_ready,
  output logic [511:0] bank_read_data,
  output logic         bank_read_data_valid
);

  logic       access;
  logic [7:0] address;

  // A fill takes the banks, and a read waits one cycle.
  assign bank_read_ready = !bank_write_valid;
  assign access = bank_write_valid | bank_read_valid;
  assign address = bank_write_valid ? bank_write_line : bank_read_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_data_valid <= 1'b0;
    end
    else begin
      bank_read_data_valid <= bank_read_valid & !bank_write_valid;
    end
  end

  // bank k holds rows 2k and 2k+1 of every block
  dwp_sram_bank bank_0 (
    .clk          (clk),
    .chip_enable  (access),
    .write_enable (bank_write_valid),
    .address      (address),
    .write_data   (bank_write_data[127:0]),
    .read_data    (bank_read_data[127:0])
  );

  dwp_sram_bank bank_1 (
    .clk          (clk),
    .chip_enable  (access),
    .write_enable (bank_write_valid),
    .address      (address),
    .write_data   (bank_write_data[255:128]),
    .read_data    (bank_read_data[255:128])
  );

  dwp_sram_bank bank_2 (
    .clk          (clk),
    .chip_enable  (access),
    .write_enable (bank_write_valid),
    .address      (address),
    .write_data   (bank_write_data[383:256]),
    .read_data    (bank_read_data[383:256])
  );

  dwp_sram_bank bank_3 (
    .clk          (clk),
    .chip_enable  (access),
    .write_enable (bank_write_valid),
    .address      (address),
    .write_data   (bank_write_data[511:384]),
    .read_data    (bank_read_data[511:384])
  );

endmodule
