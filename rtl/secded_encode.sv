// SECDED (64,57) encoder of the bank and table words
module secded_encode
  import tof_pkg::*;
(
  input  logic [ECC_DATA_W-1:0] data,
  output logic [ECC_CODE_W-1:0] code
);

  // Hamming position of data bit i: the i-th position that is not a power of two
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

  // positions covered by check bit 2^k
  function automatic logic [ECC_CODE_W-1:0] check_mask(int k);
    logic [ECC_CODE_W-1:0] mask;
    mask = '0;
    for (int position = 1; position < ECC_CODE_W; position++) begin
      mask[position] = ((position >> k) & 1) == 1;
    end
    return mask;
  endfunction

  localparam int CHECK_BITS = $clog2(ECC_CODE_W);

  logic [ECC_CODE_W-1:0] spread;
  logic [CHECK_BITS-1:0] check;

  // data to the non-power-of-two positions
  always_comb begin
    spread = '0;
    for (int i = 0; i < ECC_DATA_W; i++) begin
      spread[data_position(i)] = data[i];
    end
  end

  // check bits and overall parity
  for (genvar k = 0; k < CHECK_BITS; k++) begin : g_check
    assign check[k] = ^(spread & check_mask(k));
  end

  always_comb begin
    code = spread;
    for (int k = 0; k < CHECK_BITS; k++) begin
      code[1 << k] = check[k];
    end
    code[0] = ^code[ECC_CODE_W-1:1];
  end

endmodule
