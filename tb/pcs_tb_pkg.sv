package pcs_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam logic [31:0] IDLE_DWORD = 32'h7E7E7E7E;
  localparam logic [129:0] IDLE_PACKET = {2'b01, {4{IDLE_DWORD}}};

  // nominal line clock, 750 MHz
  localparam real LINE_PERIOD_NS = 1.0 / 0.75;
  localparam real TX_PERIOD_NS = 1.3333;
  localparam real PACKET_NS = 5.0 * LINE_PERIOD_NS;

  real core_period_ns = 1.0;

  typedef logic [9:0] symbol_t;

  // Field arithmetic uses power and logarithm tables, written out inside each loop. The simulator
  // compiles class functions once, and in its current version a class function that calls another
  // one inside a loop can return a stale value.

  class line_code;

    static symbol_t power [2046];
    static int logarithm [1024];
    static int generator_log [4];
    static int offset [30];
    static logic [255:0] key;

    static function void setup();
      logic [10:0] value;
      logic [57:0] state;
      logic bit_out;
      symbol_t coefficient [5];
      symbol_t next [5];

      value = 11'd1;
      for (int i = 0; i < 1023; i++) begin
        power[i] = value[9:0];
        power[i + 1023] = value[9:0];
        logarithm[value[9:0]] = i;
        value = value << 1;
        if (value[10]) begin
          value = value ^ 11'h409;
        end
      end
      logarithm[0] = 0;

      // g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3)
      coefficient = '{10'd1, 10'd0, 10'd0, 10'd0, 10'd0};
      for (int j = 0; j < 4; j++) begin
        next[0] = '0;
        for (int i = 1; i < 5; i++) begin
          next[i] = coefficient[i - 1];
        end
        for (int i = 0; i < 5; i++) begin
          if (coefficient[i] != '0) begin
            next[i] = next[i] ^ power[logarithm[coefficient[i]] + j];
          end
        end
        coefficient = next;
      end
      for (int i = 0; i < 4; i++) begin
        generator_log[i] = logarithm[coefficient[i]];
      end

      // symbol c_i in the line codeword {lineA, lineB}
      for (int i = 0; i < 30; i++) begin
        offset[i] = i >= 17 ? 170 + 10 * (i - 17) : i >= 4 ? 20 + 10 * (i - 4) : i >= 2 ? 150 + 10 * (i - 2) : 10 * i;
      end

      // keystream, k_0 in bit 255
      state = '1;
      for (int i = 0; i < 256; i++) begin
        bit_out = state[57] ^ state[38];
        state = {state[56:0], bit_out};
        key[255 - i] = bit_out;
      end
    endfunction

    static function symbol_t multiply(symbol_t a, symbol_t b);
      return (a == '0 || b == '0) ? '0 : power[logarithm[a] + logarithm[b]];
    endfunction

    static function symbol_t alpha_power(int exponent);
      return power[((exponent % 1023) + 1023) % 1023];
    endfunction

    static function logic [299:0] symbol_error(int position, symbol_t value);
      return 300'(value) << offset[position];
    endfunction

    static function logic [39:0] parity(logic [259:0] data);
      symbol_t remainder [4];
      symbol_t feedback;
      remainder = '{default: '0};
      for (int i = 25; i >= 0; i--) begin
        feedback = data[10 * i +: 10] ^ remainder[3];
        for (int k = 3; k >= 0; k--) begin
          remainder[k] = (k == 0 ? '0 : remainder[k - 1])
                       ^ (feedback == '0 ? '0 : power[logarithm[feedback] + generator_log[k]]);
        end
      end
      return {remainder[3], remainder[2], remainder[1], remainder[0]};
    endfunction

    static function logic [129:0] scramble_a(logic [129:0] packet);
      return packet ^ {2'b00, key[255:128]};
    endfunction

    static function logic [129:0] scramble_b(logic [129:0] packet);
      return packet ^ {2'b00, key[127:0]};
    endfunction

    // two unscrambled packets to the line codeword
    static function logic [299:0] encode(logic [129:0] packet_a, logic [129:0] packet_b);
      logic [129:0] line_a;
      logic [129:0] line_b;
      logic [39:0] check;
      line_a = packet_a ^ {2'b00, key[255:128]};
      line_b = packet_b ^ {2'b00, key[127:0]};
      check = parity({line_a, line_b});
      return {line_a, check[39:20], line_b, check[19:0]};
    endfunction

    // {S_3, S_2, S_1, S_0}
    static function logic [39:0] syndromes(logic [299:0] line);
      logic [39:0] result;
      symbol_t value;
      for (int j = 0; j < 4; j++) begin
        value = '0;
        for (int i = 29; i >= 0; i--) begin
          value = (value == '0 ? '0 : power[logarithm[value] + j]) ^ line[offset[i] +: 10];
        end
        result[10 * j +: 10] = value;
      end
      return result;
    endfunction

    static function logic [39:0] single_error_syndromes(int position, symbol_t value);
      logic [39:0] result;
      for (int j = 0; j < 4; j++) begin
        result[10 * j +: 10] = value == '0 ? '0 : power[(logarithm[value] + position * j) % 1023];
      end
      return result;
    endfunction

    // error values at four positions that give the target syndromes
    static function logic [299:0] pattern_for_syndromes(int position [4], logic [39:0] target);
      symbol_t row [4][5];
      symbol_t factor;
      symbol_t swap;
      logic [299:0] pattern;
      int pivot;
      int scale_log;
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++) begin
          row[j][k] = power[(j * position[k]) % 1023];
        end
        row[j][4] = target[10 * j +: 10];
      end
      for (int column = 0; column < 4; column++) begin
        pivot = column;
        while (row[pivot][column] == '0) begin
          pivot++;
        end
        for (int k = 0; k < 5; k++) begin
          swap = row[column][k];
          row[column][k] = row[pivot][k];
          row[pivot][k] = swap;
        end
        scale_log = 1023 - logarithm[row[column][column]];
        for (int k = 0; k < 5; k++) begin
          row[column][k] = row[column][k] == '0 ? '0 : power[(logarithm[row[column][k]] + scale_log) % 1023];
        end
        for (int j = 0; j < 4; j++) begin
          factor = row[j][column];
          if (j != column && factor != '0) begin
            for (int k = 0; k < 5; k++) begin
              row[j][k] = row[j][k]
                        ^ (row[column][k] == '0 ? '0 : power[logarithm[factor] + logarithm[row[column][k]]]);
            end
          end
        end
      end
      pattern = '0;
      for (int k = 0; k < 4; k++) begin
        pattern = pattern | (300'(row[k][4]) << offset[position[k]]);
      end
      return pattern;
    endfunction

  endclass

  function automatic logic header_valid(logic [1:0] header);
    return header == 2'b01 || header == 2'b10;
  endfunction

  function automatic logic [129:0] line_packet_a(logic [299:0] line);
    return line[299:170];
  endfunction

  function automatic logic [129:0] line_packet_b(logic [299:0] line);
    return line[149:20];
  endfunction

  // packets that the lock rules take on an idle line from a start offset
  function automatic int idle_lock_packets(int offset);
    logic [599:0] line;
    int position;
    int current;
    int first_position;
    int packets;
    int valid;
    int zeros;
    int nonzeros;
    logic packet_lock;
    logic first;
    logic have_first;
    logic pair_bad [300];
    line = {line_code::encode(IDLE_PACKET, IDLE_PACKET), line_code::encode(IDLE_PACKET, IDLE_PACKET)};
    for (int start = 0; start < 300; start++) begin
      pair_bad[start] = line_code::syndromes(line[599 - start -: 300]) != '0;
    end
    position = offset;
    packets = 0;
    valid = 0;
    zeros = 0;
    nonzeros = 0;
    packet_lock = 1'b0;
    first = 1'b1;
    have_first = 1'b0;
    first_position = 0;
    while (packets < 20000) begin
      packets++;
      current = position % 300;
      position = current + 150;
      if (!packet_lock) begin
        if (!header_valid(line[599 - current -: 2])) begin
          position++;
          valid = 0;
        end else begin
          valid++;
          if (valid == 64) begin
            packet_lock = 1'b1;
            first = 1'b1;
          end
        end
        continue;
      end
      if (first) begin
        first = 1'b0;
        first_position = current;
        have_first = 1'b1;
        continue;
      end
      first = 1'b1;
      if (!have_first) begin
        continue;
      end
      have_first = 1'b0;
      if (pair_bad[first_position]) begin
        zeros = 0;
        nonzeros++;
      end else begin
        nonzeros = 0;
        zeros++;
      end
      if (zeros == 4) begin
        return packets;
      end
      if (nonzeros == 8) begin
        first = !first;
      end else if (nonzeros == 16) begin
        zeros = 0;
        nonzeros = 0;
        packet_lock = 1'b0;
        valid = 0;
        position++;
      end
    end
    return -1;
  endfunction

  // scoreboards

  typedef struct packed {
    logic [129:0] packet_a;
    logic [129:0] packet_b;
    logic         may_drop;
    logic [15:0]  epoch;
    logic [63:0]  sample_ps;
  } rx_codeword_t;

  typedef struct packed {
    logic [129:0] packet;
    logic         may_drop;
    logic         must_drop;
    logic [15:0]  epoch;
  } tx_packet_t;

  rx_codeword_t rx_expected [LANES][$];
  tx_packet_t tx_expected [LANES][$];

  // far end settings, written by the test sequence

  typedef enum int {
    SOURCE_DATA,
    SOURCE_IDLE,
    SOURCE_MARKER,
    SOURCE_NOISE,
    SOURCE_VECTORS,
    SOURCE_SEGMENTS
  } source_t;

  // line segments without codewords
  typedef enum int {
    SEGMENT_ALTERNATING,
    SEGMENT_ZERO
  } segment_kind_t;

  typedef struct packed {
    int kind;
    int bits;
  } segment_t;

  typedef enum int {
    INJECT_SYMBOLS,
    INJECT_HEADER_BITS,
    INJECT_BAD_HEADER,
    INJECT_BAD_HEADER_CORRECTED,
    INJECT_CONSTANT_LOCATOR,
    INJECT_FAR_ROOT,
    INJECT_ONE_FAR_ROOT,
    INJECT_LOCK_LOSS,
    INJECT_NONZERO_SYNDROMES,
    INJECT_LATE_DISCREPANCY
  } inject_t;

  typedef struct packed {
    int kind;
    int symbols;
    int region;
    int gap;
    int repeats;
  } injection_t;

  source_t rx_source [LANES];
  real rx_ppm [LANES];
  real rx_phase_ns [LANES];
  real tx_phase_ns [LANES];
  logic rx_spread [LANES];
  real spread_period_ns = 5000.0;
  int rx_shift [LANES];
  logic rx_window [LANES];
  int rx_epoch [LANES];
  logic rx_restart [LANES];
  logic rx_reset_request [LANES];
  real rx_release_ns [LANES];
  real inject_sample_ns [LANES];
  int idle_pair_every = 0;
  injection_t injections [LANES][$];
  segment_t segments [LANES][$];
  real segment_sent_ns [LANES][8];
  int vector_next [LANES];
  int vector_stride = 1;
  int vector_count = 0;
  logic [863:0] vectors [0:511];

  // expected counter values
  int expected_corrected [LANES];
  int expected_uncorrectable [LANES];
  int expected_header_errors [LANES];
  int expected_prim_mismatch [LANES];
  int expected_lock_losses [LANES];
  int delivered_codewords [LANES];

  // transmit side of the far end
  int tx_break [LANES];
  int tx_epoch [LANES];
  logic tx_held [LANES];
  int tx_packets_seen [LANES];
  real tx_resumed_ns [LANES];

  // link layer settings
  longint link_limit [LANES];
  logic link_stop [LANES];
  int link_hold [LANES];
  logic link_holding [LANES];
  int link_offer_percent [LANES];
  int link_mismatch_every = 0;
  int link_disruption [LANES];
  logic link_core_reset [LANES];
  longint link_dwords [LANES];
  longint port_packets [LANES];

  // port expectations
  logic lane_off [LANES];
  logic rx_silent [LANES];
  logic core_held = 1'b0;
  logic ports_checked = 1'b0;
  logic ready_low [LANES];

  real delay_min_ns = 1.0e9;
  real delay_max_ns = 0.0;
  int delay_count = 0;

  int error_count = 0;
  logic run_complete = 1'b0;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("%0.3f ns: error: %s", $realtime, message);
    end
    if (error_count == 20) begin
      $display("stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  // codewords sampled within the lookback may be lost as well
  function automatic void rx_window_open(int lane, real lookback_ns);
    rx_epoch[lane]++;
    rx_window[lane] = 1'b1;
    foreach (rx_expected[lane][i]) begin
      if (!rx_expected[lane][i].may_drop && real'(rx_expected[lane][i].sample_ps) / 1000.0 > $realtime - lookback_ns) begin
        rx_expected[lane][i].may_drop = 1'b1;
        rx_expected[lane][i].epoch = 16'(rx_epoch[lane]);
      end
    end
  endfunction

  function automatic void settings_default();
    line_code::setup();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_source[lane] = SOURCE_DATA;
      rx_ppm[lane] = 100.0;
      rx_phase_ns[lane] = 0.05;
      tx_phase_ns[lane] = 0.21;
      rx_spread[lane] = 1'b0;
      rx_shift[lane] = 0;
      rx_window[lane] = 1'b1;
      rx_epoch[lane] = 1;
      rx_restart[lane] = 1'b0;
      rx_reset_request[lane] = 1'b1;
      vector_next[lane] = -1;
      expected_corrected[lane] = 0;
      expected_uncorrectable[lane] = 0;
      expected_header_errors[lane] = 0;
      expected_prim_mismatch[lane] = 0;
      expected_lock_losses[lane] = 0;
      delivered_codewords[lane] = 0;
      tx_break[lane] = 1;
      tx_epoch[lane] = 0;
      tx_held[lane] = 1'b0;
      tx_packets_seen[lane] = 0;
      tx_resumed_ns[lane] = 0.0;
      link_limit[lane] = -1;
      link_stop[lane] = 1'b0;
      link_hold[lane] = -1;
      link_holding[lane] = 1'b0;
      link_offer_percent[lane] = 100;
      link_disruption[lane] = 0;
      link_core_reset[lane] = 1'b0;
      link_dwords[lane] = 0;
      port_packets[lane] = 0;
      lane_off[lane] = 1'b0;
      rx_silent[lane] = 1'b0;
      ready_low[lane] = 1'b0;
    end
  endfunction

  // a transmit disruption: everything accepted so far may be lost
  function automatic void tx_disrupt(int lane, logic core_reset);
    tx_epoch[lane]++;
    foreach (tx_expected[lane][i]) begin
      if (!tx_expected[lane][i].may_drop) begin
        tx_expected[lane][i].may_drop = 1'b1;
        tx_expected[lane][i].epoch = 16'(tx_epoch[lane]);
      end
    end
    link_disruption[lane] = 1;
    link_core_reset[lane] = core_reset;
    tx_break[lane] = 1;
  endfunction

endpackage
