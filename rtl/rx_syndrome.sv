module rx_syndrome (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [150:0] in_data,
  output logic         send,
  output logic         syndrome_valid,
  output logic [39:0]  syndrome,
  output logic         codeword_lock,
  output logic         lock_loss,
  output logic         swap_toggle,
  output logic         slip_toggle
);

  localparam int LOCK_ZEROS = 4;
  localparam int SWAP_NONZEROS = 8;
  localparam int SLIP_NONZEROS = 16;

  logic         first;
  logic [149:0] line;

  assign first = in_data[150];
  assign line = in_data[149:0];

  // partial syndromes over each half of the codeword
  logic [39:0] partial_a;
  logic [39:0] partial_b;

  always_comb begin
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      partial_a[bit_index] = ^(line & pcs_pkg::SYNDROME_MASK[bit_index][299:150]);
      partial_b[bit_index] = ^(line & pcs_pkg::SYNDROME_MASK[bit_index][149:0]);
    end
  end

  // pairing
  logic        have_a;
  logic        a_sent;
  logic [39:0] held_a;
  logic        take_a;
  logic        take_b;
  logic        pair_done;

  assign take_a = in_valid & first;
  assign take_b = in_valid & !first & have_a;
  assign send = in_valid & (first ? codeword_lock : have_a & a_sent);

  // codeword lock on the syndromes of complete pairs
  logic [$clog2(LOCK_ZEROS)-1:0]    zero_count;
  logic [$clog2(SLIP_NONZEROS)-1:0] nonzero_count;
  logic                             syndrome_zero;
  logic                             lock_gained;
  logic                             swap_point;
  logic                             slip_point;

  assign syndrome_zero = ~|syndrome;
  assign lock_gained = pair_done & syndrome_zero & !codeword_lock
                     & zero_count == ($bits(zero_count))'(LOCK_ZEROS - 1);
  assign swap_point = pair_done & !syndrome_zero & !codeword_lock
                    & nonzero_count == ($bits(nonzero_count))'(SWAP_NONZEROS - 1);
  assign slip_point = pair_done & !syndrome_zero
                    & nonzero_count == ($bits(nonzero_count))'(SLIP_NONZEROS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_a <= 1'b0;
      a_sent <= 1'b0;
      held_a <= '0;
      pair_done <= 1'b0;
      syndrome_valid <= 1'b0;
      syndrome <= '0;
      zero_count <= '0;
      nonzero_count <= '0;
      codeword_lock <= 1'b0;
      lock_loss <= 1'b0;
      swap_toggle <= 1'b0;
      slip_toggle <= 1'b0;
    end else begin
      pair_done <= take_b;
      syndrome_valid <= take_b & a_sent;
      lock_loss <= slip_point & codeword_lock;

      if (take_a) begin
        held_a <= partial_a;
        a_sent <= codeword_lock;
      end

      if (take_b) begin
        syndrome <= held_a ^ partial_b;
      end

      // a packet A in the cycle of a slip still opens a new pair
      if (take_a) begin
        have_a <= 1'b1;
      end else if (take_b || slip_point) begin
        have_a <= 1'b0;
      end

      if (pair_done) begin
        if (syndrome_zero) begin
          zero_count <= lock_gained ? '0 : zero_count + 1'b1;
          nonzero_count <= '0;
        end else begin
          zero_count <= '0;
          nonzero_count <= slip_point ? '0 : nonzero_count + 1'b1;
        end
      end

      if (lock_gained) begin
        codeword_lock <= 1'b1;
      end else if (slip_point) begin
        codeword_lock <= 1'b0;
      end

      if (swap_point) begin
        swap_toggle <= !swap_toggle;
      end

      if (slip_point) begin
        slip_toggle <= !slip_toggle;
      end
    end
  end

endmodule
