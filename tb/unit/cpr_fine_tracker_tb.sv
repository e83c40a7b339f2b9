// Unit testbench of the fine tracker against a cycle model of its arithmetic
module cpr_fine_tracker_tb;

  localparam real Pi = 3.14159265358979323846;
  localparam real RadianToPhase = 65536.0 / (2.0 * Pi);

  logic dsp_clk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic [63:0] coarse_data = '0;
  logic coarse_valid = 1'b0;
  logic coarse_pilot = 1'b0;
  logic coarse_enable = 1'b0;
  logic coarse_qam64 = 1'b0;
  logic [1:0] coarse_window = 2'd2;
  logic signed [9:0] estimate_cos;
  logic signed [9:0] estimate_sin;

  // 1.25 ns in the default unit of 1 ps
  always #625 dsp_clk = !dsp_clk;

  cpr_fine_tracker dut (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_rst_n),
    .coarse_data   (coarse_data),
    .coarse_valid  (coarse_valid),
    .coarse_pilot  (coarse_pilot),
    .coarse_enable (coarse_enable),
    .coarse_qam64  (coarse_qam64),
    .coarse_window (coarse_window),
    .estimate_cos  (estimate_cos),
    .estimate_sin  (estimate_sin)
  );

  // A second tracker sees the same words except one rotated step word, so the first
  // difference between the two estimates shows the loop length.
  logic [63:0] shadow_data;
  logic step_word = 1'b0;

  cpr_fine_tracker shadow (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_rst_n),
    .coarse_data   (shadow_data),
    .coarse_valid  (coarse_valid),
    .coarse_pilot  (coarse_pilot),
    .coarse_enable (coarse_enable),
    .coarse_qam64  (coarse_qam64),
    .coarse_window (coarse_window),
    .estimate_cos  (),
    .estimate_sin  ()
  );

  logic [63:0] step_data;

  logic same_estimate;

  assign shadow_data = step_word ? step_data : coarse_data;
  assign same_estimate = (dut.estimate == shadow.estimate);

  // The estimates agree after the five edges past the step word and differ after
  // the sixth.
  property loop_not_shorter;
    @(posedge dsp_clk) ($past(step_word, 1) || $past(step_word, 2) || $past(step_word, 3) || $past(step_word, 4) || $past(step_word, 5)) |-> same_estimate;
  endproperty
  assert property (loop_not_shorter);

  property loop_not_longer;
    @(posedge dsp_clk) $past(step_word, 6) |-> !same_estimate;
  endproperty
  assert property (loop_not_longer);

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // reference arithmetic

  int cosine_table [257];

  function automatic int round_half_away(real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int floor_divide(int value, int divisor);
    return int'($floor(real'(value) / real'(divisor)));
  endfunction

  function automatic int saturate8(int value);
    return (value > 127) ? 127 : (value < -128) ? -128 : value;
  endfunction

  function automatic void table_values(input int phase, output int cos_value, output int sin_value);
    int index;
    int quadrant;
    int offset;
    int near_value;
    int far_value;
    index = (((phase & 32'hffff) + 32) >> 6) & 1023;
    quadrant = index >> 8;
    offset = index & 255;
    near_value = cosine_table[offset];
    far_value = cosine_table[256 - offset];
    case (quadrant)
      0: begin cos_value = near_value; sin_value = far_value; end
      1: begin cos_value = -far_value; sin_value = near_value; end
      2: begin cos_value = -near_value; sin_value = -far_value; end
      default: begin cos_value = far_value; sin_value = -near_value; end
    endcase
  endfunction

  function automatic void rotate(input int symbol_i, input int symbol_q, input int phase, output int out_i, output int out_q);
    int cos_value;
    int sin_value;
    table_values(phase, cos_value, sin_value);
    out_i = saturate8(floor_divide(symbol_i * cos_value + symbol_q * sin_value + 128, 256));
    out_q = saturate8(floor_divide(symbol_q * cos_value - symbol_i * sin_value + 128, 256));
  endfunction

  function automatic int decide(int value, int spacing, int levels);
    int decision;
    decision = 2 * floor_divide(value, 2 * spacing) + 1;
    if (decision > levels - 1) begin
      decision = levels - 1;
    end
    if (decision < -(levels - 1)) begin
      decision = -(levels - 1);
    end
    return decision;
  endfunction

  function automatic int wrap14(int value);
    return ((value + 8192) & 16383) - 8192;
  endfunction

  // Model state, indexed by the fine cycle t of the word at the coarse input
  int model_estimate [int];
  longint model_sum [int];
  longint model_window_sum [int];
  longint window_sum;
  int fill;
  int phi0;
  int previous_enable;
  int previous_window;
  int cycle;

  function automatic void model_reset();
    model_estimate.delete();
    model_sum.delete();
    model_window_sum.delete();
    window_sum = 0;
    fill = 0;
    phi0 = 0;
    previous_enable = 0;
    previous_window = 2;
    cycle = 0;
  endfunction

  function automatic void model_word(logic [63:0] data, logic valid, logic pilot, logic enable, logic qam64, logic [1:0] window_code);
    int estimate;
    int length;
    int shift;
    int spacing;
    int levels;
    longint sum;
    longint leaving;
    estimate = model_estimate.exists(cycle) ? model_estimate[cycle] : 0;
    length = 8 << window_code;
    shift = 5 + int'(window_code);
    spacing = qam64 ? 8 : 16;
    levels = qam64 ? 8 : 4;
    if ((int'(enable) != previous_enable) || (int'(window_code) != previous_window)) begin
      phi0 = estimate;
      window_sum = longint'(4 * length * phi0);
      fill = 0;
    end
    previous_enable = int'(enable);
    previous_window = int'(window_code);
    sum = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int symbol_i;
      int symbol_q;
      int out_i;
      int out_q;
      int decision_i;
      int decision_q;
      int numerator;
      int scale;
      longint error;
      int psi;
      symbol_i = int'($signed(data[16*lane+8 +: 8]));
      symbol_q = int'($signed(data[16*lane +: 8]));
      if (valid && !(pilot && (lane % 2 == 0))) begin
        rotate(symbol_i, symbol_q, estimate, out_i, out_q);
        decision_i = decide(out_i, spacing, levels);
        decision_q = decide(out_q, spacing, levels);
        numerator = out_q * decision_i - out_i * decision_q;
        scale = round_half_away(16777216.0 / (2.0 * Pi * spacing * (decision_i * decision_i + decision_q * decision_q)));
        error = (longint'(numerator) * scale + 128) >>> 8;
        if (error > 8191) begin
          error = 8191;
        end
        if (error < -8192) begin
          error = -8192;
        end
        psi = wrap14(estimate + int'(error));
      end else begin
        psi = estimate;
      end
      sum += longint'(psi);
    end
    leaving = (fill < length) ? longint'(4 * phi0) : model_sum[cycle - length];
    window_sum = window_sum + sum - leaving;
    fill = (fill + 1 > length) ? length : fill + 1;
    model_sum[cycle] = sum;
    model_window_sum[cycle] = window_sum;
    model_estimate[cycle + 6] = int'((window_sum + (longint'(1) << (shift - 1))) >>> shift);
    cycle++;
  endfunction

  // stimulus

  real offset = 0.0;
  real noise = 0.0;
  int random_points = 1;
  int fixed_point = 0;
  int valid_count = 0;

  function automatic int level_value(int code, logic qam64);
    int spacing;
    spacing = qam64 ? 8 : 16;
    return spacing * (2 * code + 1);
  endfunction

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (real'($urandom_range(1000000, 1)) / 1000001.0);
    u2 = (real'($urandom_range(1000000, 0)) / 1000001.0);
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * Pi * u2);
  endfunction

  function automatic logic [63:0] make_word(real angle, logic qam64);
    logic [63:0] word;
    int half;
    half = qam64 ? 4 : 2;
    for (int lane = 0; lane < 4; lane++) begin
      int code_i;
      int code_q;
      real point_i;
      real point_q;
      real rotated_i;
      real rotated_q;
      if (random_points != 0) begin
        code_i = $urandom_range(2 * half - 1, 0) - half;
        code_q = $urandom_range(2 * half - 1, 0) - half;
      end else begin
        code_i = fixed_point;
        code_q = fixed_point;
      end
      point_i = real'(level_value(code_i, qam64));
      point_q = real'(level_value(code_q, qam64));
      rotated_i = point_i * $cos(angle) - point_q * $sin(angle) + noise * gaussian();
      rotated_q = point_i * $sin(angle) + point_q * $cos(angle) + noise * gaussian();
      word[16*lane+8 +: 8] = 8'(saturate8(round_half_away(rotated_i)));
      word[16*lane +: 8] = 8'(saturate8(round_half_away(rotated_q)));
    end
    return word;
  endfunction

  // One word per cycle, driven at the falling edge like the coarse symbol register.
  // The estimate register then holds phihat for that word and the window sum S of
  // the word five cycles earlier.
  task automatic drive(logic valid, logic enable, logic qam64, logic [1:0] window_code, real angle);
    logic pilot;
    logic [63:0] word;
    @(negedge dsp_clk);
    valid = valid && enable;
    pilot = valid && (valid_count % 16 == 0);
    if (valid) begin
      valid_count++;
    end
    word = make_word(angle, qam64);
    coarse_data = word;
    coarse_valid = valid;
    coarse_pilot = pilot;
    coarse_enable = enable;
    coarse_qam64 = qam64;
    coarse_window = window_code;
    if (dut.estimate != 14'(model_estimate.exists(cycle) ? model_estimate[cycle] : 0)) begin
      fail($sformatf("estimate %0d, model %0d at cycle %0d", dut.estimate, model_estimate[cycle], cycle));
    end
    begin
      int cos_value;
      int sin_value;
      table_values(int'(dut.estimate), cos_value, sin_value);
      if ((int'(estimate_cos) != cos_value) || (int'(estimate_sin) != sin_value)) begin
        fail($sformatf("table values %0d %0d of estimate %0d, expected %0d %0d", estimate_cos, estimate_sin, dut.estimate, cos_value, sin_value));
      end
    end
    if (cycle >= 5) begin
      if (longint'(dut.window_sum) != model_window_sum[cycle - 5]) begin
        fail($sformatf("window sum %0d, model %0d at cycle %0d", dut.window_sum, model_window_sum[cycle - 5], cycle - 5));
      end
      if (longint'(dut.c5_sum) != model_sum[cycle - 5]) begin
        fail($sformatf("cycle sum %0d, model %0d at cycle %0d", dut.c5_sum, model_sum[cycle - 5], cycle - 5));
      end
    end
    model_word(word, valid, pilot, enable, qam64, window_code);
  endtask

  // S against the sum of the last W cycle sums, checked from the register values alone
  longint dut_sums [$];
  int since_restart = 0;
  int window_checks = 0;
  int window_checks_by_code [3] = '{0, 0, 0};

  always @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      dut_sums.delete();
      since_restart = 0;
    end else begin
      int length;
      length = 8 << dut.c5_window;
      dut_sums.push_back(longint'(dut.c5_sum));
      if (dut_sums.size() > 64) begin
        void'(dut_sums.pop_front());
      end
      since_restart++;
      if (since_restart >= length) begin
        longint total;
        total = 0;
        for (int i = 0; i < length; i++) begin
          total += dut_sums[dut_sums.size() - 1 - i];
        end
        window_checks++;
        window_checks_by_code[dut.c5_window]++;
        if (total != longint'(dut.window_sum)) begin
          fail($sformatf("S = %0d, sum of the last %0d cycle sums = %0d", dut.window_sum, length, total));
        end
      end
    end
  end

  // the restart point as the c5 register sees it
  logic c5_restart;
  always @(posedge dsp_clk) begin
    c5_restart <= dut.c4_restart;
  end

  always @(negedge dsp_clk) begin
    if (c5_restart) begin
      since_restart = 0;
    end
  end

  // estimate band during the quarter-turn steps
  localparam real BandWidth = 0.05;
  int band_start = 0;
  int band_checks = 0;

  always @(negedge dsp_clk) begin
    if (band_start != 0) begin
      real difference;
      difference = real'(dut.estimate) / RadianToPhase - 0.1;
      band_checks++;
      if ((difference > BandWidth) || (difference < -BandWidth)) begin
        fail($sformatf("estimate %f rad left the band around 0.1 rad", real'(dut.estimate) / RadianToPhase));
      end
    end
  end

  // no unknown estimate once out of reset, for four-state simulators
  property estimate_known;
    @(posedge dsp_clk) disable iff (!dsp_rst_n) !$isunknown({dut.estimate, estimate_cos, estimate_sin, dut.window_sum});
  endproperty
  assert property (estimate_known);

  task automatic bubble();
    coarse_valid = 1'b0;
    coarse_pilot = 1'b0;
    coarse_enable = 1'b0;
    coarse_qam64 = 1'b0;
    coarse_window = 2'd2;
  endtask

  task automatic run(int cycles, logic enable, logic qam64, logic [1:0] window_code, real idle_share);
    for (int i = 0; i < cycles; i++) begin
      drive(($urandom_range(999, 0) >= int'(idle_share * 1000.0)), enable, qam64, window_code, offset);
    end
  endtask

  function automatic real estimate_radians();
    return real'(dut.estimate) / RadianToPhase;
  endfunction

  function automatic real wrap_quarter(real angle);
    real wrapped;
    wrapped = angle - (Pi / 2.0) * $floor((angle + Pi / 4.0) / (Pi / 2.0));
    return wrapped;
  endfunction

  task automatic expect_near(real target, real tolerance, string label);
    real difference;
    difference = estimate_radians() - wrap_quarter(target);
    if ((difference > tolerance) || (difference < -tolerance)) begin
      fail($sformatf("%s: estimate %f rad, expected %f rad", label, estimate_radians(), wrap_quarter(target)));
    end else begin
      $display("%s: estimate %f rad, expected %f rad", label, estimate_radians(), wrap_quarter(target));
    end
  endtask

  // loop length: first cycle in which the two estimates differ, counted from the step
  task automatic loop_length(logic [1:0] window_code);
    int first_estimate;
    random_points = 1;
    noise = 2.0;
    offset = 0.12;
    restart_both();
    run(100, 1'b1, 1'b0, window_code, 0.1);

    // Inner points without noise around the step keep its decisions, so each of
    // its four residuals moves by about 0.3 rad and S by far more than 4W.
    random_points = 0;
    fixed_point = 0;
    noise = 0.0;
    drive(1'b1, 1'b1, 1'b0, window_code, offset);
    while (valid_count % 16 == 0) begin
      drive(1'b1, 1'b1, 1'b0, window_code, offset);
    end
    step_data = make_word(offset + 0.3, 1'b0);
    step_word = 1'b1;
    first_estimate = 0;
    for (int i = 1; i <= 8; i++) begin
      drive(1'b1, 1'b1, 1'b0, window_code, offset);
      step_word = 1'b0;
      if ((first_estimate == 0) && !same_estimate) begin
        first_estimate = i;
      end
    end
    if (first_estimate != 6) begin
      fail($sformatf("step seen in phihat after %0d cycles, expected 6 (W code %0d)", first_estimate, window_code));
    end else begin
      $display("loop length: the step word moved phihat 6 cycles later (W code %0d)", window_code);
    end
    restart_both();
  endtask

  task automatic restart_both();
    @(negedge dsp_clk);
    dsp_rst_n = 1'b0;
    bubble();
    repeat (3) @(negedge dsp_clk);
    model_reset();
    valid_count = 0;
    dsp_rst_n = 1'b1;
  endtask

  initial begin
    for (int r = 0; r <= 256; r++) begin
      cosine_table[r] = round_half_away(256.0 * $cos(2.0 * Pi * r / 1024.0));
    end
    model_reset();

    repeat (4) @(negedge dsp_clk);
    dsp_rst_n = 1'b1;

    // tracking with each window, changes in both directions
    random_points = 1;
    noise = 2.0;
    offset = 0.15;
    run(300, 1'b1, 1'b0, 2'd0, 0.1);
    expect_near(offset, 0.03, "16QAM W=8");
    run(300, 1'b1, 1'b0, 2'd1, 0.1);
    expect_near(offset, 0.03, "16QAM W=16");
    run(300, 1'b1, 1'b0, 2'd2, 0.1);
    expect_near(offset, 0.03, "16QAM W=32");
    run(300, 1'b1, 1'b0, 2'd0, 0.1);
    expect_near(offset, 0.03, "16QAM W=32 to 8");
    offset = -0.1;
    noise = 1.0;
    run(400, 1'b1, 1'b1, 2'd2, 0.05);
    expect_near(offset, 0.03, "64QAM W=32");
    run(200, 1'b0, 1'b1, 2'd2, 0.05);
    run(300, 1'b1, 1'b1, 2'd1, 0.05);
    expect_near(offset, 0.03, "64QAM W=16 after disable");

    // Quarter-turn steps are invisible to square QAM, so the estimate must stay
    // near the offset modulo pi/2 in every cycle across each step.
    offset = 0.1;
    noise = 2.0;
    run(300, 1'b1, 1'b0, 2'd1, 0.0);
    band_start = 1;
    offset = 0.1 + Pi / 2.0;
    run(300, 1'b1, 1'b0, 2'd1, 0.0);
    expect_near(offset, 0.03, "quarter turn");
    offset = 0.1 + Pi;
    run(300, 1'b1, 1'b0, 2'd1, 0.0);
    expect_near(offset, 0.03, "half turn");
    offset = 0.1 - Pi / 2.0;
    run(300, 1'b1, 1'b0, 2'd1, 0.0);
    expect_near(offset, 0.03, "minus quarter turn");
    band_start = 0;
    $display("quarter-turn steps: estimate within %f rad of 0.1 on %0d cycles", BandWidth, band_checks);

    // slice to estimate in six cycles
    loop_length(2'd0);
    loop_length(2'd1);
    loop_length(2'd2);

    random_points = 1;
    noise = 2.0;
    offset = 0.2;
    run(100, 1'b1, 1'b0, 2'd1, 0.1);

    // reset in mid-traffic
    restart_both();
    run(300, 1'b1, 1'b0, 2'd0, 0.1);
    expect_near(offset, 0.03, "after reset");

    $display("window sum checked against the history on %0d cycles (W = 8: %0d, 16: %0d, 32: %0d)", window_checks, window_checks_by_code[0], window_checks_by_code[1], window_checks_by_code[2]);
    for (int code = 0; code < 3; code++) begin
      if (window_checks_by_code[code] < 100) begin
        fail($sformatf("too few window sum checks for W code %0d", code));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
