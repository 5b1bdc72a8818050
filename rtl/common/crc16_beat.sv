// One-beat step of the flit CRC-16 (polynomial 0x8005, initial value 0xFFFF) with a separable data term.
module crc16_beat (
  input  logic [255:0] data,
  output logic [15:0]  data_term,           // contribution of data alone
  input  logic [15:0]  high_bits,           // beat bits 255:240, for removing them from a registered data term
  output logic [15:0]  high_term,
  input  logic [15:0]  partial,             // data term of this beat, registered by the caller
  input  logic [15:0]  state,
  input  logic         first,
  output logic [15:0]  next_state
);

  localparam logic [15:0] POLYNOMIAL = 16'h8005;

  // One zero-bit step of the CRC register
  function automatic logic [15:0] step_forward(input logic [15:0] value);
    step_forward = {value[14:0], 1'b0} ^ (value[15] ? POLYNOMIAL : 16'h0000);
  endfunction

  // Inverse of one zero-bit step
  function automatic logic [15:0] step_back(input logic [15:0] value);
    logic [15:0] shifted;
    shifted = value ^ (value[0] ? POLYNOMIAL : 16'h0000);
    step_back = {value[0], shifted[15:1]};
  endfunction

  // The state is kept sixteen zero-bit steps behind the true CRC register, so
  // that after the fourth beat of a half, with its CRC bytes zero, it is the CRC
  // of bytes 0 to 125 and needs no final correction.

  // Data mask of one state bit: beat bit q is byte q/8, bit q%8, sent MSB first
  function automatic logic [255:0] data_mask(input int bit_index);
    logic [15:0] column;
    logic [255:0] mask;
    int position;
    column = POLYNOMIAL;
    for (int k = 0; k < 16; k++) begin
      column = step_back(column);
    end
    mask = '0;
    for (position = 255; position >= 0; position--) begin
      mask[8 * (position / 8) + 7 - (position % 8)] = column[bit_index];
      column = step_forward(column);
    end
    data_mask = mask;
  endfunction

  // State mask of one state bit after 256 zero-bit steps
  function automatic logic [15:0] state_mask(input int bit_index);
    logic [15:0] column;
    logic [15:0] mask;
    for (int k = 0; k < 16; k++) begin
      column = 16'h0001 << k;
      for (int n = 0; n < 256; n++) begin
        column = step_forward(column);
      end
      mask[k] = column[bit_index];
    end
    state_mask = mask;
  endfunction

  // Start value of a half: initial value 0xFFFF advanced 240 steps
  function automatic logic [15:0] start_value();
    logic [15:0] value;
    value = 16'hFFFF;
    for (int n = 0; n < 240; n++) begin
      value = step_forward(value);
    end
    start_value = value;
  endfunction

  localparam logic [15:0] START = start_value();

  for (genvar o = 0; o < 16; o++) begin : g_bit
    localparam logic [255:0] DATA_MASK = data_mask(o);
    localparam logic [15:0] STATE_MASK = state_mask(o);

    assign data_term[o] = ^(data & DATA_MASK);
    assign high_term[o] = ^(high_bits & DATA_MASK[255:240]);
    assign next_state[o] = partial[o] ^ (first ? START[o] : ^(state & STATE_MASK));
  end

endmodule
