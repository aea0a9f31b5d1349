module far_end (
  input  int          lane,
  output logic        rx_clk,
  output logic        tx_clk,
  output logic        rx_rst_n,
  output logic [29:0] sd_rx_data,
  input  logic [29:0] sd_tx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import pcs_tb_pkg::*;

  // recovered clock, with the far end's offset and spread

  function automatic real rx_period_ns(real now);
    real ppm;
    real phase;
    ppm = rx_ppm[lane];
    if (rx_spread[lane]) begin
      phase = now / spread_period_ns;
      phase = phase - $floor(phase);
      ppm = phase < 0.5 ? -4800.0 * phase : -4800.0 * (1.0 - phase);
    end
    return LINE_PERIOD_NS / (1.0 + ppm * 1.0e-6);
  endfunction

  real rx_edge_ns;

  initial begin
    rx_clk = 1'b0;
    #0.01;
    rx_edge_ns = rx_phase_ns[lane];
    forever begin
      rx_edge_ns = rx_edge_ns + 0.5 * rx_period_ns(rx_edge_ns);
      #(rx_edge_ns - $realtime);
      rx_clk = ~rx_clk;
    end
  end

  real tx_edge_ns;

  initial begin
    tx_clk = 1'b0;
    #0.01;
    tx_edge_ns = tx_phase_ns[lane];
    forever begin
      tx_edge_ns = tx_edge_ns + 0.5 * TX_PERIOD_NS;
      #(tx_edge_ns - $realtime);
      tx_clk = ~tx_clk;
    end
  end

  // line stream toward the tile

  logic [899:0] stream;
  int stream_fill;
  longint bits_pushed;
  longint words_sent;
  longint codeword_count;
  rx_codeword_t pending [$];
  longint pending_word [$];
  logic pending_marked [$];
  logic sample_due;
  logic marked;
  int burst_index;

  // random payloads, as the link layer's own scrambling leaves them
  function automatic logic [129:0] random_packet(logic is_primitive);
    return {is_primitive ? 2'b01 : 2'b10, 32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
  endfunction

  function automatic void push_bits(logic [299:0] bits, int count);
    stream[899 - stream_fill -: 300] = bits;
    stream_fill += count;
    bits_pushed += count;
  endfunction

  function automatic void push_expected(logic [129:0] packet_a, logic [129:0] packet_b);
    rx_codeword_t entry;
    entry.packet_a = packet_a;
    entry.packet_b = packet_b;
    entry.may_drop = 1'b0;
    entry.epoch = '0;
    entry.sample_ps = '0;
    pending.push_back(entry);
    pending_word.push_back((bits_pushed - 1) / 30);
    pending_marked.push_back(marked);
    marked = 1'b0;
  endfunction

  function automatic int random_position(int region);
    case (region)
      1: return 17 + $urandom_range(12);
      2: return 4 + $urandom_range(12);
      3: return $urandom_range(3);
      default: return $urandom_range(29);
    endcase
  endfunction

  function automatic logic [299:0] distinct_errors(int count, int region);
    logic [299:0] pattern;
    int position;
    logic taken [30];
    pattern = '0;
    for (int i = 0; i < 30; i++) begin
      taken[i] = 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      do begin
        position = random_position(region);
      end while (taken[position]);
      taken[position] = 1'b1;
      pattern = pattern | line_code::symbol_error(position, symbol_t'($urandom_range(1023, 1)));
    end
    return pattern;
  endfunction

  function automatic logic [299:0] syndrome_pattern(logic [39:0] target);
    int position [4];
    logic taken [30];
    for (int i = 0; i < 30; i++) begin
      taken[i] = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      do begin
        position[k] = $urandom_range(29);
      end while (taken[position[k]]);
      taken[position[k]] = 1'b1;
    end
    return line_code::pattern_for_syndromes(position, target);
  endfunction

  function automatic void push_uncorrectable(logic [299:0] line);
    logic [129:0] packet_a;
    logic [129:0] packet_b;
    packet_a = line_code::scramble_a(line_packet_a(line));
    packet_b = line_code::scramble_b(line_packet_b(line));
    packet_a[129:128] = 2'b11;
    packet_b[129:128] = 2'b11;
    push_expected(packet_a, packet_b);
    if (!rx_window[lane]) begin
      expected_uncorrectable[lane]++;
    end
  endfunction

  function automatic void count_delivered(logic [129:0] packet_a, logic [129:0] packet_b, logic corrected);
    if (rx_window[lane]) begin
      return;
    end
    if (corrected) begin
      expected_corrected[lane]++;
    end
    if (!header_valid(packet_a[129:128])) begin
      expected_header_errors[lane]++;
    end
    if (!header_valid(packet_b[129:128])) begin
      expected_header_errors[lane]++;
    end
  endfunction

  function automatic void build_data();
    logic [129:0] packet_a;
    logic [129:0] packet_b;
    logic [299:0] line;
    logic [39:0] target;
    injection_t item;
    symbol_t value;

    packet_a = random_packet($urandom_range(7) == 0);
    if (idle_pair_every != 0 && codeword_count % idle_pair_every == 0) begin
      packet_b = IDLE_PACKET;
    end else begin
      packet_b = random_packet($urandom_range(7) == 0);
    end

    if (injections[lane].size() == 0) begin
      push_bits(line_code::encode(packet_a, packet_b), 300);
      push_expected(packet_a, packet_b);
      return;
    end
    if (injections[lane][0].gap > 0) begin
      injections[lane][0].gap--;
      push_bits(line_code::encode(packet_a, packet_b), 300);
      push_expected(packet_a, packet_b);
      return;
    end

    item = injections[lane][0];
    if (item.repeats > 1) begin
      injections[lane][0].repeats--;
      burst_index++;
    end else begin
      void'(injections[lane].pop_front());
      burst_index = 0;
    end
    marked = 1'b1;

    value = symbol_t'($urandom_range(1023, 1));
    case (item.kind)
      INJECT_SYMBOLS: begin
        line = line_code::encode(packet_a, packet_b) ^ distinct_errors(item.symbols, item.region);
        push_bits(line, 300);
        push_expected(packet_a, packet_b);
        count_delivered(packet_a, packet_b, 1'b1);
      end
      INJECT_HEADER_BITS: begin
        line = line_code::encode(packet_a, packet_b);
        line[299:298] = line[299:298] ^ 2'(item.region);
        line[149:148] = line[149:148] ^ 2'(item.region >> 2);
        push_bits(line, 300);
        push_expected(packet_a, packet_b);
        count_delivered(packet_a, packet_b, 1'b1);
      end
      INJECT_BAD_HEADER, INJECT_BAD_HEADER_CORRECTED: begin
        packet_a[129:128] = 2'(item.region);
        packet_b[129:128] = 2'(item.region >> 2);
        line = line_code::encode(packet_a, packet_b);
        if (item.kind == INJECT_BAD_HEADER_CORRECTED) begin
          line = line ^ distinct_errors(1, 0);
        end
        push_bits(line, 300);
        push_expected(packet_a, packet_b);
        count_delivered(packet_a, packet_b, item.kind == INJECT_BAD_HEADER_CORRECTED);
      end
      INJECT_CONSTANT_LOCATOR, INJECT_LOCK_LOSS: begin
        // sixteen nonzero syndromes in a row drop the lock; the codeword that completes them is
        // still delivered, because its packet A left while the lock was held
        target = {30'd0, value};
        line = line_code::encode(packet_a, packet_b) ^ syndrome_pattern(target);
        push_bits(line, 300);
        push_uncorrectable(line);
        if (item.kind == INJECT_LOCK_LOSS && burst_index == 16) begin
          rx_window_open(lane, 0.0);
          expected_lock_losses[lane]++;
        end
      end
      // register length above two: zero syndromes below the first nonzero one, which no
      // pattern of one or two symbols gives, or a single error broken only in S_3
      INJECT_NONZERO_SYNDROMES: begin
        for (int j = 0; j < 4; j++) begin
          target[10 * j +: 10] = item.region[j] ? symbol_t'($urandom_range(1023, 1)) : '0;
        end
        line = line_code::encode(packet_a, packet_b) ^ syndrome_pattern(target);
        push_bits(line, 300);
        push_uncorrectable(line);
      end
      INJECT_LATE_DISCREPANCY: begin
        target = line_code::single_error_syndromes($urandom_range(29), value);
        target[39:30] = target[39:30] ^ symbol_t'($urandom_range(1023, 1));
        line = line_code::encode(packet_a, packet_b) ^ syndrome_pattern(target);
        push_bits(line, 300);
        push_uncorrectable(line);
      end
      INJECT_FAR_ROOT: begin
        target = line_code::single_error_syndromes(30 + $urandom_range(992), value);
        line = line_code::encode(packet_a, packet_b) ^ syndrome_pattern(target);
        push_bits(line, 300);
        push_uncorrectable(line);
      end
      default: begin
        target = line_code::single_error_syndromes(30 + $urandom_range(992), value)
               ^ line_code::single_error_syndromes($urandom_range(29), symbol_t'($urandom_range(1023, 1)));
        line = line_code::encode(packet_a, packet_b) ^ syndrome_pattern(target);
        push_bits(line, 300);
        push_uncorrectable(line);
      end
    endcase
  endfunction

  // model vector: [863:564] codeword, [563:264] error, [263:260] outcome, [259:0] delivered
  function automatic void build_vector();
    logic [863:0] vector;
    logic [3:0] outcome;
    vector = vectors[vector_next[lane]];
    vector_next[lane] += vector_stride;
    outcome = vector[263:260];
    push_bits(vector[863:564] ^ vector[563:264], 300);
    push_expected(vector[259:130], vector[129:0]);
    if (outcome == 4'd2) begin
      if (!rx_window[lane]) begin
        expected_uncorrectable[lane]++;
      end
    end else begin
      count_delivered(vector[259:130], vector[129:0], outcome != 4'd0);
    end
  endfunction

  // segments first, then data
  int segment_number;
  int segment_left;
  longint segment_word [$];
  int segment_index [$];

  function automatic void push_segment();
    segment_t item;
    logic [299:0] bits;
    int count;
    item = segments[lane][segment_number];
    if (segment_left == item.bits) begin
      segment_word.push_back(bits_pushed / 30);
      segment_index.push_back(segment_number);
    end
    bits = item.kind == SEGMENT_ALTERNATING ? {150{2'b01}} : '0;
    count = segment_left < 300 ? segment_left : 300;
    push_bits(bits, count);
    segment_left -= count;
    if (segment_left == 0) begin
      segment_number++;
      if (segment_number < segments[lane].size()) begin
        segment_left = segments[lane][segment_number].bits;
      end
    end
  endfunction

  function automatic void build_codeword();
    case (rx_source[lane])
      SOURCE_SEGMENTS: begin
        if (segment_number < segments[lane].size()) begin
          push_segment();
        end else begin
          build_data();
        end
      end
      SOURCE_IDLE: push_bits(line_code::encode(IDLE_PACKET, IDLE_PACKET), 300);
      SOURCE_MARKER: push_bits({2'b10, 148'd0, 2'b01, 148'd0}, 300);
      SOURCE_VECTORS: begin
        if (codeword_count % 2 == 0 && vector_next[lane] >= 0 && vector_next[lane] < vector_count) begin
          build_vector();
        end else begin
          build_data();
        end
      end
      default: build_data();
    endcase
    codeword_count++;
  endfunction

  function automatic void restart_stream();
    logic [299:0] junk;
    stream_fill = 0;
    pending.delete();
    pending_word.delete();
    pending_marked.delete();
    sample_due = 1'b0;
    marked = 1'b0;
    burst_index = 0;
    words_sent = 0;
    bits_pushed = 0;
    codeword_count = 0;
    segment_number = 0;
    segment_left = segments[lane].size() != 0 ? segments[lane][0].bits : 0;
    segment_word.delete();
    segment_index.delete();
    junk = 300'({10{$urandom}});
    push_bits(junk, rx_shift[lane]);
  endfunction

  function automatic logic [29:0] next_word();
    logic [29:0] word;
    if (rx_source[lane] == SOURCE_NOISE) begin
      return 30'($urandom);
    end
    while (stream_fill < 30) begin
      build_codeword();
    end
    word = stream[899:870];
    stream = stream << 30;
    stream_fill -= 30;
    if (pending_word.size() != 0 && pending_word[0] == words_sent) begin
      sample_due = 1'b1;
    end
    if (segment_word.size() != 0 && segment_word[0] == words_sent) begin
      segment_sent_ns[lane][segment_index.pop_front()] = $realtime;
      void'(segment_word.pop_front());
    end
    words_sent++;
    return word;
  endfunction

  // Data changes 300 ps after rx_clk, inside the 60 to 470 ps window, and is sampled on the next edge.
  // The reset follows its request on the same step, so a restarted line keeps one phase to the reset.
  logic reset_was_held;
  real edge_ns;

  initial begin
    sd_rx_data = '0;
    rx_rst_n = 1'b0;
    reset_was_held = 1'b1;
    #0.01;
    restart_stream();
    forever begin
      @(posedge rx_clk);
      if (sample_due) begin
        edge_ns = $realtime;
        pending[0].sample_ps = 64'($rtoi(edge_ns * 1000.0));
        pending[0].may_drop = rx_window[lane];
        pending[0].epoch = 16'(rx_epoch[lane]);
        rx_expected[lane].push_back(pending.pop_front());
        void'(pending_word.pop_front());
        if (pending_marked.pop_front()) begin
          inject_sample_ns[lane] = $realtime;
        end
        sample_due = 1'b0;
      end
      #0.3;
      sd_rx_data = next_word();
      rx_rst_n = !rx_reset_request[lane];
      if (reset_was_held && rx_rst_n) begin
        rx_release_ns[lane] = $realtime;
        if (rx_restart[lane]) begin
          rx_restart[lane] = 1'b0;
          restart_stream();
        end
      end
      reset_was_held = !rx_rst_n;
    end
  end

  // line stream from the tile

  logic [299:0] window;
  logic aligned;
  int phase;
  logic zero_seen;
  logic gap_open;
  logic [15:0] gap_epoch;
  logic [15:0] closed_epoch;

  function automatic void match_packet(logic [129:0] packet);
    tx_packet_t front;
    tx_packets_seen[lane]++;
    while (tx_expected[lane].size() != 0) begin
      front = tx_expected[lane].pop_front();
      if (front.packet == packet) begin
        if (front.must_drop) begin
          bench_error($sformatf("lane %0d line: a group completed after a transmit reset was sent, %h", lane, packet));
        end
        if (gap_open) begin
          closed_epoch = gap_epoch;
          gap_open = 1'b0;
        end
        return;
      end
      if (front.must_drop) begin
        continue;
      end
      if (!front.may_drop) begin
        bench_error($sformatf("lane %0d line: packet %h, expected %h", lane, packet, front.packet));
        return;
      end
      if (!gap_open && front.epoch == closed_epoch) begin
        bench_error($sformatf("lane %0d line: second gap in the packets of one disruption", lane));
      end
      gap_open = 1'b1;
      gap_epoch = front.epoch;
    end
    bench_error($sformatf("lane %0d line: packet %h was never sent by the link layer", lane, packet));
  endfunction

  function automatic logic codeword_good(logic [299:0] line);
    return line_code::syndromes(line) == '0 && header_valid(line[299:298]) && header_valid(line[149:148]);
  endfunction

  function automatic void take_codeword();
    logic [129:0] packet_a;
    logic [129:0] packet_b;
    if (!codeword_good(window)) begin
      if (tx_break[lane] == 0) begin
        bench_error($sformatf("lane %0d line: bad codeword %h", lane, window));
      end
      aligned = 1'b0;
      return;
    end
    if (tx_break[lane] == 2) begin
      tx_break[lane] = 0;
    end
    packet_a = line_code::scramble_a(line_packet_a(window));
    packet_b = line_code::scramble_b(line_packet_b(window));
    if (packet_a == IDLE_PACKET) begin
      if (packet_b != IDLE_PACKET) begin
        bench_error($sformatf("lane %0d line: idle packet A before packet B %h", lane, packet_b));
      end
      return;
    end
    match_packet(packet_a);
    if (packet_b != IDLE_PACKET) begin
      match_packet(packet_b);
    end
  endfunction

  initial begin
    logic [29:0] word;
    logic [29:0] leaving;
    logic [29:0] last_word;
    last_word = '1;
    window = '0;
    aligned = 1'b0;
    phase = 0;
    zero_seen = 1'b0;
    gap_open = 1'b0;
    gap_epoch = '0;
    closed_epoch = '1;
    forever begin
      @(negedge tx_clk);
      word = sd_tx_data;
      if (tx_held[lane] && word != '0) begin
        bench_error($sformatf("lane %0d line: %h sent while the transmit side is held in reset", lane, word));
      end
      if (word != '0 && last_word == '0 && tx_resumed_ns[lane] == 0.0) begin
        tx_resumed_ns[lane] = $realtime;
      end
      last_word = word;
      leaving = window[299:270];
      window = {window[269:0], word};
      if (tx_break[lane] != 0 && word == '0) begin
        zero_seen = 1'b1;
      end
      if (aligned) begin
        phase++;
        if (phase == 10) begin
          phase = 0;
          take_codeword();
        end
      end else if (codeword_good(window)) begin
        // after a reset the first codeword follows the zero words directly
        if (zero_seen && leaving != '0) begin
          bench_error($sformatf("lane %0d line: restart not at a codeword boundary", lane));
        end
        zero_seen = 1'b0;
        aligned = 1'b1;
        phase = 0;
        take_codeword();
      end
    end
  end

endmodule
