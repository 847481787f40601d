// Recost unit

module dba_recost #(
  parameter int CANDIDATES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_profiles,
  input  logic [195:0] pending_profiles,
  input  logic [16:0]  frame_end,
  input  logic         burst_valid,
  input  logic [6:0]   burst_onu,
  input  logic [16:0]  burst_words,
  input  logic [6:0]   burst_records,
  input  logic [6:0]   burst_tail,
  input  logic         burst_carried,
  input  logic [3:0]   burst_eligible,
  input  logic [7:0]   burst_preamble,
  input  logic [3:0]   burst_delimiter,
  input  logic         burst_last,
  output logic         credit,
  output logic         cost_valid,
  output logic [19:0]  cost_value,
  output logic [20:0]  cost_limit,
  output logic [1:0]   cost_profile,
  output logic         cost_none,
  output logic [6:0]   cost_onu,
  output logic [6:0]   cost_records,
  output logic [6:0]   cost_tail,
  output logic         cost_carried,
  output logic         cost_last
);

  localparam int PROFILES = 4;
  localparam int PROFILE_BITS = 49;
  localparam int FIFO_DEPTH = 4;
  localparam int PASSES = (PROFILES + CANDIDATES - 1) / CANDIDATES;
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam int CHOICES = CANDIDATES + 1;

  // Reset profile with the reciprocal of K = 456, P = 84, FEC off and no guard
  localparam logic [PROFILE_BITS-1:0] RESET_PROFILE = {22'd294338, 8'd84, 10'd456, 1'b0, 8'd0};

  typedef struct packed {
    logic [6:0] onu;
    logic [6:0] records;
    logic [6:0] tail;
    logic       carried;
    logic       last;
  } tag_t;

  typedef struct packed {
    tag_t        tag;
    logic [16:0] words;
    logic [3:0]  eligible;
    logic [7:0]  preamble;
    logic [3:0]  delimiter;
  } burst_t;

  // Active profile set

  logic [195:0] profiles;
  logic         profiles_clock;

  dba_clock_gate u_profiles_gate (
    .clk         (clk),
    .enable      (load_profiles || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (profiles_clock)
  );

  always_ff @(posedge profiles_clock) begin
    if (!rst_n) begin
      profiles <= {PROFILES{RESET_PROFILE}};
    end else begin
      profiles <= pending_profiles;
    end
  end

  logic [7:0]  guard_words    [PROFILES];
  logic        fec_enable     [PROFILES];
  logic [9:0]  codeword_words [PROFILES];
  logic [7:0]  parity_words   [PROFILES];
  logic [21:0] reciprocal     [PROFILES];

  // Unpack the profile fields
  always_comb begin
    for (int p = 0; p < PROFILES; p++) begin
      guard_words[p]    = profiles[PROFILE_BITS*p +: 8];
      fec_enable[p]     = profiles[PROFILE_BITS*p + 8];
      codeword_words[p] = profiles[PROFILE_BITS*p + 9 +: 10];
      parity_words[p]   = profiles[PROFILE_BITS*p + 19 +: 8];
      reciprocal[p]     = profiles[PROFILE_BITS*p + 27 +: 22];
    end
  end

  // Input FIFO

  burst_t     incoming;
  burst_t     fifo_entry [FIFO_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] fill;
  burst_t     head;
  logic       head_valid;
  logic       pop;
  logic       control_enable;
  logic       control_clock;

  always_comb begin
    incoming.tag.onu     = burst_onu;
    incoming.tag.records = burst_records;
    incoming.tag.tail    = burst_tail;
    incoming.tag.carried = burst_carried;
    incoming.tag.last    = burst_last;
    incoming.words       = burst_words;
    incoming.eligible    = burst_eligible;
    incoming.preamble    = burst_preamble;
    incoming.delimiter   = burst_delimiter;
  end

  // Write each burst at the write pointer
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    burst_t stored;
    logic   entry_clock;

    dba_clock_gate u_gate (
      .clk         (clk),
      .enable      ((control_enable) && (burst_valid && write_pointer == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= incoming;
    end

    assign fifo_entry[entry] = stored;
  end

  // Take the port itself as the head of an empty FIFO
  assign head_valid = burst_valid || fill != 3'd0;
  assign head = (fill == 3'd0) ? incoming : fifo_entry[read_pointer];

  // Move the pointers and return a credit for each burst taken
  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      credit        <= 1'b0;
    end else begin
      if (burst_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      fill   <= fill + 3'(burst_valid) - 3'(pop);
      credit <= pop;
    end
  end

  // Stage 1, profile select

  logic [2:0]            eligible_count;
  logic [2:0]            rank [PROFILES];
  logic [PASS_BITS-1:0]  pass;
  logic                  last_pass;
  logic [CANDIDATES-1:0] select_valid;
  logic [1:0]            select_profile    [CANDIDATES];
  logic [21:0]           select_reciprocal [CANDIDATES];

  // Rank the eligible profiles in number order
  always_comb begin
    eligible_count = '0;
    for (int p = 0; p < PROFILES; p++) begin
      rank[p] = eligible_count;
      eligible_count = eligible_count + 3'(head.eligible[p]);
    end
  end

  // Give lane i of pass n the profile of rank n * CANDIDATES + i
  always_comb begin
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      select_valid[lane]      = 1'b0;
      select_profile[lane]    = '0;
      select_reciprocal[lane] = '0;
      for (int p = 0; p < PROFILES; p++) begin
        if (head.eligible[p] && 32'(rank[p]) == 32'(pass) * CANDIDATES + lane) begin
          select_valid[lane]      = 1'b1;
          select_profile[lane]    = 2'(p);
          select_reciprocal[lane] = reciprocal[p];
        end
      end
    end
  end

  assign last_pass = 32'(eligible_count) <= (32'(pass) + 1) * CANDIDATES;
  assign pop = head_valid && last_pass;

  // Count the passes of the head burst
  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      pass <= '0;
    end else if (head_valid) begin
      pass <= last_pass ? '0 : pass + 1'b1;
    end
  end

  logic                  s1_valid;
  logic [CANDIDATES-1:0] s1_lane_valid;
  logic                  s1_first;
  logic                  s1_last;
  logic [1:0]            s1_profile    [CANDIDATES];
  logic [21:0]           s1_reciprocal [CANDIDATES];
  tag_t                  s1_tag;
  logic [16:0]           s1_words;
  logic [7:0]            s1_preamble;
  logic [3:0]            s1_delimiter;
  logic                  s1_clock;

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s1_lane_valid <= '0;
    end else begin
      s1_valid      <= head_valid;
      s1_lane_valid <= {CANDIDATES{head_valid}} & select_valid;
    end
  end

  dba_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      ((control_enable) && (head_valid)),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_first      <= pass == '0;
    s1_last       <= last_pass;
    s1_profile    <= select_profile;
    s1_reciprocal <= select_reciprocal;
    s1_tag        <= head.tag;
    s1_words      <= head.words;
    s1_preamble   <= head.preamble;
    s1_delimiter  <= head.delimiter;
  end

  // Burst pipeline, shared by the lanes

  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  tag_t        s2_tag;
  logic [9:0]  s2_low_words;
  logic [17:0] s2_overhead;
  logic        s2_clock;
  logic        s3_valid;
  logic        s3_first;
  logic        s3_last;
  tag_t        s3_tag;
  logic [9:0]  s3_low_words;
  logic [17:0] s3_overhead;
  logic        s3_clock;
  logic        s4_valid;
  logic        s4_first;
  logic        s4_last;
  tag_t        s4_tag;
  logic        s4_clock;

  // Gate the pointers, the pass count and the valid bits
  // Every valid bit is in the enable, so that the edge that clears it passes. The FIFO, stage and lane gates
  // sit behind this gate, since each of their enables is one of those valid bits.
  assign control_enable = !rst_n || head_valid || credit || s1_valid || s2_valid || s3_valid || s4_valid
      || cost_valid;

  dba_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  dba_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      ((control_enable) && (s1_valid)),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  // Sum the words, preamble and delimiter once for every lane
  always_ff @(posedge s2_clock) begin
    s2_first     <= s1_first;
    s2_last      <= s1_last;
    s2_tag       <= s1_tag;
    s2_low_words <= s1_words[9:0];
    s2_overhead  <= 18'(s1_words) + 18'(s1_preamble) + 18'(s1_delimiter);
  end

  dba_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      ((control_enable) && (s2_valid)),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_first     <= s2_first;
    s3_last      <= s2_last;
    s3_tag       <= s2_tag;
    s3_low_words <= s2_low_words;
    s3_overhead  <= s2_overhead;
  end

  dba_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      ((control_enable) && (s3_valid)),
    .test_enable (scan_en),
    .gated_clk   (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_first <= s3_first;
    s4_last  <= s3_last;
    s4_tag   <= s3_tag;
  end

  // Lanes, stages 2 to 4

  logic [CANDIDATES-1:0] s2_lane_valid;
  logic [CANDIDATES-1:0] s3_lane_valid;
  logic [CANDIDATES-1:0] s4_lane_valid;
  logic [1:0]            s4_profile    [CANDIDATES];
  logic [19:0]           s4_partial    [CANDIDATES];
  logic [7:0]            s4_correction [CANDIDATES];

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      s2_lane_valid <= '0;
      s3_lane_valid <= '0;
      s4_lane_valid <= '0;
    end else begin
      s2_lane_valid <= s1_lane_valid;
      s3_lane_valid <= s2_lane_valid;
      s4_lane_valid <= s3_lane_valid;
    end
  end

  for (genvar lane = 0; lane < CANDIDATES; lane++) begin : g_lane
    logic [27:0] low_product;
    logic [1:0]  s2_profile;
    logic [16:0] s2_product_low;
    logic [26:0] s2_product_high;
    logic        s2_lane_clock;

    logic [26:0] product_sum;
    logic [1:0]  s3_profile;
    logic [10:0] s3_quotient;
    logic [7:0]  s3_guard;
    logic [9:0]  s3_codeword;
    logic [7:0]  s3_parity;
    logic        s3_lane_clock;

    logic [9:0]  codeword_product;
    logic [18:0] parity_product;
    logic        remainder;
    logic [1:0]  s4_lane_profile;
    logic [19:0] s4_lane_partial;
    logic [7:0]  s4_lane_correction;
    logic        s4_lane_clock;

    // Multiply the words by each half of the reciprocal
    assign low_product = s1_words * s1_reciprocal[lane][10:0];

    dba_clock_gate u_s2_gate (
      .clk         (clk),
      .enable      ((control_enable) && (s1_lane_valid[lane])),
      .test_enable (scan_en),
      .gated_clk   (s2_lane_clock)
    );

    // Drop the low 11 bits, which never carry into the quotient.
    // The high half is kept to 27 bits because W * reciprocal stays below 2^38.
    always_ff @(posedge s2_lane_clock) begin
      s2_profile      <= s1_profile[lane];
      s2_product_low  <= low_product[27:11];
      s2_product_high <= s1_words * s1_reciprocal[lane][21:11];
    end

    // Add the halves and keep bits 37:27 of the product
    assign product_sum = s2_product_high + 27'(s2_product_low);

    dba_clock_gate u_s3_gate (
      .clk         (clk),
      .enable      ((control_enable) && (s2_lane_valid[lane])),
      .test_enable (scan_en),
      .gated_clk   (s3_lane_clock)
    );

    // Fetch the profile fields for stage 4, with P as 0 where FEC is off
    always_ff @(posedge s3_lane_clock) begin
      s3_profile  <= s2_profile;
      s3_quotient <= product_sum[26:16];
      s3_guard    <= guard_words[s2_profile];
      s3_codeword <= codeword_words[s2_profile];
      s3_parity   <= fec_enable[s2_profile] ? parity_words[s2_profile] : 8'd0;
    end

    // Test the remainder of W / K on the low 10 bits alone.
    // W - q * K lies in 0 to K - 1, below 2^10, so it is zero exactly when its low bits are.
    assign codeword_product = 10'(s3_quotient * s3_codeword);
    assign parity_product = s3_quotient * s3_parity;
    assign remainder = codeword_product != s3_low_words;

    dba_clock_gate u_s4_gate (
      .clk         (clk),
      .enable      ((control_enable) && (s3_lane_valid[lane])),
      .test_enable (scan_en),
      .gated_clk   (s4_lane_clock)
    );

    // Cost the whole codewords and hold one more codeword's parity for a remainder
    always_ff @(posedge s4_lane_clock) begin
      s4_lane_profile    <= s3_profile;
      s4_lane_partial    <= 20'(s3_overhead) + 20'(s3_guard) + 20'(parity_product);
      s4_lane_correction <= remainder ? s3_parity : 8'd0;
    end

    assign s4_profile[lane]    = s4_lane_profile;
    assign s4_partial[lane]    = s4_lane_partial;
    assign s4_correction[lane] = s4_lane_correction;
  end

  // Stage 5, cost sum, minimum and limit

  logic [19:0]         choice_cost    [CHOICES];
  logic [1:0]          choice_profile [CHOICES];
  logic [CHOICES-1:0]  choice_valid;
  logic [CHOICES-1:0]  winner;
  logic [19:0]         best_cost;
  logic [1:0]          best_profile;
  logic [19:0]         earlier_cost;
  logic [1:0]          earlier_profile;

  // Put the earlier passes' best ahead of the lanes, so that it wins a tie
  always_comb begin
    choice_valid[0]   = s4_valid && !s4_first;
    choice_cost[0]    = earlier_cost;
    choice_profile[0] = earlier_profile;
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      choice_valid[lane + 1]   = s4_lane_valid[lane];
      choice_cost[lane + 1]    = s4_partial[lane] + 20'(s4_correction[lane]);
      choice_profile[lane + 1] = s4_profile[lane];
    end
  end

  // Compare every pair of choices at once, the earlier one winning a tie
  always_comb begin
    for (int j = 0; j < CHOICES; j++) begin
      winner[j] = choice_valid[j];
      for (int k = 0; k < CHOICES; k++) begin
        if (k < j)
          winner[j] = winner[j] && (!choice_valid[k] || choice_cost[j] < choice_cost[k]);
        else if (k > j)
          winner[j] = winner[j] && (!choice_valid[k] || !(choice_cost[k] < choice_cost[j]));
      end
    end
  end

  // Select the winner
  always_comb begin
    best_cost    = '0;
    best_profile = '0;
    for (int j = 0; j < CHOICES; j++) begin
      best_cost    = best_cost | ({20{winner[j]}} & choice_cost[j]);
      best_profile = best_profile | ({2{winner[j]}} & choice_profile[j]);
    end
  end

  logic earlier_clock;
  logic output_clock;

  dba_clock_gate u_earlier_gate (
    .clk         (clk),
    .enable      ((control_enable) && (s4_valid && !s4_last)),
    .test_enable (scan_en),
    .gated_clk   (earlier_clock)
  );

  // Keep the best of a pass that is not the last
  always_ff @(posedge earlier_clock) begin
    earlier_cost    <= best_cost;
    earlier_profile <= best_profile;
  end

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= s4_valid && s4_last;
    end
  end

`ifndef SYNTHESIS
  // Check that the gate passes every load of the pointers, the pass count and the valid bits
  always_ff @(posedge clk) begin
    assert ((!control_enable && (!rst_n || burst_valid || pop || credit != pop || head_valid
        || s1_valid != head_valid || s1_lane_valid != ({CANDIDATES{head_valid}} & select_valid)
        || s2_valid != s1_valid || s3_valid != s2_valid || s4_valid != s3_valid
        || s2_lane_valid != s1_lane_valid || s3_lane_valid != s2_lane_valid || s4_lane_valid != s3_lane_valid
        || cost_valid != (s4_valid && s4_last))) !== 1'b1)
      else $error("dba_recost: a register loads while u_control_gate is closed");
  end

  // Check that every gate behind u_control_gate opens only with it
  logic [CANDIDATES-1:0] lane_gates;
  logic [FIFO_DEPTH-1:0] fifo_gates;

  for (genvar lane = 0; lane < CANDIDATES; lane++) begin : g_lane_check
    assign lane_gates[lane] = g_lane[lane].u_s2_gate.enable || g_lane[lane].u_s3_gate.enable
        || g_lane[lane].u_s4_gate.enable;
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_check
    assign fifo_gates[entry] = g_fifo[entry].u_gate.enable;
  end

  always_ff @(posedge clk) begin
    assert ((!control_enable && (|lane_gates || |fifo_gates || u_s1_gate.enable || u_s2_gate.enable
        || u_s3_gate.enable || u_s4_gate.enable || u_earlier_gate.enable || u_output_gate.enable)) !== 1'b1)
      else $error("dba_recost: a gate behind u_control_gate opens while it is closed");
  end
`endif

  dba_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((control_enable) && (s4_valid && s4_last)),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  // Register the costed burst
  always_ff @(posedge output_clock) begin
    cost_value   <= best_cost;
    cost_limit   <= 21'(frame_end) - 21'(best_cost);
    cost_profile <= best_profile;
    cost_none    <= winner == '0;
    cost_onu     <= s4_tag.onu;
    cost_records <= s4_tag.records;
    cost_tail    <= s4_tag.tail;
    cost_carried <= s4_tag.carried;
    cost_last    <= s4_tag.last;
  end

endmodule
