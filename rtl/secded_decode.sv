// SECDED (64,57) decoder: corrects one flipped bit, flags two
module secded_decode
  import tof_pkg::*;
(
  input  logic [ECC_CODE_W-1:0] code,
  output logic [ECC_DATA_W-1:0] data,
  output logic [ECC_CODE_W-1:0] corrected,
  output logic                  single_error,
  output logic                  double_error
);

  function automatic int data_position(int index);
    int count;
    count = 0;
    for (int position = 3; position < ECC_CODE_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          return position;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [ECC_CODE_W-1:0] check_mask(int k);
    logic [ECC_CODE_W-1:0] mask;
    mask = '0;
    for (int position = 1; position < ECC_CODE_W; position++) begin
      mask[position] = ((position >> k) & 1) == 1;
    end
    return mask;
  endfunction

  localparam int CHECK_BITS = $clog2(ECC_CODE_W);

  logic [CHECK_BITS-1:0] syndrome;
  logic                  parity;
  logic [ECC_CODE_W-1:0] flip;

  // syndrome and overall parity
  for (genvar k = 0; k < CHECK_BITS; k++) begin : g_syndrome
    assign syndrome[k] = ^(code & check_mask(k));
  end

  assign parity = ^code;

  // odd parity points at the flipped bit, c[0] when the syndrome is 0
  always_comb begin
    flip = '0;
    flip[syndrome] = parity;
  end

  assign corrected = code ^ flip;
  assign single_error = parity;
  assign double_error = ~parity & (syndrome != '0);

  for (genvar i = 0; i < ECC_DATA_W; i++) begin : g_data
    assign data[i] = corrected[data_position(i)];
  end

endmodule
