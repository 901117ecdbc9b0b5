module llr_replay_buffer (
  input  logic         clock,

  input  logic         beat_enable,
  input  logic         beat_write,
  input  logic [7:0]   beat_address,
  input  logic [511:0] beat_write_data,
  output logic [511:0] beat_read_data,

  input  logic         tag_write,
  input  logic [6:0]   tag_write_slot,
  input  logic [2:0]   tag_write_vc,
  input  logic [6:0]   tag_read_slot,
  output logic [2:0]   tag_read_vc
);

  logic [2:0] tag [128];

  // payload, 128 bits of each beat per macro
  llr_sram_256x128 u_sram_0 (
    .clock        (clock),
    .chip_enable  (beat_enable),
    .write_enable (beat_write),
    .address      (beat_address),
    .write_data   (beat_write_data[127:0]),
    .read_data    (beat_read_data[127:0])
  );

  llr_sram_256x128 u_sram_1 (
    .clock        (clock),
    .chip_enable  (beat_enable),
    .write_enable (beat_write),
    .address      (beat_address),
    .write_data   (beat_write_data[255:128]),
    .read_data    (beat_read_data[255:128])
  );

  llr_sram_256x128 u_sram_2 (
    .clock        (clock),
    .chip_enable  (beat_enable),
    .write_enable (beat_write),
    .address      (beat_address),
    .write_data   (beat_write_data[383:256]),
    .read_data    (beat_read_data[383:256])
  );

  llr_sram_256x128 u_sram_3 (
    .clock        (clock),
    .chip_enable  (beat_enable),
    .write_enable (beat_write),
    .address      (beat_address),
    .write_data   (beat_write_data[511:384]),
    .read_data    (beat_read_data[511:384])
  );

  // VC tag of every slot
  always_ff @(posedge clock) begin
    if (tag_write) begin
      tag[tag_write_slot] <= tag_write_vc;
    end
  end

  assign tag_read_vc = tag[tag_read_slot];

endmodule
