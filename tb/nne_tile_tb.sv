// Bench of one tile at its own ports, checking the candidates against the reference model's vectors
module nne_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 16384;
  localparam int MISMATCH_LIMIT = 10;
  localparam int WATCHDOG_MARGIN = 200;
  localparam logic [3:0] CYCLE_CODE = 4'hA;
  localparam logic [3:0] END_CODE = 4'h5;

  // one line of NAME.in.hex
  typedef struct packed {
    logic [3:0] code;
    logic cfg_commit;
    logic cfg_write;
    logic [3:0] cfg_addr;
    logic [63:0] cfg_data;
    logic rst_n;
    logic win_valid;
    logic [79:0] win_data;
  } stimulus_t;

  // each half of a line of NAME.out.hex: don't-care bits above, expected values below
  typedef struct packed {
    logic [2:0] unused;
    logic cand_valid;
    logic [31:0] cand_data;
  } outputs_t;

  logic [$bits(stimulus_t)-1:0] stimulus_memory [0:MAX_CYCLES-1];
  logic [2*$bits(outputs_t)-1:0] expected_memory [0:MAX_CYCLES-1];

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [79:0] win_data = '0;
  logic win_valid = 1'b0;
  logic [63:0] cfg_data = '0;
  logic [3:0] cfg_addr = '0;
  logic cfg_write = 1'b0;
  logic cfg_commit = 1'b0;
  logic [31:0] cand_data;
  logic cand_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  nne_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .win_data(win_data),
    .win_valid(win_valid),
    .cfg_data(cfg_data),
    .cfg_addr(cfg_addr),
    .cfg_write(cfg_write),
    .cfg_commit(cfg_commit),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test = "";
  real period = 1.0;
  int cycles = 0;
  int mismatches = 0;
  int candidate_beats = 0;
  bit started = 1'b0;

  task automatic fail(input string message);
    $display("%s", message);
    $fatal(1, "BENCH FAIL");
  endtask

  task automatic apply(input stimulus_t s);
    rst_n = s.rst_n;
    win_data = s.win_data;
    win_valid = s.win_valid;
    cfg_data = s.cfg_data;
    cfg_addr = s.cfg_addr;
    cfg_write = s.cfg_write;
    cfg_commit = s.cfg_commit;
  endtask

  task automatic check_port(input int cycle, input string name, input logic [31:0] actual,
                            input logic [31:0] expected, input logic [31:0] dont_care);
    if (((actual ^ expected) & ~dont_care) !== 32'd0) begin
      mismatches++;
      if (mismatches <= MISMATCH_LIMIT) begin
        $display("MISMATCH cycle %0d (%0t) %s: expected %h, actual %h, don't-care %h",
                 cycle, $realtime, name, expected, actual, dont_care);
      end
    end
  endtask

  task automatic compare(input int cycle, input outputs_t expected, input outputs_t dont_care);
    check_port(cycle, "cand_data", cand_data, expected.cand_data, dont_care.cand_data);
    check_port(cycle, "cand_valid", 32'(cand_valid), 32'(expected.cand_valid),
               32'(dont_care.cand_valid));
    if (mismatches >= MISMATCH_LIMIT) fail($sformatf("stopped after %0d mismatches", mismatches));
    if (!dont_care.cand_valid && expected.cand_valid) candidate_beats++;
  endtask

  initial begin
    stimulus_t s;
    outputs_t expected;
    outputs_t dont_care;
    if (!$value$plusargs("test=%s", test)) fail("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    $readmemh({"tests/cases/", test, ".in.hex"}, stimulus_memory);
    $readmemh({"tests/cases/", test, ".out.hex"}, expected_memory);
    while (cycles < MAX_CYCLES && stimulus_memory[cycles][$bits(stimulus_t)-1 -: 4] === CYCLE_CODE) begin
      cycles++;
    end
    if (cycles == 0 || cycles == MAX_CYCLES
        || stimulus_memory[cycles][$bits(stimulus_t)-1 -: 4] !== END_CODE) begin
      fail($sformatf("tests/cases/%s.in.hex is missing or has no end line", test));
    end
    $display("run %s: %0d cycles of %0.3f ns", test, cycles, period);
    started = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      s = stimulus_t'(stimulus_memory[cycle]);
      {dont_care, expected} = expected_memory[cycle];
      #(period * 0.05);
      apply(s);
      #(period * 0.25);
      compare(cycle, expected, dont_care);
      #(period * 0.2);
      clk = 1'b1;
      #(period * 0.5);
      clk = 1'b0;
    end

    $display("%0d cycles, %0d candidate beats, %0d mismatches", cycles, candidate_beats, mismatches);
    if (mismatches > 0) fail("mismatches against the reference model");
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    wait (started);
    #((cycles + WATCHDOG_MARGIN) * period);
    fail("watchdog: the run did not finish in time");
  end

endmodule
