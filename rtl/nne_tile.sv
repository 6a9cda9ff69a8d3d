// The tile runs the multi-symbol network on every valid window and returns the decisions of its
// four symbols for each of the four candidate previous decisions, five edges after the window is
// registered. The hidden and output sums are registered in carry-save form, and the adders after
// them resolve only what the next stage needs. A commit token travels beside the words and copies
// each stage's staging coefficients into its active registers as it enters that stage. Operand
// and activation registers have their own clock gates, so bubbles and zero weights leave the
// multipliers still.
module nne_tile #(
  parameter int HIDDEN = nne_pkg::HIDDEN
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [79:0] win_data,
  input  logic        win_valid,
  input  logic [63:0] cfg_data,
  input  logic [3:0]  cfg_addr,
  input  logic        cfg_write,
  input  logic        cfg_commit,
  output logic [31:0] cand_data,
  output logic        cand_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int WINDOW = nne_pkg::WINDOW;
  localparam int SAMPLE_BITS = nne_pkg::SAMPLE_BITS;
  localparam int SYMBOLS = nne_pkg::SYMBOLS;
  localparam int CANDIDATES = nne_pkg::CANDIDATES;
  localparam int CONFIG_BITS = 64;
  localparam int WEIGHT_BITS = 6;
  localparam int ACTIVATION_BITS = 6;
  localparam int COEFFICIENT_BITS = 16;
  localparam int THRESHOLDS = 3;
  localparam int SUM_BITS = 18;
  // The compressors leave some carry-save bits fixed for every input, and those take no register.
  // The hidden tree is the same for every HIDDEN: its carry row is 0 below bit 4 and its sum row's
  // top bit is 1. The output tree has 3*HIDDEN+1 rows, and output_carry_support finds the bits of
  // its carry row that can be 1: bits 1 to 12, 1 to 13 and 2 to 14 for HIDDEN 2, 3 and 4.
  localparam int HIDDEN_CARRY_LOW = 4;

  localparam int OUTPUT_WEIGHT_WORD = 4;
  localparam int PARTIAL_WORD = 8;
  localparam int BIAS_WORD = 12;
  localparam int THRESHOLD_WORD = 13;

  // Booth digit fields
  localparam int DIGITS = 3;
  localparam int NEGATIVE = 2;
  localparam int ONCE = 1;
  localparam int TWICE = 0;
  localparam int BOOTH_BITS = 3 * DIGITS;

  // row sets, row n at bit SUM_BITS*n
  localparam int HIDDEN_ROWS = (DIGITS + 1) * WINDOW + 1;
  localparam int OUTPUT_ROWS = DIGITS * HIDDEN + 1;
  localparam int ROW_SET_BITS = HIDDEN_ROWS * SUM_BITS;

  // Each Booth row carries its sign bit inverted, which adds half the row's range. The hidden
  // constant takes this back and adds the rounding half LSB of the activation, and the output
  // constant goes into the bias row when the bias is copied.
  localparam logic [SUM_BITS-1:0] HIDDEN_CONSTANT =
    SUM_BITS'(64 - WINDOW * ((1 << 8) + (1 << 10) + (1 << 12)));
  localparam logic [SUM_BITS-1:0] OUTPUT_CONSTANT =
    SUM_BITS'(-HIDDEN * ((1 << 6) + (1 << 8) + (1 << 10)));

  typedef logic [SUM_BITS-1:0] row_t;

  // radix-4 Booth encoder
  function automatic logic [BOOTH_BITS-1:0] booth_encode(input logic [WEIGHT_BITS-1:0] weight);
    logic [WEIGHT_BITS:0] extended;
    logic [2:0] bits;
    logic [BOOTH_BITS-1:0] digits;
    extended = {weight, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      bits = extended[2*digit +: 3];
      digits[3*digit + NEGATIVE] = bits[2];
      digits[3*digit + ONCE] = bits[1] ^ bits[0];
      digits[3*digit + TWICE] = bits == 3'b100 || bits == 3'b011;
    end
    return digits;
  endfunction

  // Booth rows of a hidden product. The negation bits of digits 0 and 1 sit in the free low bit
  // of the next row, and the last one gets a row of its own.
  function automatic logic [(DIGITS + 1)*SUM_BITS-1:0] hidden_product(
    input logic [BOOTH_BITS-1:0] weight,
    input logic [SAMPLE_BITS-1:0] sample
  );
    logic [(DIGITS + 1)*SUM_BITS-1:0] rows;
    logic [SAMPLE_BITS:0] single;
    logic [SAMPLE_BITS:0] double;
    logic [SAMPLE_BITS:0] partial;
    single = {sample[SAMPLE_BITS-1], sample};
    double = {sample, 1'b0};
    rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      partial = ({(SAMPLE_BITS + 1){weight[3*digit + ONCE]}} & single)
              | ({(SAMPLE_BITS + 1){weight[3*digit + TWICE]}} & double);
      partial = partial ^ {(SAMPLE_BITS + 1){weight[3*digit + NEGATIVE]}};
      rows[SUM_BITS*digit + 2*digit +: SAMPLE_BITS + 1] = {!partial[SAMPLE_BITS], partial[SAMPLE_BITS-1:0]};
      rows[SUM_BITS*(digit < DIGITS - 1 ? digit + 1 : DIGITS) + 2*digit] = weight[3*digit + NEGATIVE];
    end
    return rows;
  endfunction

  // Booth rows of an output product, whose negation bits are folded into the bias row
  function automatic logic [DIGITS*SUM_BITS-1:0] output_product(
    input logic [BOOTH_BITS-1:0] weight,
    input logic [ACTIVATION_BITS-1:0] activation
  );
    logic [DIGITS*SUM_BITS-1:0] rows;
    logic [ACTIVATION_BITS:0] single;
    logic [ACTIVATION_BITS:0] double;
    logic [ACTIVATION_BITS:0] partial;
    single = {activation[ACTIVATION_BITS-1], activation};
    double = {activation, 1'b0};
    rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      partial = ({(ACTIVATION_BITS + 1){weight[3*digit + ONCE]}} & single)
              | ({(ACTIVATION_BITS + 1){weight[3*digit + TWICE]}} & double);
      partial = partial ^ {(ACTIVATION_BITS + 1){weight[3*digit + NEGATIVE]}};
      rows[SUM_BITS*digit + 2*digit +: ACTIVATION_BITS + 1] =
        {!partial[ACTIVATION_BITS], partial[ACTIVATION_BITS-1:0]};
    end
    return rows;
  endfunction

  // bias row of one output sum
  function automatic row_t fold_bias(
    input logic [COEFFICIENT_BITS-1:0] bias,
    input logic [HIDDEN*BOOTH_BITS-1:0] weights
  );
    logic [7:0] negatives;
    negatives = '0;
    for (int j = 0; j < HIDDEN; j++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        negatives = negatives + (8'(weights[BOOTH_BITS*j + 3*digit + NEGATIVE]) << (2*digit));
      end
    end
    return OUTPUT_CONSTANT + SUM_BITS'(negatives)
         + {{(SUM_BITS - COEFFICIENT_BITS){bias[COEFFICIENT_BITS-1]}}, bias};
  endfunction

  // carry-save adder, carry above sum
  function automatic logic [2*SUM_BITS-1:0] add_carry_save(
    input row_t first,
    input row_t second,
    input row_t third
  );
    row_t sum;
    row_t carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Wallace tree over the first count rows
  function automatic logic [2*SUM_BITS-1:0] compress(input logic [ROW_SET_BITS-1:0] rows, input int count);
    logic [ROW_SET_BITS-1:0] level;
    int remaining;
    int next;
    level = rows;
    remaining = count;
    while (remaining > 2) begin
      next = 0;
      for (int first = 0; first + 2 < remaining; first += 3) begin
        level[SUM_BITS*next +: 2*SUM_BITS] = add_carry_save(level[SUM_BITS*first +: SUM_BITS],
                                                            level[SUM_BITS*(first + 1) +: SUM_BITS],
                                                            level[SUM_BITS*(first + 2) +: SUM_BITS]);
        next += 2;
      end
      for (int left = remaining - remaining % 3; left < remaining; left++) begin
        level[SUM_BITS*next +: SUM_BITS] = level[SUM_BITS*left +: SUM_BITS];
        next++;
      end
      remaining = next;
    end
    return level[2*SUM_BITS-1:0];
  endfunction

  // Bits of the output carry row that can be 1. The walk is compress's, on the bits that can be 1
  // in the output rows: seven in each product row as output_product places them, and the whole
  // bias row. A sum bit can be 1 where an input bit can, and a carry bit only where two can, since
  // the majority is monotone.
  function automatic row_t output_carry_support();
    logic [ROW_SET_BITS-1:0] level;
    row_t first_row;
    row_t second_row;
    row_t third_row;
    int remaining;
    int next;
    level = '0;
    for (int j = 0; j < HIDDEN; j++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        level[SUM_BITS*(HIDDEN*digit + j) + 2*digit +: ACTIVATION_BITS + 1] = '1;
      end
    end
    level[SUM_BITS*(OUTPUT_ROWS - 1) +: SUM_BITS] = '1;
    remaining = OUTPUT_ROWS;
    while (remaining > 2) begin
      next = 0;
      for (int first = 0; first + 2 < remaining; first += 3) begin
        first_row = level[SUM_BITS*first +: SUM_BITS];
        second_row = level[SUM_BITS*(first + 1) +: SUM_BITS];
        third_row = level[SUM_BITS*(first + 2) +: SUM_BITS];
        level[SUM_BITS*next +: 2*SUM_BITS] = add_carry_save(first_row, second_row, third_row);
        level[SUM_BITS*next +: SUM_BITS] = first_row | second_row | third_row;
        next += 2;
      end
      for (int left = remaining - remaining % 3; left < remaining; left++) begin
        level[SUM_BITS*next +: SUM_BITS] = level[SUM_BITS*left +: SUM_BITS];
        next++;
      end
      remaining = next;
    end
    return level[SUM_BITS +: SUM_BITS];
  endfunction

  function automatic int lowest_one(input row_t bits);
    for (int position = 0; position < SUM_BITS; position++) begin
      if (bits[position]) return position;
    end
    return 0;
  endfunction

  function automatic int highest_one(input row_t bits);
    for (int position = SUM_BITS - 1; position >= 0; position--) begin
      if (bits[position]) return position;
    end
    return 0;
  endfunction

  // The output carry row is registered from its lowest to its highest bit that can be 1.
  localparam row_t OUTPUT_CARRY_SUPPORT = output_carry_support();
  localparam int OUTPUT_CARRY_LOW = lowest_one(OUTPUT_CARRY_SUPPORT);
  localparam int OUTPUT_CARRY_HIGH = highest_one(OUTPUT_CARRY_SUPPORT);

  // Kogge-Stone carries out of each bit
  function automatic row_t carries(input row_t generated, input row_t propagated);
    row_t carry;
    row_t chain;
    carry = generated;
    chain = propagated;
    for (int span = 1; span < SUM_BITS; span = 2 * span) begin
      for (int position = SUM_BITS - 1; position >= span; position--) begin
        carry[position] = carry[position] | (chain[position] & carry[position - span]);
        chain[position] = chain[position] & chain[position - span];
      end
    end
    return carry;
  endfunction

  function automatic row_t add(input row_t first, input row_t second);
    return first ^ second ^ (carries(first & second, first ^ second) << 1);
  endfunction

  // sign bit of first + second
  function automatic logic sign(input row_t first, input row_t second);
    return 1'(add(first, second) >> (SUM_BITS - 1));
  endfunction

  // The total already holds the half LSB, so dropping seven bits rounds half up.
  function automatic logic [ACTIVATION_BITS-1:0] activate(input row_t total);
    if (total[SUM_BITS-1:12] == {(SUM_BITS - 12){total[SUM_BITS-1]}}) begin
      return total[12:7];
    end
    return {total[SUM_BITS-1], {(ACTIVATION_BITS - 1){!total[SUM_BITS-1]}}};
  endfunction

  // The slicer takes the output sum in carry-save form. Each threshold enters through one more
  // carry-save adder, and the +1 of its negation fills the free low bit of the carry row, so
  // only the sign of sum - threshold needs a carry network.
  function automatic logic [1:0] decide(
    input row_t sum,
    input row_t carry,
    input logic [THRESHOLDS*COEFFICIENT_BITS-1:0] thresholds
  );
    logic [COEFFICIENT_BITS-1:0] threshold;
    row_t extended;
    row_t upper;
    row_t lower;
    logic [1:0] decision;
    decision = '0;
    for (int t = 0; t < THRESHOLDS; t++) begin
      threshold = thresholds[COEFFICIENT_BITS*t +: COEFFICIENT_BITS];
      extended = {{(SUM_BITS - COEFFICIENT_BITS){threshold[COEFFICIENT_BITS-1]}}, threshold};
      {upper, lower} = add_carry_save(sum, carry, ~extended);
      decision = decision + 2'(!sign(lower, upper | row_t'(1)));
    end
    return decision;
  endfunction

  // port registers (R1)
  logic [SAMPLE_BITS-1:0] window [WINDOW];
  logic window_valid;
  logic window_token;
  logic reset;
  logic [CONFIG_BITS-1:0] config_data;
  logic [HIDDEN-1:0] hidden_weight_write;
  logic [HIDDEN-1:0] partial_write;
  logic [SYMBOLS-1:0] output_weight_write;
  logic bias_write;
  logic threshold_write;
  logic [HIDDEN-1:0] window_valid_copy;
  logic [HIDDEN-1:0] window_token_copy;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      window[i] <= win_data[SAMPLE_BITS*i +: SAMPLE_BITS];
    end
    window_valid <= win_valid;
    window_token <= cfg_commit;
    reset <= !rst_n;
    config_data <= cfg_data;
    for (int j = 0; j < HIDDEN; j++) begin
      hidden_weight_write[j] <= cfg_write && cfg_addr == 4'(j);
      partial_write[j] <= cfg_write && cfg_addr == 4'(PARTIAL_WORD + j);
    end
    for (int k = 0; k < SYMBOLS; k++) begin
      output_weight_write[k] <= cfg_write && cfg_addr == 4'(OUTPUT_WEIGHT_WORD + k);
    end
    bias_write <= cfg_write && cfg_addr == 4'(BIAS_WORD);
    threshold_write <= cfg_write && cfg_addr == 4'(THRESHOLD_WORD);
  end

  // Valid and token copies keep the fanout of each operand gate enable to one neuron. The keep
  // stops synthesis from merging the copies back into one flop.
  for (genvar j = 0; j < HIDDEN; j++) begin : g_window_copy
    (* keep *)
    always_ff @(posedge clk) begin
      window_valid_copy[j] <= win_valid;
      window_token_copy[j] <= cfg_commit;
    end
  end

  // staging registers
  logic [WINDOW*WEIGHT_BITS-1:0] staging_hidden_weight [HIDDEN];
  logic [CANDIDATES*COEFFICIENT_BITS-1:0] staging_partial [HIDDEN];
  logic [HIDDEN*WEIGHT_BITS-1:0] staging_output_weight [SYMBOLS];
  logic [SYMBOLS*COEFFICIENT_BITS-1:0] staging_bias;
  logic [THRESHOLDS*COEFFICIENT_BITS-1:0] staging_threshold;

  for (genvar j = 0; j < HIDDEN; j++) begin : g_staging_neuron
    logic weight_clock;
    logic partial_clock;
    logic [WINDOW*WEIGHT_BITS-1:0] weight;
    logic [CANDIDATES*COEFFICIENT_BITS-1:0] partial;

    nne_clock_gate u_weight_gate (
      .clk(clk),
      .enable(hidden_weight_write[j]),
      .test_enable(scan_en),
      .gated_clk(weight_clock)
    );

    nne_clock_gate u_partial_gate (
      .clk(clk),
      .enable(partial_write[j]),
      .test_enable(scan_en),
      .gated_clk(partial_clock)
    );

    always_ff @(posedge weight_clock) begin
      weight <= config_data[WINDOW*WEIGHT_BITS-1:0];
    end

    always_ff @(posedge partial_clock) begin
      partial <= config_data;
    end

    assign staging_hidden_weight[j] = weight;
    assign staging_partial[j] = partial;
  end

  for (genvar k = 0; k < SYMBOLS; k++) begin : g_staging_symbol
    logic clock;
    logic [HIDDEN*WEIGHT_BITS-1:0] weight;

    nne_clock_gate u_gate (
      .clk(clk),
      .enable(output_weight_write[k]),
      .test_enable(scan_en),
      .gated_clk(clock)
    );

    always_ff @(posedge clock) begin
      weight <= config_data[HIDDEN*WEIGHT_BITS-1:0];
    end

    assign staging_output_weight[k] = weight;
  end

  logic staging_bias_clock;
  logic staging_threshold_clock;

  nne_clock_gate u_staging_bias_gate (
    .clk(clk),
    .enable(bias_write),
    .test_enable(scan_en),
    .gated_clk(staging_bias_clock)
  );

  nne_clock_gate u_staging_threshold_gate (
    .clk(clk),
    .enable(threshold_write),
    .test_enable(scan_en),
    .gated_clk(staging_threshold_clock)
  );

  always_ff @(posedge staging_bias_clock) begin
    staging_bias <= config_data;
  end

  always_ff @(posedge staging_threshold_clock) begin
    staging_threshold <= config_data[THRESHOLDS*COEFFICIENT_BITS-1:0];
  end

  // root gate
  logic core_clock;
  logic pipeline_busy;

  nne_clock_gate u_core_gate (
    .clk(clk),
    .enable(pipeline_busy || window_valid || window_token || reset),
    .test_enable(scan_en),
    .gated_clk(core_clock)
  );

  // valid and token pipeline
  logic operand_valid;
  logic operand_token;
  logic hidden_valid;
  logic hidden_token;
  logic activation_valid;
  logic activation_token;
  logic output_valid;
  logic [CANDIDATES-1:0] hidden_valid_copy;
  logic [CANDIDATES-1:0] hidden_token_copy;

  always_ff @(posedge core_clock) begin
    operand_valid <= window_valid && !reset;
    hidden_valid <= operand_valid && !reset;
    activation_valid <= hidden_valid && !reset;
    output_valid <= activation_valid && !reset;
    cand_valid <= output_valid && !reset;
    operand_token <= window_token && !reset;
    hidden_token <= operand_token && !reset;
    activation_token <= hidden_token && !reset;
    pipeline_busy <= !reset && (window_valid || operand_valid || hidden_valid || activation_valid
                                || output_valid || window_token || operand_token || hidden_token);
  end

  for (genvar d = 0; d < CANDIDATES; d++) begin : g_hidden_copy
    (* keep *)
    always_ff @(posedge core_clock) begin
      hidden_valid_copy[d] <= operand_valid && !reset;
      hidden_token_copy[d] <= operand_token && !reset;
    end
  end

  // A core reset completes a commit in flight, so every group that the token has not yet
  // passed copies its staging registers at the reset edge.
  logic partial_copy;
  logic output_weight_copy;
  logic threshold_copy;

  assign partial_copy = operand_token || (reset && window_token);
  assign output_weight_copy = hidden_token || (reset && (window_token || operand_token));
  assign threshold_copy = activation_token
                       || (reset && (window_token || operand_token || hidden_token));

  // Active weights hold their Booth digits, so that no encoder sits in the multiplier paths.
  // The bias row is the bias with the output constant and the output negation bits added.
  logic [WINDOW*BOOTH_BITS-1:0] hidden_weight [HIDDEN];
  logic [WINDOW-1:0] hidden_nonzero [HIDDEN];
  logic [CANDIDATES*COEFFICIENT_BITS-1:0] partial [HIDDEN];
  logic [HIDDEN*BOOTH_BITS-1:0] output_weight [SYMBOLS];
  logic [HIDDEN-1:0] output_nonzero [SYMBOLS];
  row_t bias_row [SYMBOLS];
  logic [THRESHOLDS*COEFFICIENT_BITS-1:0] threshold;

  for (genvar j = 0; j < HIDDEN; j++) begin : g_active_neuron
    logic weight_clock;
    logic partial_clock;
    logic [WINDOW*BOOTH_BITS-1:0] weight;
    logic [WINDOW-1:0] nonzero;
    logic [CANDIDATES*COEFFICIENT_BITS-1:0] partial_sum;

    nne_clock_gate u_weight_gate (
      .clk(core_clock),
      .enable(window_token_copy[j]),
      .test_enable(scan_en),
      .gated_clk(weight_clock)
    );

    nne_clock_gate u_partial_gate (
      .clk(core_clock),
      .enable(partial_copy),
      .test_enable(scan_en),
      .gated_clk(partial_clock)
    );

    always_ff @(posedge weight_clock) begin
      for (int i = 0; i < WINDOW; i++) begin
        weight[BOOTH_BITS*i +: BOOTH_BITS] <=
          booth_encode(staging_hidden_weight[j][WEIGHT_BITS*i +: WEIGHT_BITS]);
        nonzero[i] <= |staging_hidden_weight[j][WEIGHT_BITS*i +: WEIGHT_BITS];
      end
    end

    always_ff @(posedge partial_clock) begin
      partial_sum <= staging_partial[j];
    end

    assign hidden_weight[j] = weight;
    assign hidden_nonzero[j] = nonzero;
    assign partial[j] = partial_sum;
  end

  for (genvar k = 0; k < SYMBOLS; k++) begin : g_active_symbol
    logic clock;
    logic [HIDDEN*BOOTH_BITS-1:0] staging_digits;
    logic [HIDDEN*BOOTH_BITS-1:0] weight;
    logic [HIDDEN-1:0] nonzero;
    row_t row;

    nne_clock_gate u_gate (
      .clk(core_clock),
      .enable(output_weight_copy),
      .test_enable(scan_en),
      .gated_clk(clock)
    );

    always_comb begin
      for (int j = 0; j < HIDDEN; j++) begin
        staging_digits[BOOTH_BITS*j +: BOOTH_BITS] =
          booth_encode(staging_output_weight[k][WEIGHT_BITS*j +: WEIGHT_BITS]);
      end
    end

    always_ff @(posedge clock) begin
      weight <= staging_digits;
      for (int j = 0; j < HIDDEN; j++) begin
        nonzero[j] <= |staging_output_weight[k][WEIGHT_BITS*j +: WEIGHT_BITS];
      end
      row <= fold_bias(staging_bias[COEFFICIENT_BITS*k +: COEFFICIENT_BITS], staging_digits);
    end

    assign output_weight[k] = weight;
    assign output_nonzero[k] = nonzero;
    assign bias_row[k] = row;
  end

  logic threshold_clock;

  nne_clock_gate u_threshold_gate (
    .clk(core_clock),
    .enable(threshold_copy),
    .test_enable(scan_en),
    .gated_clk(threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    threshold <= staging_threshold;
  end

  // operands (R2), one register and gate per hidden multiplier
  logic [SAMPLE_BITS-1:0] operand [HIDDEN][WINDOW];

  for (genvar j = 0; j < HIDDEN; j++) begin : g_operand_neuron
    for (genvar i = 0; i < WINDOW; i++) begin : g_tap
      logic clock;
      logic [SAMPLE_BITS-1:0] sample;

      nne_clock_gate u_gate (
        .clk(core_clock),
        .enable((window_valid_copy[j] && hidden_nonzero[j][i]) || window_token_copy[j]),
        .test_enable(scan_en),
        .gated_clk(clock)
      );

      always_ff @(posedge clock) begin
        sample <= window[i];
      end

      assign operand[j][i] = sample;
    end
  end

  // hidden sums (R3)
  row_t hidden_sum [HIDDEN];
  row_t hidden_carry [HIDDEN];

  for (genvar j = 0; j < HIDDEN; j++) begin : g_hidden
    logic clock;
    logic [ROW_SET_BITS-1:0] rows;
    logic [(DIGITS + 1)*SUM_BITS-1:0] product;
    logic [2*SUM_BITS-1:0] reduced;
    logic [SUM_BITS-2:0] sum;
    logic [SUM_BITS-1:HIDDEN_CARRY_LOW] carry;

    always_comb begin
      rows = '0;
      for (int i = 0; i < WINDOW; i++) begin
        product = hidden_product(hidden_weight[j][BOOTH_BITS*i +: BOOTH_BITS], operand[j][i]);
        for (int digit = 0; digit <= DIGITS; digit++) begin
          rows[SUM_BITS*(WINDOW*digit + i) +: SUM_BITS] = product[SUM_BITS*digit +: SUM_BITS];
        end
      end
      rows[SUM_BITS*(HIDDEN_ROWS - 1) +: SUM_BITS] = HIDDEN_CONSTANT;
      reduced = compress(rows, HIDDEN_ROWS);
    end

    nne_clock_gate u_gate (
      .clk(core_clock),
      .enable(operand_valid),
      .test_enable(scan_en),
      .gated_clk(clock)
    );

    always_ff @(posedge clock) begin
      carry <= reduced[2*SUM_BITS-1:SUM_BITS+HIDDEN_CARRY_LOW];
      sum <= reduced[SUM_BITS-2:0];
    end

    assign hidden_sum[j] = {1'b1, sum};
    assign hidden_carry[j] = {carry, HIDDEN_CARRY_LOW'(0)};
  end

  // activations (R4), one register and gate per output multiplier
  logic [ACTIVATION_BITS-1:0] activation [CANDIDATES][SYMBOLS][HIDDEN];

  for (genvar d = 0; d < CANDIDATES; d++) begin : g_activation_candidate
    for (genvar j = 0; j < HIDDEN; j++) begin : g_neuron
      logic [COEFFICIENT_BITS-1:0] partial_sum;
      row_t extended;
      row_t upper;
      row_t lower;
      logic [ACTIVATION_BITS-1:0] value;

      always_comb begin
        partial_sum = partial[j][COEFFICIENT_BITS*d +: COEFFICIENT_BITS];
        extended = {{(SUM_BITS - COEFFICIENT_BITS){partial_sum[COEFFICIENT_BITS-1]}}, partial_sum};
        {upper, lower} = add_carry_save(hidden_sum[j], hidden_carry[j], extended);
        value = activate(add(lower, upper));
      end

      for (genvar k = 0; k < SYMBOLS; k++) begin : g_symbol
        logic clock;
        logic [ACTIVATION_BITS-1:0] stored;

        nne_clock_gate u_gate (
          .clk(core_clock),
          .enable((hidden_valid_copy[d] && output_nonzero[k][j]) || hidden_token_copy[d]),
          .test_enable(scan_en),
          .gated_clk(clock)
        );

        always_ff @(posedge clock) begin
          stored <= value;
        end

        assign activation[d][k][j] = stored;
      end
    end
  end

  // output sums (R5)
  row_t output_sum [CANDIDATES][SYMBOLS];
  row_t output_carry [CANDIDATES][SYMBOLS];

  for (genvar d = 0; d < CANDIDATES; d++) begin : g_output_candidate
    logic clock;

    nne_clock_gate u_gate (
      .clk(core_clock),
      .enable(activation_valid),
      .test_enable(scan_en),
      .gated_clk(clock)
    );

    for (genvar k = 0; k < SYMBOLS; k++) begin : g_symbol
      logic [ROW_SET_BITS-1:0] rows;
      logic [DIGITS*SUM_BITS-1:0] product;
      logic [2*SUM_BITS-1:0] reduced;
      row_t sum;
      logic [OUTPUT_CARRY_HIGH:OUTPUT_CARRY_LOW] carry;

      always_comb begin
        rows = '0;
        for (int j = 0; j < HIDDEN; j++) begin
          product = output_product(output_weight[k][BOOTH_BITS*j +: BOOTH_BITS], activation[d][k][j]);
          for (int digit = 0; digit < DIGITS; digit++) begin
            rows[SUM_BITS*(HIDDEN*digit + j) +: SUM_BITS] = product[SUM_BITS*digit +: SUM_BITS];
          end
        end
        rows[SUM_BITS*(OUTPUT_ROWS - 1) +: SUM_BITS] = bias_row[k];
        reduced = compress(rows, OUTPUT_ROWS);
      end

      always_ff @(posedge clock) begin
        carry <= reduced[SUM_BITS+OUTPUT_CARRY_HIGH:SUM_BITS+OUTPUT_CARRY_LOW];
        sum <= reduced[SUM_BITS-1:0];
      end

      assign output_sum[d][k] = sum;
      assign output_carry[d][k] = {(SUM_BITS - 1 - OUTPUT_CARRY_HIGH)'(0), carry, OUTPUT_CARRY_LOW'(0)};
    end
  end

  // candidates (R6)
  logic candidate_clock;

  nne_clock_gate u_candidate_gate (
    .clk(core_clock),
    .enable(output_valid && !reset),
    .test_enable(scan_en),
    .gated_clk(candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    for (int d = 0; d < CANDIDATES; d++) begin
      for (int k = 0; k < SYMBOLS; k++) begin
        cand_data[8*d + 2*k +: 2] <= decide(output_sum[d][k], output_carry[d][k], threshold);
      end
    end
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
