module rs_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // syndromes from the lanes
  input  logic [7:0]       in_valid,
  input  logic [7:0][39:0] in_syndrome,

  // decision
  output logic             out_valid,
  output logic [2:0]       out_lane,
  output logic             out_uncorrectable,
  output logic [1:0]       out_error_count,
  output logic [4:0]       out_position0,
  output logic [9:0]       out_value0,
  output logic [4:0]       out_position1,
  output logic [9:0]       out_value1
);

  logic [7:0]       request_valid;
  logic [7:0][39:0] request_syndrome;
  logic             input_valid;
  logic             stage5_valid;
  logic             stage6_valid;
  logic             stage7_valid;
  logic             stage8_valid;

  // pipeline clock gate
  // the clock also runs in reset so that the data registers are cleared
  logic pipeline_enable;
  logic gated_clk;

  assign pipeline_enable = !rst_n
                         | (|in_valid)
                         | (|request_valid)
                         | input_valid
                         | stage5_valid
                         | stage6_valid
                         | stage7_valid
                         | stage8_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // round-robin grant
  logic [2:0] grant_pointer;
  logic       grant_any;
  logic [2:0] grant_lane;

  assign grant_any = |request_valid;

  always_comb begin
    grant_lane = grant_pointer;
    for (int offset = 7; offset >= 0; offset--) begin
      if (request_valid[grant_pointer + 3'(offset)]) begin
        grant_lane = grant_pointer + 3'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pointer <= '0;
    end else if (grant_any) begin
      grant_pointer <= grant_lane + 3'd1;
    end
  end

  // requests, cycle 3
  for (genvar lane = 0; lane < 8; lane++) begin : g_request
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_valid[lane] <= 1'b0;
      end else begin
        request_valid[lane] <= in_valid[lane] | (request_valid[lane] & !(grant_any && grant_lane == lane));
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        request_syndrome[lane] <= '0;
      end else if (in_valid[lane]) begin
        request_syndrome[lane] <= in_syndrome[lane];
      end
    end
  end

  // input register, cycle 4
  logic [2:0]  input_lane;
  logic [39:0] input_syndrome;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= grant_any;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      input_lane <= '0;
      input_syndrome <= '0;
    end else begin
      input_lane <= grant_lane;
      input_syndrome <= request_syndrome[grant_lane];
    end
  end

  // berlekamp-massey steps 0 to 2, cycle 5
  logic [2:0][9:0] initial_locator;
  logic [2:0]      initial_syndrome_nonzero;
  logic [2:0]      stage5_lane;
  logic [39:0]     stage5_syndrome;
  logic [2:0][9:0] stage5_locator;
  logic [2:0]      stage5_syndrome_nonzero;

  berlekamp_massey_initial u_berlekamp_massey_initial (
    .syndrome(input_syndrome[29:0]),
    .locator(initial_locator),
    .syndrome_nonzero(initial_syndrome_nonzero)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= input_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage5_lane <= '0;
      stage5_syndrome <= '0;
      stage5_locator <= '0;
      stage5_syndrome_nonzero <= '0;
    end else begin
      stage5_lane <= input_lane;
      stage5_syndrome <= input_syndrome;
      stage5_locator <= initial_locator;
      stage5_syndrome_nonzero <= initial_syndrome_nonzero;
    end
  end

  // berlekamp-massey step 3, cycle 6
  logic [2:0][9:0] final_locator;
  logic [1:0]      final_length;
  logic [2:0]      stage6_lane;
  logic [19:0]     stage6_syndrome;
  logic [2:0][9:0] stage6_locator;
  logic [1:0]      stage6_length;

  berlekamp_massey_final u_berlekamp_massey_final (
    .syndrome(stage5_syndrome),
    .previous_locator(stage5_locator),
    .syndrome_nonzero(stage5_syndrome_nonzero),
    .locator(final_locator),
    .length(final_length)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage6_lane <= '0;
      stage6_syndrome <= '0;
      stage6_locator <= '0;
      stage6_length <= '0;
    end else begin
      stage6_lane <= stage5_lane;
      stage6_syndrome <= stage5_syndrome[19:0];
      stage6_locator <= final_locator;
      stage6_length <= final_length;
    end
  end

  // chien search and inverse of lambda1, cycle 7
  // lambda1^-1 is lambda1^32 (lambda1^33)^-1, and lambda1^33 lies in GF(32), which keeps the inverse small
  logic [29:0] root;
  logic [9:0]  lambda1_conjugate;
  logic [9:0]  lambda1_norm_inverse;
  logic [9:0]  lambda0_conjugate;
  logic [2:0]  stage7_lane;
  logic [19:0] stage7_syndrome;
  logic [1:0]  stage7_length;
  logic [29:0] stage7_root;
  logic [9:0]  stage7_lambda0_conjugate;
  logic [9:0]  stage7_lambda1_norm_inverse;

  chien_search u_chien_search (
    .locator(stage6_locator),
    .root(root)
  );

  gf_norm_inverse u_lambda1_inverse (
    .operand(stage6_locator[1]),
    .conjugate(lambda1_conjugate),
    .norm_inverse(lambda1_norm_inverse)
  );

  gf_multiply u_lambda0_conjugate (
    .multiplicand(stage6_locator[0]),
    .multiplier(lambda1_conjugate),
    .product(lambda0_conjugate)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage7_lane <= '0;
      stage7_syndrome <= '0;
      stage7_length <= '0;
      stage7_root <= '0;
      stage7_lambda0_conjugate <= '0;
      stage7_lambda1_norm_inverse <= '0;
    end else begin
      stage7_lane <= stage6_lane;
      stage7_syndrome <= stage6_syndrome;
      stage7_length <= stage6_length;
      stage7_root <= root;
      stage7_lambda0_conjugate <= lambda0_conjugate;
      stage7_lambda1_norm_inverse <= lambda1_norm_inverse;
    end
  end

  // root selection, decision and error evaluator, cycle 8
  // with rho = lambda0 / lambda1, omega0 / lambda1 = S0 rho and omega1 / lambda1 = S1 rho + S0
  logic [4:0]  lowest_position;
  logic [4:0]  highest_position;
  logic [1:0]  root_count;
  logic        uncorrectable;
  logic [1:0]  error_count;
  logic [9:0]  ratio;
  logic [9:0]  scaled_omega0;
  logic [9:0]  syndrome1_ratio;
  logic [2:0]  stage8_lane;
  logic        stage8_uncorrectable;
  logic [1:0]  stage8_error_count;
  logic [4:0]  stage8_position0;
  logic [4:0]  stage8_position1;
  logic [9:0]  stage8_scaled_omega0;
  logic [9:0]  stage8_value_offset0;
  logic [9:0]  stage8_value_offset1;

  root_select u_root_select (
    .root(stage7_root),
    .lowest_position(lowest_position),
    .highest_position(highest_position),
    .root_count(root_count)
  );

  assign uncorrectable = stage7_length == 2'd3 || root_count != stage7_length;
  assign error_count = uncorrectable ? 2'd0 : stage7_length;

  gf_multiply u_ratio (
    .multiplicand(stage7_lambda0_conjugate),
    .multiplier(stage7_lambda1_norm_inverse),
    .product(ratio)
  );

  gf_multiply u_scaled_omega0 (
    .multiplicand(stage7_syndrome[9:0]),
    .multiplier(ratio),
    .product(scaled_omega0)
  );

  gf_multiply u_syndrome1_ratio (
    .multiplicand(stage7_syndrome[19:10]),
    .multiplier(ratio),
    .product(syndrome1_ratio)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage8_valid <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid;
    end
  end

  // the two error values add up to S0, because the generator roots start at alpha^0
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage8_lane <= '0;
      stage8_uncorrectable <= 1'b0;
      stage8_error_count <= '0;
      stage8_position0 <= '0;
      stage8_position1 <= '0;
      stage8_scaled_omega0 <= '0;
      stage8_value_offset0 <= '0;
      stage8_value_offset1 <= '0;
    end else begin
      stage8_lane <= stage7_lane;
      stage8_uncorrectable <= uncorrectable;
      stage8_error_count <= error_count;
      stage8_position0 <= lowest_position;
      stage8_position1 <= error_count == 2'd2 ? highest_position : 5'd0;
      stage8_scaled_omega0 <= scaled_omega0;
      stage8_value_offset0 <= syndrome1_ratio ^ stage7_syndrome[9:0];
      stage8_value_offset1 <= syndrome1_ratio;
    end
  end

  // forney values, cycle 9
  logic [9:0] value0;
  logic [9:0] value1;

  forney u_forney (
    .position(stage8_position0),
    .scaled_omega0(stage8_scaled_omega0),
    .value_offset0(stage8_value_offset0),
    .value_offset1(stage8_value_offset1),
    .value0(value0),
    .value1(value1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage8_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_lane <= '0;
      out_uncorrectable <= 1'b0;
      out_error_count <= '0;
      out_position0 <= '0;
      out_value0 <= '0;
      out_position1 <= '0;
      out_value1 <= '0;
    end else begin
      out_lane <= stage8_lane;
      out_uncorrectable <= stage8_uncorrectable;
      out_error_count <= stage8_error_count;
      out_position0 <= stage8_error_count != 2'd0 ? stage8_position0 : 5'd0;
      out_value0 <= stage8_error_count != 2'd0 ? value0 : 10'd0;
      out_position1 <= stage8_position1;
      out_value1 <= stage8_error_count == 2'd2 ? value1 : 10'd0;
    end
  end

endmodule
