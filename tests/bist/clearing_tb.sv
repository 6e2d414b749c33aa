`timescale 1ns/1ps

module clearing_tb;

  localparam int RESET_CYCLES = 8;
  localparam int START_PACKET = 8;
  localparam int SLOT = 8;
  localparam int ROWS = 32;
  localparam int WINDOW = 64;
  localparam int MACROS = 10;
  localparam int MACRO_BITS = 46;
  localparam int COUNT_BITS = 14;
  localparam int ROW_BITS = 448;
  localparam int REPORT_LIMIT = 8;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [5:0] CONTROL = 6'd0;
  localparam logic [5:0] STATUS = 6'd1;

  // execute cycle e of the CONTROL write, and the cycles of the test that follow from it
  localparam int START = START_PACKET + 2;
  localparam int CLEAR_FIRST = START + 354;
  localparam int DONE = START + 386;

  logic         clk;
  logic         scan_clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;
  logic         arr_strobe;
  logic         arr_flag;
  logic [191:0] arr_data;
  logic         gnt_strobe;
  logic         gnt_flag;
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

  // packets: STATUS before the test, the CONTROL write, STATUS in the first done cycle
  localparam int PACKETS = 3;

  int          packet_cycle [PACKETS];
  logic [1:0]  packet_operation [PACKETS];
  logic [5:0]  packet_address [PACKETS];
  logic [31:0] packet_data [PACKETS];
  logic [31:0] packet_answer [PACKETS];

  real         period_ns;
  string       stuck_instance;
  int          stuck_macro;
  int          stuck_address;
  int          stuck_bit;
  int          stuck_value;
  int          failing_output;
  int          failing_count;
  int          clearing_update;
  int          first_read;
  int          first_window;
  int          first_grant;
  logic [191:0] grant_expected;
  int          answered;
  int          grant_words;
  int          errors;

  task automatic error(input int cycle, input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  // failing cell from the plusargs of the macro model, and the VOQ whose count it holds
  function automatic bit read_cell();
    int word_bit;

    if (!$value$plusargs("stuck_instance=%s", stuck_instance) || !$value$plusargs("stuck_address=%d", stuck_address) ||
        !$value$plusargs("stuck_bit=%d", stuck_bit) || !$value$plusargs("stuck_value=%d", stuck_value)) begin
      $display("BENCH FAIL: the failing cell needs +stuck_instance, +stuck_address, +stuck_bit and +stuck_value");
      return 1'b0;
    end
    if ($sscanf(stuck_instance, "u_ram%d", stuck_macro) != 1 || stuck_macro < 0 || stuck_macro >= MACROS ||
        stuck_address < 0 || stuck_address >= ROWS || stuck_bit < 0 || stuck_bit >= MACRO_BITS) begin
      $display("BENCH FAIL: no cell of the counter macros at %s address %0d bit %0d", stuck_instance, stuck_address,
               stuck_bit);
      return 1'b0;
    end
    word_bit = MACRO_BITS * stuck_macro + stuck_bit;
    if (stuck_value != 1 || word_bit >= ROW_BITS) begin
      $display("BENCH FAIL: a cell stuck at %0d in bit %0d of the row word leaves every count at 0", stuck_value,
               word_bit);
      return 1'b0;
    end
    failing_output = word_bit / COUNT_BITS;
    failing_count = 1 << (word_bit % COUNT_BITS);
    return 1'b1;
  endfunction

  // The clearing pass takes the failing row's count as 0, and the stored count
  // is first read at the row's next update. The first engine window that takes
  // that update commits the VOQ, and its grant word is the first with a grant.
  task automatic plan_grants();
    clearing_update = CLEAR_FIRST + (stuck_address - CLEAR_FIRST % ROWS + ROWS) % ROWS;
    first_read = clearing_update + ROWS;
    first_window = first_read - (WINDOW - 1);
    first_window = first_window + (SLOT - first_window % SLOT) % SLOT;
    if (first_window < SLOT) begin
      first_window = SLOT;
    end
    first_grant = first_window + 76;
    grant_expected = '0;
    grant_expected[6 * failing_output +: 6] = {1'b1, 5'(stuck_address)};
  endtask

  task automatic plan_packets();
    packet_cycle[0] = START_PACKET - 4;
    packet_operation[0] = OP_READ;
    packet_address[0] = STATUS;
    packet_data[0] = '0;
    packet_answer[0] = '0;

    packet_cycle[1] = START_PACKET;
    packet_operation[1] = OP_WRITE;
    packet_address[1] = CONTROL;
    packet_data[1] = 32'd1;
    packet_answer[1] = '0;

    // done, failed, first failing macro and address
    packet_cycle[2] = DONE - 2;
    packet_operation[2] = OP_READ;
    packet_address[2] = STATUS;
    packet_data[2] = '0;
    packet_answer[2] = 32'h6 | (32'(stuck_macro) << 3) | (32'(stuck_address) << 7);
  endtask

  task automatic check_response(input int cycle);
    logic [191:0] want;
    int tag;

    tag = answered;
    answered++;
    if (tag >= PACKETS || cycle < packet_cycle[tag] + 4) begin
      error(cycle, $sformatf("response %h with no packet to answer", gnt_data));
      return;
    end
    want = '0;
    want[1:0] = packet_operation[tag];
    want[9:2] = 8'(tag);
    want[47:16] = packet_answer[tag];
    if (gnt_data !== want) begin
      error(cycle, $sformatf("response to packet %0d: op %0d tag %0d status %0d data %h, expected op %0d status 0 data %h",
                             tag, gnt_data[1:0], gnt_data[9:2], gnt_data[11:10], gnt_data[47:16], want[1:0],
                             want[47:16]));
    end
  endtask

  // every grant word before the first read of the failing row is empty
  task automatic check_outputs(input int cycle);
    logic strobe_due;

    strobe_due = cycle >= 4 && cycle % SLOT == 4;
    if (gnt_strobe !== strobe_due) begin
      error(cycle, $sformatf("gnt_strobe %b, expected %b", gnt_strobe, strobe_due));
      return;
    end
    if (gnt_flag !== 1'b0 && (gnt_flag !== 1'b1 || strobe_due)) begin
      error(cycle, $sformatf("gnt_flag %b with gnt_strobe %b", gnt_flag, gnt_strobe));
      return;
    end
    if (strobe_due) begin
      grant_words++;
      if (cycle < first_grant && gnt_data !== '0) begin
        error(cycle, $sformatf("grant word %h before the first read of row %0d after the clearing pass in cycle %0d",
                               gnt_data, stuck_address, first_read));
      end else if (cycle >= first_grant && gnt_data !== grant_expected) begin
        error(cycle, $sformatf("grant word %h, expected output %0d granted to input %0d only", gnt_data,
                               failing_output, stuck_address));
      end
    end else if (gnt_flag === 1'b1) begin
      check_response(cycle);
    end else if (gnt_data !== '0) begin
      error(cycle, $sformatf("gnt_data %h with neither strobe nor flag", gnt_data));
    end
  endtask

  task automatic drive_inputs(input int cycle);
    arr_strobe = 1'b0;
    arr_flag = 1'b0;
    arr_data = '0;
    for (int k = 0; k < PACKETS; k++) begin
      if (cycle == packet_cycle[k]) begin
        arr_flag = 1'b1;
        arr_data[1:0] = packet_operation[k];
        arr_data[9:2] = 8'(k);
        arr_data[15:10] = packet_address[k];
        arr_data[47:16] = packet_data[k];
      end
    end
  endtask

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  initial begin
    int end_cycle;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    errors = 0;
    answered = 0;
    grant_words = 0;
    clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    arr_strobe = 1'b0;
    arr_flag = 1'b0;
    arr_data = '0;
    rst_n = 1'b0;
    if (!read_cell()) begin
      $finish;
    end
    plan_grants();
    plan_packets();

    // watchdog
    fork
      begin
        #((first_grant + RESET_CYCLES + 1000) * period_ns);
        $display("BENCH FAIL: watchdog ends the run at %0t", $time);
        $finish;
      end
    join_none
    $display("failing cell: macro %0d address %0d bit %0d, count %0d of VOQ (%0d, %0d); clearing update %0d, first read %0d, first grant expected in cycle %0d",
             stuck_macro, stuck_address, stuck_bit, failing_count, stuck_address, failing_output, clearing_update,
             first_read, first_grant);

    // reset, then outputs from cycle 0
    end_cycle = first_grant + 2 * SLOT + 1;
    for (int cycle = -(RESET_CYCLES + 3); cycle < end_cycle; cycle++) begin
      if (cycle >= 0) begin
        check_outputs(cycle);
      end
      rst_n = cycle >= -3;
      drive_inputs(cycle);
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end

    if (answered != PACKETS) begin
      error(end_cycle, $sformatf("%0d of %0d packets answered", answered, PACKETS));
    end
    if (errors == 0) begin
      $display("clearing: %0d grant words, the first grant in cycle %0d, STATUS failed macro %0d address %0d",
               grant_words, first_grant, stuck_macro, stuck_address);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
