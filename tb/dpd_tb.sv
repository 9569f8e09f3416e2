// Feldkirch-DPD top-level testbench
`timescale 1ns / 1ps

module dpd_tb;

  import dpd_pkg::CORDIC_ITERATIONS;

  // program opcodes
  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_SAMPLE = 8'h02;
  localparam logic [7:0] OP_SAMPLE_LAST = 8'h12;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_READY = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_END = 8'h07;
  localparam logic [7:0] OP_REPEAT = 8'h08;

  // output ready policies
  localparam logic [1:0] READY_ALWAYS = 2'd0;
  localparam logic [1:0] READY_LOW = 2'd1;
  localparam logic [1:0] READY_RANDOM = 2'd2;
  localparam logic [1:0] READY_NOT_STATUS = 2'd3;

  // limits
  localparam int PROGRAM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 4096;
  localparam int STATUS_TIMEOUT = 40000;
  localparam int RUN_TIMEOUT = 1000000;
  localparam int DRAIN_CYCLES = 200;
  localparam int RESET_MINIMUM = 4;
  localparam int RESET_STAGES = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic [7:0] scan_out;

  dpd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // program and expected output
  string test_name = "";
  string case_folder = "tests/cases";
  logic [135:0] program_words [PROGRAM_DEPTH];
  logic [65:0] expected_beats [EXPECT_DEPTH];
  int program_length = 0;
  int expected_count = 0;

  // The driver changes inputs only at falling edges, and reads what the
  // monitor found at the rising edge before, so no process races the design.
  logic beat_last = 1'b0;
  bit input_accepted = 1'b0;
  logic [1:0] ready_policy = READY_ALWAYS;
  logic [31:0] ready_seed = 32'd1;
  logic ready_load = 1'b0;
  int status_count = 0;
  int status_waited = 0;

  // monitor state
  int cycle = 0;
  bit failed = 1'b0;
  bit reset_seen = 1'b0;
  bit assertions_on = 1'b0;
  int low_edges = 0;
  int high_edges = 0;
  bit previous_in_service = 1'b0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [65:0] previous_beat = '0;
  int received = 0;
  bit capture_open = 1'b0;
  int capture_start = 0;
  int captures = 0;
  int capture_largest = 0;

  // clock
  real period_ns = 1.0;

  // The random-start check also judges the design after shorter resets.
  int reset_minimum = RESET_MINIMUM;

  // The design's assertions judge its state, which is arbitrary from power-up
  // until the first reset has reached its minimum length and passed the two
  // register stages to the tiles: they are off until then (the monitor turns
  // them on, below).
  initial $assertoff(0, dut);

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // failure report
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("cycle %0d: %s", cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string describe(input logic [65:0] beat);
    if (beat[65])
      return $sformatf("status flags A %04h B %04h dropped %0d sequence %0d reset %0d saturation %0d (tlast %0d, tdata %016h)",
                       beat[15:0], beat[31:16], beat[47:32], beat[55:48], beat[56], beat[57], beat[64], beat[63:0]);
    return $sformatf("coefficient band %0d index %0d I %0d Q %0d (tlast %0d, tdata %016h)",
                     beat[40], beat[39:36], $signed(beat[17:0]), $signed(beat[35:18]), beat[64], beat[63:0]);
  endfunction

  // case loading
  task automatic load_case();
    string program_file;
    string expect_file;
    int handle;
    logic [135:0] word;
    int seed;
    int randomize;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_folder));
    program_file = {case_folder, "/", test_name, ".program.hex"};
    expect_file = {case_folder, "/", test_name, ".expect.hex"};
    handle = $fopen(program_file, "r");
    if (handle == 0)
      fail({"cannot read ", program_file});
    $fclose(handle);
    handle = $fopen(expect_file, "r");
    if (handle == 0)
      fail({"cannot read ", expect_file});
    $fclose(handle);
    for (int k = 0; k < PROGRAM_DEPTH; k++)
      program_words[k] = '0;
    for (int k = 0; k < EXPECT_DEPTH; k++)
      expected_beats[k] = '0;
    $readmemh(program_file, program_words);
    $readmemh(expect_file, expected_beats);
    program_length = 0;
    for (int k = 0; k < PROGRAM_DEPTH; k++) begin
      word = program_words[k];
      if (program_length == 0 && word[135:128] == OP_END)
        program_length = k + 1;
    end
    if (program_length == 0)
      fail({program_file, " has no END word"});
    word = program_words[program_length - 1];
    expected_count = int'(word[31:0]);
    if (int'(word[63:32]) != CORDIC_ITERATIONS)
      fail($sformatf("%s was generated for %0d CORDIC iterations, the design has %0d: run tests/make_cases.py",
                     program_file, word[63:32], CORDIC_ITERATIONS));
    if (expected_count > EXPECT_DEPTH)
      fail("expected output too long");
    $display("dpd_tb: test %s, %0d program words, %0d expected beats, %0d CORDIC iterations, clock %0.3f ns",
             test_name, program_length, expected_count, CORDIC_ITERATIONS, period_ns);
    if ($value$plusargs("verilator+seed+%d", seed) && $value$plusargs("verilator+rand+reset+%d", randomize))
      $display("dpd_tb: start state from +verilator+rand+reset+%0d, seed %0d", randomize, seed);
    if ($value$plusargs("reset_minimum=%d", reset_minimum))
      $display("dpd_tb: judging the design after a reset of %0d cycles", reset_minimum);
  endtask

  // input beat, held until accepted
  task automatic offer_beat(input logic user, input logic last, input logic [127:0] data);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tdata = data;
    beat_last = last;
    do
      @(negedge clk);
    while (!input_accepted);
    s_axis_tvalid = 1'b0;
    beat_last = 1'b0;
  endtask

  // status wait
  task automatic wait_status();
    int waited;
    s_axis_tvalid = 1'b0;
    if (status_count != status_waited)
      fail("a status beat was accepted before the program waited for it");
    waited = 0;
    while (status_count == status_waited) begin
      @(negedge clk);
      waited++;
      if (waited > STATUS_TIMEOUT)
        fail($sformatf("watchdog: no status beat within %0d cycles", STATUS_TIMEOUT));
    end
    status_waited++;
  endtask

  // reset pulse of the given rising edges
  // A configuration beat may be offered in the cycle in which rst_n falls,
  // and a status beat accepted in that cycle counts as waited for.
  task automatic apply_reset(input int cycles, input logic offer, input logic falling, input logic [63:0] word);
    int statuses;
    string note;
    note = "";
    if (falling)
      note = {note, ", configuration beat offered as it falls"};
    if (offer)
      note = {note, ", beat offered in the first cycle after"};
    $display("cycle %0d: reset for %0d cycles%s", cycle, cycles, note);
    statuses = status_count;
    s_axis_tvalid = falling;
    if (falling) begin
      s_axis_tuser = 1'b1;
      s_axis_tdata = {64'd0, word};
    end
    rst_n = 1'b0;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    repeat (cycles - 1)
      @(negedge clk);
    rst_n = 1'b1;
    status_waited += status_count - statuses;

    // Continue in the first cycle after the first edge that samples rst_n
    // high, or one cycle later.
    @(negedge clk);
    if (!offer)
      @(negedge clk);
  endtask

  // end of program
  task automatic finish_run();
    s_axis_tvalid = 1'b0;
    repeat (DRAIN_CYCLES)
      @(negedge clk);
    if (received != expected_count)
      fail($sformatf("%0d of %0d expected output beats arrived", received, expected_count));
    if (m_axis_tvalid !== 1'b0)
      fail("an output beat is still offered at the end of the program");
    $display("dpd_tb: %0d output beats matched, %0d captures measured, largest %0d cycles", received, captures, capture_largest);
    if (test_name == "workload") begin
      if (captures == 0)
        fail("the workload measured no capture");
      $display("FIGURE capture_cycles %0d", capture_largest);
      $display("FIGURE cordic_iterations %0d", CORDIC_ITERATIONS);
    end
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // program interpreter
  initial begin : driver
    logic [135:0] word;
    logic [7:0] opcode;
    logic [127:0] data;
    int repeat_count;
    load_case();
    repeat_count = 1;
    for (int index = 0; index < program_length; index++) begin
      word = program_words[index];
      opcode = word[135:128];
      data = word[127:0];
      case (opcode)
        OP_CONFIG, OP_SAMPLE, OP_SAMPLE_LAST: begin
          for (int k = 0; k < repeat_count; k++)
            offer_beat(opcode == OP_CONFIG, opcode == OP_SAMPLE_LAST, data);
          repeat_count = 1;
        end
        OP_REPEAT:
          repeat_count = int'(data[31:0]);
        OP_WAIT_STATUS:
          wait_status();
        OP_IDLE: begin
          s_axis_tvalid = 1'b0;
          repeat (int'(data[31:0]))
            @(negedge clk);
        end
        OP_READY: begin
          ready_policy = data[1:0];
          ready_seed = data[63:32];
          ready_load = ~ready_load;
        end
        OP_RESET:
          apply_reset(int'(data[31:0]), data[32], data[33], data[127:64]);
        OP_END:
          finish_run();
        default:
          fail($sformatf("unknown opcode %02h at program word %0d", opcode, index));
      endcase
    end
  end

  // output ready source
  // With READY_NOT_STATUS, ready is low exactly while a status beat is offered.
  logic ready_loaded = 1'b0;
  logic [31:0] ready_state = 32'd1;
  logic ready_register = 1'b1;

  assign m_axis_tready = ready_policy == READY_NOT_STATUS ? !(m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1)
                                                          : ready_register;

  always @(posedge clk) begin
    logic [31:0] next_state;
    next_state = ready_state;
    if (ready_load != ready_loaded) begin
      ready_loaded <= ready_load;
      next_state = ready_seed ^ 32'h9E37_79B9;
      if (next_state == 32'd0)
        next_state = 32'd1;
    end
    next_state ^= next_state << 13;
    next_state ^= next_state >> 17;
    next_state ^= next_state << 5;
    ready_state <= next_state;
    case (ready_policy)
      READY_LOW: ready_register <= 1'b0;
      READY_RANDOM: ready_register <= next_state[31];
      default: ready_register <= 1'b1;
    endcase
  end

  // monitor
  always @(posedge clk) begin
    logic in_reset;
    logic in_service;
    logic falling;
    logic judged;
    logic output_fire;
    logic new_status;
    logic [65:0] beat;
    string reset_phase;
    cycle++;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    in_reset = !rst_n || high_edges < 2;
    in_service = reset_seen && !in_reset;

    // The cycle in which rst_n falls is judged like one in service: the
    // handshake registers still hold, and a beat accepted there is transferred.
    falling = !rst_n && low_edges == 0 && previous_in_service;
    judged = in_service || falling;
    output_fire = judged && m_axis_tvalid === 1'b1 && m_axis_tready;

    // Check the ready and valid levels around reset. Both are driven from
    // registers, so the cycle in which rst_n first falls still shows the
    // earlier values.
    if (reset_seen && in_reset && (rst_n || low_edges > 0)) begin
      if (!rst_n)
        reset_phase = $sformatf("at rising edge %0d with rst_n low", low_edges + 1);
      else if (high_edges == 0)
        reset_phase = "at the first rising edge with rst_n high";
      else
        reset_phase = "in the first cycle after reset";
      if (s_axis_tready !== 1'b0)
        fail({"s_axis_tready is not 0 ", reset_phase});
      if (m_axis_tvalid !== 1'b0)
        fail({"m_axis_tvalid is not 0 ", reset_phase});
    end
    if (judged && s_axis_tready !== 1'b1) begin
      if (falling)
        fail("s_axis_tready is not 1 in the cycle in which rst_n falls");
      else
        fail("s_axis_tready is not 1 out of reset");
    end
    if (judged) begin
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid is unknown out of reset");
    end

    // output hold rule
    if (judged && previous_in_service && previous_valid && !previous_ready) begin
      if (m_axis_tvalid !== 1'b1)
        fail($sformatf("m_axis_tvalid fell before its beat was accepted: %s", describe(previous_beat)));
      else if (beat !== previous_beat)
        fail($sformatf("output beat changed before it was accepted: %s became %s",
                       describe(previous_beat), describe(beat)));
    end

    // capture timing
    new_status = judged && m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1
                 && !(previous_in_service && previous_valid && !previous_ready);
    if (capture_open && new_status) begin
      capture_open = 1'b0;
      captures++;
      if (cycle - capture_start > capture_largest)
        capture_largest = cycle - capture_start;
      $display("cycle %0d: capture %0d took %0d cycles from its last beat to its status beat",
               cycle, captures, cycle - capture_start);
    end
    input_accepted = s_axis_tvalid && s_axis_tready === 1'b1;
    if (in_service && input_accepted && beat_last) begin
      capture_open = 1'b1;
      capture_start = cycle;
    end
    if (!rst_n)
      capture_open = 1'b0;

    // output comparison
    if (output_fire) begin
      if (received >= expected_count)
        fail($sformatf("unexpected output beat %0d: %s", received, describe(beat)));
      else if (beat !== expected_beats[received])
        fail($sformatf("output beat %0d differs from the model: expected %s, got %s",
                       received, describe(expected_beats[received]), describe(beat)));
      if (beat[65]) begin
        $display("cycle %0d: update %0d accepted: %s", cycle, status_count, describe(beat));
        status_count++;
      end
      received++;
    end

    // Track the reset state of the next cycle. The state before the first
    // reset has reached its minimum length is unknown, so it is not judged.
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= reset_minimum)
        reset_seen = 1'b1;
    end else begin
      low_edges = 0;
      if (high_edges < 2)
        high_edges++;
    end
    if (reset_seen && cycle > RESET_STAGES && !assertions_on) begin
      $asserton(0, dut);
      assertions_on = 1'b1;
    end
    previous_in_service = in_service;
    previous_valid = m_axis_tvalid === 1'b1;
    previous_ready = m_axis_tready;
    previous_beat = beat;

    if (cycle > RUN_TIMEOUT)
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_TIMEOUT));
  end

endmodule
