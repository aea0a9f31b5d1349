module berlekamp_massey_final (
  input  logic [39:0]      syndrome,
  input  logic [2:0][9:0]  previous_locator,
  input  logic [2:0]       syndrome_nonzero,
  output logic [2:0][9:0]  locator,
  output logic [1:0]       length
);

  logic [9:0] syndrome0;
  logic [9:0] syndrome1;
  logic [9:0] syndrome2;
  logic [9:0] syndrome3;

  assign syndrome0 = syndrome[9:0];
  assign syndrome1 = syndrome[19:10];
  assign syndrome2 = syndrome[29:20];
  assign syndrome3 = syndrome[39:30];

  // state after step 2
  // with S0 nonzero, the x^2 coefficient is the step 2 discrepancy
  // the correction polynomial keeps x^0 and x^1, because higher terms matter only when the length ends above two
  logic       discrepancy2_zero;
  logic [9:0] gamma;
  logic [9:0] correction0;
  logic [9:0] correction1;
  logic [1:0] previous_length;

  assign discrepancy2_zero = ~|previous_locator[2];

  always_comb begin
    if (syndrome_nonzero[0] && !discrepancy2_zero) begin
      gamma = previous_locator[2];
      correction0 = syndrome0;
      correction1 = syndrome1;
      previous_length = 2'd2;
    end else if (syndrome_nonzero[0]) begin
      gamma = syndrome0;
      correction0 = '0;
      correction1 = '0;
      previous_length = 2'd1;
    end else if (syndrome_nonzero[1]) begin
      gamma = previous_locator[0];
      correction0 = '0;
      correction1 = 10'd1;
      previous_length = 2'd2;
    end else begin
      gamma = 10'd1;
      correction0 = '0;
      correction1 = '0;
      previous_length = syndrome_nonzero[2] ? 2'd3 : 2'd0;
    end
  end

  // step 3 discrepancy
  logic [2:0][9:0] discrepancy_term;
  logic [9:0]      discrepancy;

  gf_multiply u_discrepancy0 (
    .multiplicand(previous_locator[0]),
    .multiplier(syndrome3),
    .product(discrepancy_term[0])
  );

  gf_multiply u_discrepancy1 (
    .multiplicand(previous_locator[1]),
    .multiplier(syndrome2),
    .product(discrepancy_term[1])
  );

  gf_multiply u_discrepancy2 (
    .multiplicand(previous_locator[2]),
    .multiplier(syndrome1),
    .product(discrepancy_term[2])
  );

  assign discrepancy = discrepancy_term[0] ^ discrepancy_term[1] ^ discrepancy_term[2];

  // step 3 update
  logic [2:0][9:0] scaled;
  logic [9:0]      corrected1;
  logic [9:0]      corrected2;

  for (genvar index = 0; index < 3; index++) begin : g_scale
    gf_multiply u_scale (
      .multiplicand(previous_locator[index]),
      .multiplier(gamma),
      .product(scaled[index])
    );
  end

  gf_multiply u_correct1 (
    .multiplicand(discrepancy),
    .multiplier(correction0),
    .product(corrected1)
  );

  gf_multiply u_correct2 (
    .multiplicand(discrepancy),
    .multiplier(correction1),
    .product(corrected2)
  );

  assign locator[0] = scaled[0];
  assign locator[1] = scaled[1] ^ corrected1;
  assign locator[2] = scaled[2] ^ corrected2;

  // a length change at step 3 gives three or four, both coded as 3
  assign length = (|discrepancy && previous_length <= 2'd1) ? 2'd3 : previous_length;

endmodule
