module llr_crc32_512 #(
  parameter int PARTS = 4
) (
  input  logic [15:0]          header,
  output logic [31:0]          header_state,
  input  logic [511:0]         data,
  output logic [32*PARTS-1:0]  data_partials,
  input  logic [32*PARTS-1:0]  partials,
  input  logic [31:0]          state,
  output logic [31:0]          next_state
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;
  localparam int CHUNK = 512 / PARTS;

  function automatic logic [31:0] shift_once(input logic [31:0] value);
    shift_once = {value[30:0], 1'b0} ^ (value[31] ? POLYNOMIAL : 32'h0);
  endfunction

  // data bit j of a message enters with j bits still to follow, so its
  // column is the polynomial shifted j more times
  function automatic logic [511:0] data_mask(input logic [4:0] out_bit);
    logic [31:0] column;
    column = POLYNOMIAL;
    for (int j = 0; j < 512; j++) begin
      data_mask[j] = column[out_bit];
      column = shift_once(column);
    end
  endfunction

  function automatic logic [31:0] state_mask(input logic [4:0] out_bit, input int steps);
    logic [31:0] column;
    for (int m = 0; m < 32; m++) begin
      column = 32'h1 << m;
      for (int k = 0; k < steps; k++) begin
        column = shift_once(column);
      end
      state_mask[m] = column[out_bit];
    end
  endfunction

  function automatic logic [31:0] header_constant();
    logic [31:0] value;
    value = 32'hFFFFFFFF;
    for (int k = 0; k < 16; k++) begin
      value = shift_once(value);
    end
    header_constant = value;
  endfunction

  localparam logic [31:0] HEADER_CONSTANT = header_constant();

  logic [31:0] combined_partials;

  // header after the initial value
  for (genvar i = 0; i < 32; i++) begin : header_bits
    localparam logic [511:0] MASK = data_mask(i);
    assign header_state[i] = HEADER_CONSTANT[i] ^ (^(header & MASK[15:0]));
  end

  // stage 1: partial sums over data chunks
  for (genvar p = 0; p < PARTS; p++) begin : parts
    for (genvar i = 0; i < 32; i++) begin : bits
      localparam logic [511:0] MASK = data_mask(i);
      assign data_partials[32*p+i] = ^(data[CHUNK*p +: CHUNK] & MASK[CHUNK*p +: CHUNK]);
    end
  end

  // stage 2: partials and the advanced state
  always_comb begin
    combined_partials = '0;
    for (int p = 0; p < PARTS; p++) begin
      combined_partials = combined_partials ^ partials[32*p +: 32];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : state_bits
    localparam logic [31:0] MASK = state_mask(i, 512);
    assign next_state[i] = combined_partials[i] ^ (^(state & MASK));
  end

endmodule
