`timescale 1ns/1ps

module sch_top_tb;

  localparam int LINE_BITS = 228;
  localparam int DEPTH = 16384;
  localparam int META_WORDS = 7;
  localparam logic [31:0] SENTINEL = 32'hffffffff;
  localparam int REPORT_LIMIT = 12;
  localparam int SLOT = 8;
  localparam int PORTS = 32;

  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;
  logic arr_strobe;
  logic arr_flag;
  logic [191:0] arr_data;
  logic gnt_strobe;
  logic gnt_flag;
  logic [191:0] gnt_data;

  sch_top dut (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .arr_strobe (arr_strobe),
    .arr_flag   (arr_flag),
    .arr_data   (arr_data),
    .gnt_strobe (gnt_strobe),
    .gnt_flag   (gnt_flag),
    .gnt_data   (gnt_data)
  );

  logic [31:0] meta [0:META_WORDS-1];
  logic [LINE_BITS-1:0] stimulus [0:DEPTH-1];
  logic [LINE_BITS-1:0] expected [0:DEPTH-1];

  string test_name;
  real period_ns;
  real watchdog_ns;
  bit started;

  int cycles;
  int check_start;
  int stimulus_lines;
  int expected_lines;
  int figure_start;
  int figure_end;

  int stimulus_index;
  int expected_index;
  int mismatches;
  int protocol_errors;
  int zero_cycle;
  bit last_rst_n;

  int last_strobe;
  int last_reset;
  logic [191:0] last_grant;
  int window_slots;
  int window_first;
  int window_last;
  int carried_matches;
  int new_matches;

  // scan clock, never selected
  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // watchdog
  initial begin
    wait (started);
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog ends the run at %0t", $time);
    $finish;
  end

  function automatic string field_text(input logic [5:0] value);
    if (value[5] === 1'b1) begin
      return $sformatf("valid %0d", value[4:0]);
    end
    if (value[5] === 1'b0) begin
      return "none";
    end
    return $sformatf("%b", value);
  endfunction

  function automatic string place(input int cycle);
    return $sformatf("cycle %0d (%0d after reset)", cycle, cycle - zero_cycle);
  endfunction

  task automatic mismatch(input int cycle, input string text);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("MISMATCH %s: %s", place(cycle), text);
    end
  endtask

  task automatic protocol(input int cycle, input string text);
    protocol_errors++;
    if (protocol_errors <= REPORT_LIMIT) begin
      $display("PROTOCOL %s: %s", place(cycle), text);
    end
  endtask

  task automatic compare_data(input int cycle, input logic expect_strobe, input logic [191:0] want);
    if (gnt_data === want) begin
      return;
    end
    if (expect_strobe) begin
      for (int o = 0; o < PORTS; o++) begin
        if (gnt_data[6*o +: 6] !== want[6*o +: 6]) begin
          mismatch(cycle, $sformatf("gnt_data grant of output %0d: expected %s, got %s", o,
                                    field_text(want[6*o +: 6]), field_text(gnt_data[6*o +: 6])));
          return;
        end
      end
    end else begin
      mismatch(cycle, $sformatf("gnt_data response: expected op %0d tag %02h status %0d data %08h rest %036h, got op %0d tag %02h status %0d data %08h rest %036h",
                                want[1:0], want[9:2], want[11:10], want[47:16], {want[191:48], want[15:12]},
                                gnt_data[1:0], gnt_data[9:2], gnt_data[11:10], gnt_data[47:16],
                                {gnt_data[191:48], gnt_data[15:12]}));
    end
  endtask

  // outputs of one cycle against the model
  task automatic check_outputs(input int cycle);
    logic [LINE_BITS-1:0] line;
    logic want_defined;
    logic want_strobe;
    logic want_flag;
    logic [191:0] want_data;

    want_defined = 1'b1;
    want_strobe = 1'b0;
    want_flag = 1'b0;
    want_data = '0;
    line = expected[expected_index];
    if (line[227:196] == cycle[31:0]) begin
      want_defined = line[194];
      want_strobe = line[193];
      want_flag = line[192];
      want_data = line[191:0];
      expected_index++;
    end
    if (cycle < check_start) begin
      return;
    end
    if (gnt_strobe !== want_strobe) begin
      mismatch(cycle, $sformatf("gnt_strobe: expected %b, got %b", want_strobe, gnt_strobe));
    end
    if (gnt_flag !== want_flag) begin
      mismatch(cycle, $sformatf("gnt_flag: expected %b, got %b", want_flag, gnt_flag));
    end
    if (want_defined) begin
      compare_data(cycle, want_strobe, want_data);
    end
    count_match(cycle, want_strobe, want_data);
  endtask

  function automatic bit holds_match(input logic [191:0] word);
    for (int o = 0; o < PORTS; o++) begin
      if (word[6*o + 5] === 1'b1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A due grant word counts as a committed match when it equals the model's
  // word and grants at least one output. A lost or missing candidate leaves
  // the earlier match on the link (empty after reset), which then differs
  // from the model's word wherever the model committed a different match.
  task automatic count_match(input int cycle, input logic want_strobe, input logic [191:0] want_data);
    if (!want_strobe || cycle < figure_start || cycle >= figure_end) begin
      return;
    end
    if (window_slots == 0) begin
      window_first = cycle;
    end
    window_last = cycle;
    window_slots++;
    if (gnt_strobe === 1'b1 && gnt_data === want_data && holds_match(gnt_data)) begin
      carried_matches++;
      if (gnt_data !== last_grant) begin
        new_matches++;
      end
    end
  endtask

  // checks that need no model
  task automatic check_protocol(input int cycle);
    bit [PORTS-1:0] granted;

    if (cycle < check_start) begin
      return;
    end
    if (gnt_strobe === 1'b1 && gnt_flag === 1'b1) begin
      protocol(cycle, "gnt_flag with gnt_strobe");
    end
    if (gnt_strobe === 1'b1) begin
      granted = '0;
      for (int o = 0; o < PORTS; o++) begin
        if (gnt_data[6*o + 5] === 1'b1) begin
          if (granted[gnt_data[6*o +: 5]]) begin
            protocol(cycle, $sformatf("input %0d granted twice in one grant word", gnt_data[6*o +: 5]));
          end
          granted[gnt_data[6*o +: 5]] = 1'b1;
        end else if (gnt_data[6*o + 5] !== 1'b0) begin
          protocol(cycle, $sformatf("grant of output %0d is unknown", o));
        end
      end
      if (last_strobe >= 0 && last_reset < last_strobe - 3 && cycle - last_strobe != SLOT) begin
        protocol(cycle, $sformatf("gnt_strobe %0d cycles after the last one", cycle - last_strobe));
      end
      last_strobe = cycle;
      last_grant = gnt_data;
    end else if (last_strobe >= 0 && last_reset < last_strobe - 3 && cycle - last_strobe == SLOT) begin
      protocol(cycle, "gnt_strobe missing 8 cycles after the last one");
    end
  endtask

  task automatic drive_inputs(input int cycle);
    logic [LINE_BITS-1:0] line;

    rst_n = 1'b1;
    arr_strobe = 1'b0;
    arr_flag = 1'b0;
    arr_data = '0;
    line = stimulus[stimulus_index];
    if (line[227:196] == cycle[31:0]) begin
      rst_n = line[194];
      arr_strobe = line[193];
      arr_flag = line[192];
      arr_data = line[191:0];
      stimulus_index++;
    end
    scan_in = {cycle[3:0], cycle[31:0]} ^ 36'h5a5a5a5a5;
    if (!rst_n) begin
      last_reset = cycle;
    end
    if (rst_n && !last_rst_n) begin
      zero_cycle = cycle + 3;
    end
    last_rst_n = rst_n;
  endtask

  function automatic bit load_case();
    string base;

    base = {"tests/cases/", test_name};
    for (int k = 0; k < META_WORDS; k++) begin
      meta[k] = '0;
    end
    for (int k = 0; k < DEPTH; k++) begin
      stimulus[k] = '0;
      expected[k] = '0;
    end
    $readmemh({base, ".meta.hex"}, meta);
    if (meta[META_WORDS-1] !== SENTINEL) begin
      $display("BENCH FAIL: %s.meta.hex is missing or incomplete", base);
      return 1'b0;
    end
    cycles = int'(meta[0]);
    check_start = int'(meta[1]);
    stimulus_lines = int'(meta[2]);
    expected_lines = int'(meta[3]);
    figure_start = int'(meta[4]);
    figure_end = int'(meta[5]);
    if (cycles <= 0 || stimulus_lines >= DEPTH || expected_lines >= DEPTH) begin
      $display("BENCH FAIL: %s.meta.hex gives %0d cycles, %0d and %0d lines", base, cycles,
               stimulus_lines, expected_lines);
      return 1'b0;
    end
    $readmemh({base, ".stim.hex"}, stimulus, 0, stimulus_lines);
    $readmemh({base, ".exp.hex"}, expected, 0, expected_lines);
    if (stimulus[stimulus_lines][227:196] !== SENTINEL || expected[expected_lines][227:196] !== SENTINEL) begin
      $display("BENCH FAIL: %s stimulus or expected file is missing or incomplete", base);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_case();
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (period_ns <= 0.0) begin
      $display("BENCH FAIL: clock period %f ns", period_ns);
      return;
    end
    if (!load_case()) begin
      return;
    end
    watchdog_ns = (cycles + 1000) * period_ns;
    started = 1'b1;
    $display("run %s: %0d cycles at %0.3f ns", test_name, cycles, period_ns);

    // one cycle: outputs are read and inputs driven at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      check_outputs(cycle);
      check_protocol(cycle);
      drive_inputs(cycle);
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end

    if (stimulus_index != stimulus_lines || expected_index != expected_lines) begin
      $display("BENCH FAIL: %0d of %0d stimulus and %0d of %0d expected lines used", stimulus_index,
               stimulus_lines, expected_index, expected_lines);
      return;
    end

    // throughput over the measured window
    if (figure_end > figure_start) begin
      if (window_slots == 0) begin
        $display("BENCH FAIL: no grant word is due in the measured window");
        return;
      end
      $display("window: %0d slots, %0d grant words carry the committed match, %0d of them a new one",
               window_slots, carried_matches, new_matches);
      if (carried_matches == 0) begin
        $display("BENCH FAIL: no grant word in the measured window carries the committed match");
        return;
      end
      $display("FIGURE cycles_per_match %0.3f", real'(window_last - window_first + SLOT) / real'(carried_matches));
      $display("FIGURE new_matches_per_slot %0.3f", real'(new_matches) / real'(window_slots));
      $display("FIGURE load_start_ns %0.1f", figure_start * period_ns);
    end
    if (mismatches != 0 || protocol_errors != 0) begin
      $display("BENCH FAIL: %0d mismatches, %0d protocol errors", mismatches, protocol_errors);
    end else begin
      $display("BENCH PASS");
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    arr_strobe = 1'b0;
    arr_flag = 1'b0;
    arr_data = '0;
    started = 1'b0;
    stimulus_index = 0;
    expected_index = 0;
    mismatches = 0;
    protocol_errors = 0;
    zero_cycle = 0;
    last_rst_n = 1'b0;
    last_strobe = -1;
    last_reset = 0;
    last_grant = '0;
    window_slots = 0;
    window_first = 0;
    window_last = 0;
    carried_matches = 0;
    new_matches = 0;
    period_ns = 1.0;
    watchdog_ns = 0.0;
    test_name = "";
    run_case();
    $finish;
  end

endmodule
