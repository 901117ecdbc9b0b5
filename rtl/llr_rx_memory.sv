module llr_rx_memory (
  input  logic          write_clock,
  input  logic [1:0]    write_enable,
  input  logic [6:0]    write_address,
  input  logic [511:0]  write_data,

  input  logic          read_clock,
  input  logic          read_enable,
  input  logic [6:0]    read_address,
  output logic [1023:0] read_data
);

  // macro k holds frame bits 64k+63:64k, so beat 0 lands in macros 0 to 7
  for (genvar k = 0; k < 16; k++) begin : bank
    llr_regfile_128x64 u_regfile (
      .write_clock   (write_clock),
      .write_enable  (write_enable[k / 8]),
      .write_address (write_address),
      .write_data    (write_data[64 * (k % 8) +: 64]),
      .read_clock    (read_clock),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64 * k +: 64])
    );
  end

endmodule
