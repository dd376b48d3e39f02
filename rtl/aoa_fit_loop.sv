// Fit loop: unwraps the 8 band steps of a baseline, one step per cycle, and
// sums the accepted steps for the divider. The scaler delivers everything
// that does not depend on the estimate, so the loop itself is the two
// midpoint compares beside three precomputed updates and a final select.
// Step 0 of baseline 0 starts from the seed instead of the held estimate,
// and we compute that whole step one cycle early so it enters the select
// as a ready value. The estimate is held in one register per consumer group,
// each on its own clock gate, so no copy drives more than one update.
module aoa_fit_loop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [4:0]   in_baseline,
  input  logic [2:0]   in_step,
  input  logic         in_sel,
  input  logic [3:0]   in_weight,
  input  logic [2:0]   in_shift,
  input  logic [53:0]  in_candidate,
  input  logic [17:0]  in_mid_low,
  input  logic [17:0]  in_mid_high,
  input  logic [53:0]  in_high,
  input  logic [20:0]  in_low,
  input  logic [63:0]  table_threshold,
  input  logic [15:0]  seed_sine,

  output logic         retire_valid,
  output logic         retire_sel,

  output logic         out_valid,
  output logic [4:0]   out_baseline,
  output logic [7:0]   out_weight,
  output logic [24:0]  out_phase,
  output logic [24:0]  out_error,
  output logic [17:0]  out_start
);

  // signed a < b on 18 bits from its two halves
  function automatic logic less_split(logic [17:0] a, logic [17:0] b);
    logic high_less;
    logic high_equal;
    logic low_less;
    high_less = $signed(a[17:9]) < $signed(b[17:9]);
    high_equal = a[17:9] == b[17:9];
    low_less = a[8:0] < b[8:0];
    return high_less | (high_equal & low_less);
  endfunction

  // threshold read and acceptance
  logic [3:0] threshold;
  logic       accept;
  logic       first;

  assign threshold = table_threshold[{in_sel, in_step} * 4 +: 4];
  assign accept = in_weight >= threshold;
  assign first = (in_baseline == 5'd0) && (in_step == 3'd0);

  assign retire_valid = in_valid && (in_step == 3'd7);
  assign retire_sel = in_sel;

  // start value of baseline 0
  // The seed holds from a few cycles after the issue of baseline 0 until
  // the next issue of baseline 0, so this register is stable while that
  // baseline's step 0 passes the preset and the accumulator stage.
  logic        seed_valid;
  logic [17:0] start_value;

  always_ff @(posedge clk) begin
    start_value <= seed_valid ? 18'($signed({seed_sine, 1'b0})) + 18'($signed(seed_sine)) : 18'd0;
  end

  // preset of step 0 of baseline 0
  // This has the loop's own structure: three updates beside the compares.
  logic        preset_below;
  logic        preset_above;
  logic [17:0] preset_update [3];
  logic [17:0] preset_next;

  for (genvar t = 0; t < 3; t++) begin : g_preset
    aoa_fit_update u_update (
      .est   (start_value),
      .shift (in_shift),
      .high  (in_high[t * 18 +: 18]),
      .low   (in_low[t * 7 +: 7]),
      .next  (preset_update[t])
    );
  end

  assign preset_below = less_split(start_value, in_mid_low);
  assign preset_above = less_split(in_mid_high, start_value);

  always_comb begin
    if (!accept) begin
      preset_next = start_value;
    end else if (preset_below) begin
      preset_next = preset_update[0];
    end else if (preset_above) begin
      preset_next = preset_update[2];
    end else begin
      preset_next = preset_update[1];
    end
  end

  // loop inputs
  logic        loop_valid;
  logic        loop_update;
  logic        loop_load;
  logic        loop_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid  <= 1'b0;
      loop_update <= 1'b0;
      loop_load   <= 1'b0;
      loop_change <= 1'b0;
    end else begin
      loop_valid  <= in_valid;
      loop_update <= in_valid && accept && !first;
      loop_load   <= in_valid && first;
      loop_change <= in_valid && (accept || first);
    end
  end

  logic        gclk_loop;
  logic [4:0]  loop_baseline;
  logic [2:0]  loop_step;
  logic        loop_first;
  logic [3:0]  loop_weight;
  logic [2:0]  loop_shift;
  logic [17:0] loop_mid_low;
  logic [17:0] loop_mid_high;
  logic [53:0] loop_candidate;
  logic [53:0] loop_high;
  logic [20:0] loop_low;
  logic [17:0] loop_preset;

  aoa_clock_gate u_cg_loop (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (gclk_loop)
  );

  always_ff @(posedge gclk_loop) begin
    loop_baseline  <= in_baseline;
    loop_step      <= in_step;
    loop_first     <= first;
    loop_weight    <= accept ? in_weight : 4'd0;
    loop_shift     <= in_shift;
    loop_mid_low   <= in_mid_low;
    loop_mid_high  <= in_mid_high;
    loop_candidate <= in_candidate;
    loop_high      <= in_high;
    loop_low       <= in_low;
    loop_preset    <= preset_next;
  end

  // the loop
  // The estimate changes only on a load or an accepted step, so its copies
  // sit behind clock gates on loop_change and the select needs no hold term.
  // Copy 0 to 2 feed one update each and copy 3 the midpoint compares. The
  // gates are separate cells, which also keeps synthesis from merging the
  // copies.
  // Packed: each copy has its own gated clock, so as an unpacked array a
  // reader would take the copies for one memory with several write clocks.
  logic [3:0][17:0] est_loop;
  logic [17:0] update [3];
  logic        below;
  logic        above;
  logic [2:0]  pick;
  logic [17:0] est_next;
  logic [4:0]  gclk_est;

  for (genvar t = 0; t < 3; t++) begin : g_update
    aoa_fit_update u_update (
      .est   (est_loop[t]),
      .shift (loop_shift),
      .high  (loop_high[t * 18 +: 18]),
      .low   (loop_low[t * 7 +: 7]),
      .next  (update[t])
    );
  end

  // The midpoint compares are split into two 9-bit halves, so that neither
  // is a carry chain as long as the update adders beside them.
  assign below = less_split(est_loop[3], loop_mid_low);
  assign above = less_split(loop_mid_high, est_loop[3]);

  // one-hot select, the controls come from registers
  assign pick[0] = loop_update & below;
  assign pick[1] = loop_update & !below & !above;
  assign pick[2] = loop_update & !below & above;

  assign est_next = ({18{loop_load}} & loop_preset)
                  | ({18{pick[0]}} & update[0])
                  | ({18{pick[1]}} & update[1])
                  | ({18{pick[2]}} & update[2]);

  for (genvar k = 0; k < 5; k++) begin : g_estimate_gate
    aoa_clock_gate u_cg_estimate (
      .clk         (clk),
      .enable      (loop_change),
      .test_enable (scan_en),
      .gclk        (gclk_est[k])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_estimate
    always_ff @(posedge gclk_est[k]) begin
      est_loop[k] <= est_next;
    end
  end

  // est_copy serves the accumulators
  logic        gclk_error;
  logic [17:0] est_copy;

  always_ff @(posedge gclk_est[4]) begin
    est_copy <= est_next;
  end

  aoa_clock_gate u_cg_error (
    .clk         (clk),
    .enable      (loop_valid),
    .test_enable (scan_en),
    .gclk        (gclk_error)
  );

  // candidate chosen by the step
  logic [17:0] est_in;
  logic        chosen_below;
  logic        chosen_above;
  logic [17:0] chosen;

  assign est_in = loop_first ? start_value : est_copy;
  assign chosen_below = $signed(est_in) < $signed(loop_mid_low);
  assign chosen_above = $signed(est_in) > $signed(loop_mid_high);

  always_comb begin
    if (chosen_below) begin
      chosen = loop_candidate[0 +: 18];
    end else if (chosen_above) begin
      chosen = loop_candidate[36 +: 18];
    end else begin
      chosen = loop_candidate[18 +: 18];
    end
  end

  // distance to the estimate
  logic        error_valid;
  logic [4:0]  error_baseline;
  logic [2:0]  error_step;
  logic [3:0]  error_weight;
  logic [17:0] error_est;
  logic [17:0] error_candidate;
  logic [17:0] start_hold;

  always_ff @(posedge gclk_error) begin
    error_baseline  <= loop_baseline;
    error_step      <= loop_step;
    error_weight    <= loop_weight;
    error_est       <= est_in;
    error_candidate <= chosen;
    if (loop_step == 3'd0) begin
      start_hold <= est_in;
    end
    if (loop_step == 3'd7) begin
      out_start <= start_hold;
    end
  end

  logic signed [18:0] distance_up;
  logic signed [18:0] distance_down;
  logic [18:0]        distance;

  assign distance_up = 19'($signed(error_candidate)) - 19'($signed(error_est));
  assign distance_down = 19'($signed(error_est)) - 19'($signed(error_candidate));
  assign distance = distance_up[18] ? distance_down : distance_up;

  // weighted terms
  logic        term_valid;
  logic        gclk_term;
  logic [4:0]  term_baseline;
  logic [2:0]  term_step;
  logic [3:0]  term_weight;
  logic [17:0] term_candidate;
  logic [18:0] term_distance;

  aoa_clock_gate u_cg_term (
    .clk         (clk),
    .enable      (error_valid),
    .test_enable (scan_en),
    .gclk        (gclk_term)
  );

  always_ff @(posedge gclk_term) begin
    term_baseline  <= error_baseline;
    term_step      <= error_step;
    term_weight    <= error_weight;
    term_candidate <= error_candidate;
    term_distance  <= distance;
  end

  // w * c_t and w * distance, four partial products each in two 3:2 rows
  logic [21:0] phase_part [4];
  logic [22:0] error_part [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      phase_part[k] = term_weight[k] ? 22'($signed(term_candidate)) << k : 22'd0;
      error_part[k] = term_weight[k] ? 23'(term_distance) << k : 23'd0;
    end
  end

  logic [21:0] phase_sum [2];
  logic [21:0] phase_carry [2];
  logic [22:0] error_sum [2];
  logic [22:0] error_carry [2];
  logic [21:0] phase_term;
  logic [22:0] error_term;

  assign phase_sum[0] = phase_part[0] ^ phase_part[1] ^ phase_part[2];
  assign phase_carry[0] = ((phase_part[0] & phase_part[1]) | (phase_part[0] & phase_part[2]) | (phase_part[1] & phase_part[2])) << 1;
  assign phase_sum[1] = phase_sum[0] ^ phase_carry[0] ^ phase_part[3];
  assign phase_carry[1] = ((phase_sum[0] & phase_carry[0]) | (phase_sum[0] & phase_part[3]) | (phase_carry[0] & phase_part[3])) << 1;
  assign phase_term = phase_sum[1] + phase_carry[1];

  assign error_sum[0] = error_part[0] ^ error_part[1] ^ error_part[2];
  assign error_carry[0] = ((error_part[0] & error_part[1]) | (error_part[0] & error_part[2]) | (error_part[1] & error_part[2])) << 1;
  assign error_sum[1] = error_sum[0] ^ error_carry[0] ^ error_part[3];
  assign error_carry[1] = ((error_sum[0] & error_carry[0]) | (error_sum[0] & error_part[3]) | (error_carry[0] & error_part[3])) << 1;
  assign error_term = error_sum[1] + error_carry[1];

  // accumulators
  logic sum_valid;
  logic gclk_sum;
  logic [4:0]  sum_baseline;
  logic [2:0]  sum_step;
  logic [3:0]  sum_weight;
  logic [21:0] sum_phase;
  logic [22:0] sum_error;

  aoa_clock_gate u_cg_sum (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gclk        (gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    sum_baseline <= term_baseline;
    sum_step     <= term_step;
    sum_weight   <= term_weight;
    sum_phase    <= phase_term;
    sum_error    <= error_term;
  end

  logic gclk_out;

  aoa_clock_gate u_cg_out (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gclk        (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    out_baseline <= sum_baseline;
    if (sum_step == 3'd0) begin
      out_weight <= 8'(sum_weight);
      out_phase  <= 25'($signed(sum_phase));
      out_error  <= 25'(sum_error);
    end else begin
      out_weight <= out_weight + 8'(sum_weight);
      out_phase  <= out_phase + 25'($signed(sum_phase));
      out_error  <= out_error + 25'(sum_error);
    end
  end

  // valids and the seed-valid flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      term_valid  <= 1'b0;
      sum_valid   <= 1'b0;
      out_valid   <= 1'b0;
      seed_valid  <= 1'b0;
    end else begin
      error_valid <= loop_valid;
      term_valid  <= error_valid;
      sum_valid   <= term_valid;
      out_valid   <= sum_valid && (sum_step == 3'd7);
      if (out_valid && (out_baseline == 5'd0) && (out_weight != 8'd0)) begin
        seed_valid <= 1'b1;
      end
    end
  end

endmodule
